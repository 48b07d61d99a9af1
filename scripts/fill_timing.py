# Timing cost of the metal fill

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

TCL = Path(__file__).with_name("fill_timing.tcl")
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
FILL_DATATYPE = 22
SLACK_MATCH_NS = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--gds", required=True, help="filled GDS of the same layout")
parser.add_argument("--signoff", required=True, help="sign-off run folder of the level")
parser.add_argument("--root", default=".", help="project root, from which the SDC is read")
parser.add_argument("--out", required=True)
parser.add_argument("--count", type=int, default=20, help="endpoints per mode and check")
parser.add_argument("--reach", type=float, default=3.0, help="um from a path's wires to a tile")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--all-tiles", action="store_true", help="add every tile, not only those near the paths")
args = parser.parse_args()
started = time.time()

# Make paths absolute, since the timing sessions run in the output folder
for name in ("layout_def", "gds", "signoff", "root", "out"):
    setattr(args, name, os.path.abspath(getattr(args, name)))


def progress(message):
    print("fill-timing %s: %s (%.0f s)" % (args.level, message, time.time() - started), flush=True)


def fail(message):
    print("FAIL: fill-timing %s: %s" % (args.level, message), flush=True)
    sys.exit(1)


def readable(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail("%s is missing or empty" % path)
    return path


def tcl_value(text, name):
    found = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
    if not found:
        fail("sign-off script has no ::so::%s" % name)
    value = found.group(1).strip()
    if value.startswith("[list"):
        return re.findall(r'"([^"]*)"', value)
    return value.strip('"')


signoff = Path(args.signoff)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
root = Path(args.root).resolve()

# Read how sign-off extracted the level
export = readable(signoff / "layout" / "export.tcl").read_text()
lefs = tcl_value(export, "lefs")
for lef in lefs:
    readable(lef)
extract_scripts = sorted((signoff / "parasitics").glob("*.tcl"))
if len(extract_scripts) != 1:
    fail("expected one extraction script in %s, found %d" % (signoff / "parasitics", len(extract_scripts)))
extract_text = extract_scripts[0].read_text()
rules = readable(tcl_value(extract_text, "rules"))
cuts = tcl_value(extract_text, "cuts")
if not cuts or len(cuts) % 2:
    fail("cut resistances not understood in %s" % extract_scripts[0])
progress("rules %s, cut resistances %s" % (rules, " ".join(cuts)))

# Read the sign-off sessions of each mode at the slow and fast corners
# Setup is taken at slow and hold at fast, in every mode that sign-off timed.
sessions = []
for script in sorted((signoff / "timing").glob("*/*/sta.tcl")):
    text = script.read_text()
    names = dict(zip(*[iter(tcl_value(text, "vars"))] * 2))
    role = names.get("SIGNOFF_ROLE")
    if role not in ("slow", "fast"):
        continue
    spef = readable(tcl_value(text, "spef"))
    header = spef.open().read(2000)
    scale = re.search(r"^\*C_UNIT (\S+) PF", header, re.M)
    divider = re.search(r"^\*DIVIDER (\S+)", header, re.M)
    if not scale or not divider:
        fail("no C_UNIT or DIVIDER in %s" % spef)
    signoff_root = tcl_value(text, "root")
    sdc = []
    for file in tcl_value(text, "sdc"):
        relative = os.path.relpath(file, signoff_root)
        sdc.append(str(readable(root / relative)))
    facts = readable(script.with_name("sta.tsv"))
    lines = facts.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail("%s is incomplete" % facts)
    side, check = ("max", "setup") if role == "slow" else ("min", "hold")
    worst = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        slack = float(fields[4])
        key = (fields[3], fields[5])
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    ends = sorted(worst.items(), key=lambda item: item[1])[:args.count]
    if not ends:
        fail("%s has no %s slack" % (facts, check))
    sessions.append({"mode": names["SIGNOFF_MODE"], "corner": names["SIGNOFF_CORNER"], "role": role,
                     "side": side, "check": check, "libs": [str(readable(lib)) for lib in tcl_value(text, "libs")],
                     "sdc": sdc, "scale": scale.group(1), "divider": divider.group(1), "ends": ends})
for role in ("slow", "fast"):
    if not any(session["role"] == role for session in sessions):
        fail("sign-off timed no %s corner in %s" % (role, signoff / "timing"))
progress("%d sessions: %s" % (len(sessions), ", ".join("%s/%s" % (s["mode"], s["corner"]) for s in sessions)))

layout_def = str(readable(args.layout_def))
filled_gds = str(readable(args.gds))
base_env = dict(os.environ, LAYOUT_DEF=layout_def, LAYOUT_LEFS=" ".join(lefs))


def openroad(log, **variables):
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(TCL)]
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=out, env=dict(base_env, **variables), stdout=output,
                                stderr=subprocess.STDOUT, timeout=3600)
    text = Path(log).read_text()
    if result.returncode != 0 or re.search(r"^(FAIL:|Error|\[ERROR)", text, re.M):
        fail("openroad failed, see %s" % log)
    return text


# Extract the layout as it is and with fill
def extract(name, tiles=""):
    raw = out / ("%s.raw.spef" % name)
    openroad(out / ("extract_%s.log" % name), FILL_STEP="extract", RCX_RULES=str(rules),
             CUT_RESISTANCE=" ".join(cuts), SPEF_OUT=str(raw), FILL_TILES=tiles)
    text = readable(raw).read_text()
    if "*D_NET" not in text or "*C_UNIT 1 PF" not in text:
        fail("%s holds no extracted net" % raw)
    for session in sessions:
        scaled = text.replace("*C_UNIT 1 PF", "*C_UNIT %s PF" % session["scale"], 1)
        scaled = scaled.replace("*DIVIDER /", "*DIVIDER %s" % session["divider"], 1)
        (out / ("%s.%s.spef" % (name, session["corner"]))).write_text(scaled)
    return raw


# Time the chosen endpoints of every session
def time_all(name):
    def run(session):
        label = "%s_%s_%s" % (name, session["mode"], session["corner"])
        ends = out / ("%s_%s.ends" % (session["mode"], session["corner"]))
        ends.write_text("".join("%s\t%s\t%s\t%s\n" % (session["side"], session["check"], port, pin)
                                for (port, pin), _ in session["ends"]))
        results = out / ("%s.tsv" % label)
        openroad(out / ("%s.log" % label), FILL_STEP="time", CORNER_LIBERTY=" ".join(session["libs"]),
                 SPEF=str(out / ("%s.%s.spef" % (name, session["corner"]))), MODE_SDC=" ".join(session["sdc"]),
                 PROJECT_ROOT=str(root), SIGNOFF_MODE=session["mode"], SIGNOFF_CORNER=session["corner"],
                 SIGNOFF_ROLE=session["role"], ENDPOINTS=str(ends), RESULTS=str(results))
        found = {}
        for line in readable(results).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "worst":
                session["worst_" + name] = (float(fields[3]), fields[2], fields[5])
                continue
            found[fields[2]] = {"slack": float(fields[3]), "start": fields[4], "nets": fields[5:]}
        if len(found) != len(session["ends"]) or "worst_" + name not in session:
            fail("%s times %d of %d endpoints" % (results, len(found), len(session["ends"])))
        progress("timed %s" % label)
        return found

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        return list(pool.map(run, sessions))


progress("extracting the layout without fill")
base_raw = extract("base")
base = time_all("base")

# Check the own extraction against sign-off
for session, timed in zip(sessions, base):
    for (_, pin), slack in session["ends"]:
        if abs(timed[pin]["slack"] - slack) > SLACK_MATCH_NS:
            fail("%s/%s %s: slack %.4f ns here, %.4f ns at sign-off" % (session["mode"], session["corner"], pin,
                                                                         timed[pin]["slack"], slack))
progress("every endpoint's slack is sign-off's within %.3f ns" % SLACK_MATCH_NS)

nets = set()
for timed in base:
    for end in timed.values():
        nets.update(end["nets"])


def plain(name):
    return name.replace("\\", "")


wanted = {plain(net) for net in nets}
progress("%d nets on the worst paths" % len(wanted))

# Find the fill tiles near the path nets
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.produce_net_names = True
config.net_property_name = "NET"
config.read_lef_with_def = False
config.lef_files = lefs
routed = db.Layout()
routed.read(layout_def, options)
if len(routed.top_cells()) != 1:
    fail("%s read as %d top cells" % (layout_def, len(routed.top_cells())))
routed_top = routed.top_cells()[0]
wires = {}
seen = set()
for name, _ in METALS:
    region = db.Region()
    for index in routed.layer_indexes():
        info = routed.get_info(index)
        if info.name != name:
            continue
        for shape in routed_top.shapes(index).each():
            net = shape.property("NET")
            if net is not None and plain(str(net)) in wanted:
                region.insert(shape.polygon)
                seen.add(plain(str(net)))
    wires[name] = region.merged()
missing = wanted - seen
progress("%d of %d path nets have wires on Metal1 to TopMetal1" % (len(seen), len(wanted)))

filled = db.Layout()
filled.read(filled_gds)
if len(filled.top_cells()) != 1:
    fail("%s has %d top cells" % (filled_gds, len(filled.top_cells())))
filled_top = filled.top_cells()[0]
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(layout_def).read(4000), re.M)
if not units:
    fail("%s gives no DEF units" % layout_def)
to_def = int(units.group(1)) * filled.dbu
reach = int(round(args.reach / routed.dbu))
tile_lines = []
counts = {}
for position, (name, layer) in enumerate(METALS):
    index = filled.find_layer(layer, FILL_DATATYPE)
    if index is None:
        fail("%s has no fill on %s (%d/%d)" % (filled_gds, name, layer, FILL_DATATYPE))
    tiles = db.Region(filled_top.shapes(index))
    near = db.Region()
    for other in METALS[max(0, position - 1):position + 2]:
        near += wires[other[0]]
    # Bring the wires from the DEF's database unit to the GDS's
    near = near.sized(reach).transformed(db.ICplxTrans(routed.dbu / filled.dbu))
    chosen = tiles if args.all_tiles else tiles.interacting(near)
    counts[name] = (chosen.count(), chosen.area() * filled.dbu ** 2, tiles.count())
    for polygon in chosen.each():
        if not polygon.is_box():
            fail("a fill tile on %s is no rectangle: %s" % (name, polygon))
        box = polygon.bbox()
        tile_lines.append("%s %d %d %d %d\n" % (name, round(box.left * to_def), round(box.bottom * to_def),
                                               round(box.right * to_def), round(box.top * to_def)))
    progress("%s: %d of %d tiles taken, %.0f um2" % (name, counts[name][0], counts[name][2],
                                                                   counts[name][1]))
if not tile_lines:
    fail("no fill tile lies within %.1f um of the path nets" % args.reach)
tile_file = out / "tiles.txt"
tile_file.write_text("".join(tile_lines))

progress("extracting the layout with %d fill tiles" % len(tile_lines))
fill_raw = extract("fill", str(tile_file))


# Compare the path nets' capacitance
def net_caps(path):
    names = {}
    caps = {}
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                caps[plain(names.get(key, key))] = float(total)
            elif line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                names[key] = name
    return caps


before = net_caps(base_raw)
after = net_caps(fill_raw)
changes = []
for net in sorted(wanted):
    if net in before and net in after:
        changes.append((after[net] - before[net], net, before[net], after[net]))
if not changes:
    fail("no path net found in both extractions")
changes.sort()
rising = [change for change in changes if change[0] > 0]
falling = [change for change in changes if change[0] < 0]
total_before = sum(change[2] for change in changes)
total_after = sum(change[3] for change in changes)
with open(out / "net_caps.tsv", "w") as table:
    table.write("net\tbase_pF\tfill_pF\tchange_pct\n")
    for change, net, old, new in changes:
        table.write("%s\t%.6f\t%.6f\t%.2f\n" % (net, old, new, 100 * change / old if old else 0))
largest = changes[-1]
progress("path nets: %d rise, %d fall, %d unchanged; total %.4f to %.4f pF (nominal)" % (
    len(rising), len(falling), len(changes) - len(rising) - len(falling), total_before, total_after))
progress("largest rise: %s %.2f to %.2f fF" % (largest[1], 1000 * largest[2], 1000 * largest[3]))
if not rising or total_after <= total_before:
    fail("the fill does not raise the path nets' capacitance")

fill = time_all("fill")

# Tabulate the slack change
rows = []
for session, old, new in zip(sessions, base, fill):
    for (_, pin), signoff_slack in session["ends"]:
        rows.append((session["mode"], session["corner"], session["check"], pin, signoff_slack,
                     old[pin]["slack"], new[pin]["slack"], new[pin]["slack"] - old[pin]["slack"]))
with open(out / "slacks.tsv", "w") as table:
    table.write("mode\tcorner\tcheck\tendpoint\tsignoff_ns\tbase_ns\tfill_ns\tchange_ns\n")
    for row in rows:
        table.write("%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\n" % row)
for check in ("setup", "hold"):
    chosen = [row for row in rows if row[2] == check]
    cost = min(row[7] for row in chosen)
    margin = min(chosen, key=lambda row: row[6])
    progress("%s: worst change %.4f ns, least slack with fill %.4f ns at %s (%s)" % (
        check, cost, margin[6], margin[3], margin[0]))
for session in sessions:
    old, new = session["worst_base"], session["worst_fill"]
    progress("%s/%s: design's worst %s slack %.4f ns (%s %s), with fill %.4f ns (%s %s)" % (
        session["mode"], session["corner"], session["side"], old[0], old[2], old[1], new[0], new[2], new[1]))
negative = [row for row in rows if row[6] < 0]
for row in negative:
    print("FAIL: fill-timing %s: %s %s %s slack %.4f ns with fill" % (args.level, row[0], row[2], row[3], row[6]))
if args.all_tiles:
    for session in sessions:
        if session["worst_fill"][0] < 0:
            negative.append(session)
            print("FAIL: fill-timing %s: %s/%s worst %s slack %.4f ns with fill at %s" % (
                args.level, session["mode"], session["corner"], session["side"], *session["worst_fill"][:2]))
if negative:
    sys.exit(1)
progress("done, tables in %s" % out)

#!/usr/bin/env python3
"""Clock gate picture"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

GATE_MASTER = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_MASTER = re.compile(r"sg13g2_(s?df|dl[hl])\w*_\d+$")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SRAM_MASTER = re.compile(r"RM_IHPSG13_")

# Register groups by the gate that clocks them
GROUPS = [
    ("entry", "Flops behind entry gates", re.compile(r"u_buf\d+\.g_entry\[\d+\]\.u_gate\."), 0x56B4E9),
    ("reader", "Reader frame and arrival", re.compile(r"u_reader\d+\.u_(pair0|pair1|arrival)_gate\."), 0xE69F00),
    ("stream", "Stream holding", re.compile(r"u_stream\d+\.u_holding_gate\."), 0xD55E00),
    ("receiver", "Receiver first word", re.compile(r"u_rx\d+\.u_first_gate\."), 0x009E73),
    ("host", "Host registers and counters", re.compile(r"u_regs\."), 0xCC79A7),
    ("bridge", "Bridge", re.compile(r"u_bridge\."), 0x0072B2),
]

OTHER_COLOUR = 0xD4D4D4
SRAM_COLOUR = 0x404040
SRAM_FILL = 0xF0F0F0
ENTRY_GATE_COLOUR = 0x08306B
NEW_GATE_COLOUR = 0x000000


def fail(message):
    print(f"FAIL: gating picture: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return name.replace("\\", "")


# Read the sizes and output pins of the cells
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read(path)
        found = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M)
        if not found:
            fail(f"{path} holds no MACRO")
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                fail(f"{path} gives {name} no SIZE")
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            outputs = [pin for pin, pin_body in pins if re.search(r"DIRECTION\s+OUTPUT", pin_body)]
            spacer = re.search(r"^\s*CLASS\s+CORE\s+SPACER", body, re.M) is not None
            masters[name] = (float(size.group(1)), float(size.group(2)), outputs, spacer)
        print(f"gating picture: {len(found)} cells from {path}")
    return masters


def statements(section):
    statement = []
    for token in section.split():
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"unterminated statement {' '.join(statement[:4])}")


# Read the outline, cells and net pins of the design
def read_def(path):
    text = read(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*$(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;\s*$(.*?)^END NETS", text, re.S | re.M)
    for name, match in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", components), ("NETS", nets)):
        if not match:
            fail(f"{path} has no {name} section")

    cells = {}
    for statement in statements(components.group(2)):
        if len(statement) < 3 or statement[0] != "-":
            fail(f"{path}: cannot parse component {' '.join(statement[:6])}")
        place = next((index for index, token in enumerate(statement) if token in ("PLACED", "FIXED", "COVER")), None)
        if place is None or statement[place + 1] != "(":
            fail(f"{path}: component {statement[1]} is not placed")
        x, y, orient = int(statement[place + 2]), int(statement[place + 3]), statement[place + 5]
        cells[statement[1]] = (statement[2], x, y, orient)
    if len(cells) != int(components.group(1)):
        fail(f"{path} declares {components.group(1)} components and holds {len(cells)}")

    pins = {}
    drivers = {}
    net_count = 0
    for statement in statements(nets.group(2)):
        if len(statement) < 2 or statement[0] != "-":
            fail(f"{path}: cannot parse net {' '.join(statement[:6])}")
        net_count += 1
        net = statement[1]
        index = 2
        members = []
        while index < len(statement) and statement[index] == "(":
            members.append((statement[index + 1], statement[index + 2]))
            index += 4
        pins[net] = members
        for cell, pin in members:
            if cell != "PIN" and cell not in cells:
                fail(f"{path}: net {net} reaches {cell}, which is no component")
            drivers[(cell, pin)] = net
    if net_count != int(nets.group(1)):
        fail(f"{path} declares {nets.group(1)} nets and holds {net_count}")

    corners = [int(value) for value in die.groups()]
    print(f"gating picture: {len(cells)} cells and {net_count} nets from {path}")
    return int(units.group(1)), corners, cells, pins, drivers


# Follow one gate's clock through the buffers of its tree to the flops
def trace(gate, cells, masters, pins, drivers):
    flops = []
    others = []
    start = drivers.get((gate, "GCLK"))
    if start is None:
        return flops, others
    pending = [start]
    seen = {start}
    while pending:
        net = pending.pop()
        for cell, pin in pins[net]:
            if cell == gate:
                continue
            if cell == "PIN":
                others.append(f"port {pin}")
                continue
            master = cells[cell][0]
            if FLOP_MASTER.match(master):
                flops.append(cell)
            elif BUFFER_MASTER.match(master) or re.match(r"(clkbuf|clkload)", cell):
                for output in masters[master][2]:
                    below = drivers.get((cell, output))
                    if below is not None and below not in seen:
                        seen.add(below)
                        pending.append(below)
            else:
                others.append(f"{unescape(cell)} ({master})")
    return flops, others


def box(master, x, y, orient):
    width, height = master[0], master[1]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def main():
    parser = argparse.ArgumentParser(description="Placement with the clock gates and their flops marked")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF, repeated; the platform's cells and the SRAMs when left out")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--title", default="", help="caption below the legend")
    args = parser.parse_args()

    # Read the cells and the design
    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        pdk_root = os.environ.get("PDK_ROOT")
        if not flow_home or not pdk_root:
            fail("set FLOW_HOME and PDK_ROOT, or name the LEF files with --lef")
        srams = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                f"{srams}/RM_IHPSG13_1P_512x32_c2_bm_bist.lef", f"{srams}/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"]
    masters = read_lefs(lefs)
    units, die, cells, pins, drivers = read_def(args.def_path)
    unknown = sorted({master for master, _, _, _ in cells.values() if master not in masters})
    if unknown:
        fail(f"no LEF gives the cells {', '.join(unknown[:5])}")

    # Trace every gate to its flops
    gates = sorted(cell for cell, (master, _, _, _) in cells.items() if GATE_MASTER.match(master))
    if not gates:
        fail(f"{args.def_path} holds no clock gate")
    print(f"gating picture: {len(gates)} clock gates")
    group_of = {}
    gates_of = {key: [] for key, _, _, _ in GROUPS}
    flops_of = {key: [] for key, _, _, _ in GROUPS}
    problems = []
    for gate in gates:
        name = unescape(gate)
        key = next((key for key, _, pattern, _ in GROUPS if pattern.match(name)), None)
        if key is None:
            problems.append(f"gate {name} belongs to no register group")
            continue
        flops, others = trace(gate, cells, masters, pins, drivers)
        if not flops:
            problems.append(f"gate {name} clocks no flop")
        if others:
            problems.append(f"gate {name} also clocks {', '.join(others[:3])}")
        for flop in flops:
            if flop in group_of:
                problems.append(f"flop {unescape(flop)} is reached from two gates")
            group_of[flop] = key
        gates_of[key].append((gate, len(flops)))
        flops_of[key].extend(flops)
    for problem in problems[:20]:
        print(f"gating picture: {problem}")
    if problems:
        fail(f"{len(problems)} faults in the clock gates")

    for key, label, _, _ in GROUPS:
        counts = [count for _, count in gates_of[key]]
        if counts:
            print(f"gating picture: {label}: {len(counts)} gates, {len(flops_of[key])} flops, "
                  f"{min(counts)} to {max(counts)} a gate")
        else:
            print(f"gating picture: {label}: no gate")

    # Draw the cells and SRAMs in DEF units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("gating")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    def shape(name, x, y, width, height):
        top.shapes(layer(name)).insert(db.Box(round(x), round(y), round(x + width), round(y + height)))

    x_min, y_min, x_max, y_max = die
    top.shapes(layer("die")).insert(db.Box(x_min, y_min, x_max, y_max))
    for cell, (master_name, x, y, orient) in cells.items():
        master = masters[master_name]
        if master[3] or GATE_MASTER.match(master_name):
            continue
        left, bottom, width, height = box(master, x, y, orient)
        if SRAM_MASTER.match(master_name):
            shape("sram", left, bottom, width * units, height * units)
        else:
            shape(group_of.get(cell, "other"), left, bottom, width * units, height * units)

    # Mark the gates, larger for those of release 1.2
    entry_mark = 9 * units
    new_mark = 24 * units

    def mark(name, x, y, size):
        if name == "entry gate":
            shape(name, x - size / 2, y - size / 2, size, size)
        else:
            points = [db.Point(round(x - size / 2), round(y)), db.Point(round(x), round(y + size / 2)),
                      db.Point(round(x + size / 2), round(y)), db.Point(round(x), round(y - size / 2))]
            top.shapes(layer(name)).insert(db.Polygon(points))

    entry_gates = {gate for gate, _ in gates_of["entry"]}
    for gate in gates:
        master_name, x, y, orient = cells[gate]
        left, bottom, width, height = box(masters[master_name], x, y, orient)
        centre_x = left + width * units / 2
        centre_y = bottom + height * units / 2
        if gate in entry_gates:
            mark("entry gate", centre_x, centre_y, entry_mark)
        else:
            mark("new gate", centre_x, centre_y, new_mark)

    # Lay out the legend below the die, sized in pixels
    margin = 0.02 * (x_max - x_min)
    view_width = (x_max - x_min) + 2 * margin
    per_pixel = view_width / args.width
    row = 20 * per_pixel
    column_starts = [0, 0.31 * view_width, 0.64 * view_width]
    swatch = 12 * per_pixel
    columns = [
        [("entry gate", f"Entry clock gates ({len(gates_of['entry'])})"),
         ("new gate", f"Clock gates of release 1.2 ({len(gates) - len(gates_of['entry'])})"),
         ("sram", "SRAM"),
         ("other", "Other cells")],
        [(key, f"{label} ({len(flops_of[key])} flops)") for key, label, _, _ in GROUPS[:3]],
        [(key, f"{label} ({len(flops_of[key])} flops)") for key, label, _, _ in GROUPS[3:]],
    ]
    rows = max(len(entries) for entries in columns)
    legend_top = y_min - 1.5 * row
    for index, entries in enumerate(columns):
        x = x_min + column_starts[index]
        for line, (name, text) in enumerate(entries):
            y = legend_top - line * row
            if name in ("entry gate", "new gate"):
                mark(name, x + swatch / 2, y, swatch if name == "new gate" else swatch * 0.6)
            else:
                shape(name, x, y - swatch / 2, swatch, swatch)
            position = db.Vector(round(x + 1.6 * swatch), round(y - 0.4 * swatch))
            top.shapes(layer("text")).insert(db.Text(text, db.Trans(position)))
    if args.title:
        position = db.Vector(round(x_min), round(legend_top - rows * row - 0.4 * swatch))
        top.shapes(layer("text")).insert(db.Text(args.title, db.Trans(position)))
        rows += 1
    view = db.DBox(x_min - margin, legend_top - rows * row, x_max + margin, y_max + margin)
    view = view * layout.dbu
    height = round(view.height() / (per_pixel * layout.dbu))

    # Render the layers in order, the marks and text on top
    viewer = lay.LayoutView()
    viewer.show_layout(layout, False)
    viewer.max_hier()
    viewer.set_config("background-color", "#ffffff")
    viewer.set_config("grid-visible", "false")
    viewer.set_config("text-font", "0")
    viewer.set_config("text-color", "#000000")
    # KLayout takes a colour without its alpha byte as unset, so every colour gets one.
    styles = {"die": (0xFFFFFF, 0x000000), "other": (OTHER_COLOUR, OTHER_COLOUR), "sram": (SRAM_FILL, SRAM_COLOUR),
              "entry gate": (ENTRY_GATE_COLOUR, ENTRY_GATE_COLOUR), "new gate": (NEW_GATE_COLOUR, 0xFFFFFF),
              "text": (0x000000, 0x000000)}
    styles.update({key: (colour, colour) for key, _, _, colour in GROUPS})
    order = ["die", "other", "sram"] + [key for key, _, _, _ in GROUPS] + ["entry gate", "new gate", "text"]
    for name in order:
        if name not in layers:
            continue
        fill, frame = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = 0xFF000000 | fill
        properties.frame_color = 0xFF000000 | frame
        properties.dither_pattern = 0
        properties.width = 2 if name in ("die", "sram") else 1
        viewer.insert_layer(viewer.end_layers(), properties)
    if os.path.exists(args.out):
        os.remove(args.out)
    viewer.save_image_with_options(args.out, args.width, height, 0, 1, 0, view, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture at {args.out}")
    print(f"gating picture: {args.out}, {args.width} x {height} px, {os.path.getsize(args.out) // 1024} kB")


if __name__ == "__main__":
    main()

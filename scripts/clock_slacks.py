#!/usr/bin/env python3
# Worst slacks by clock from a sign-off run

import argparse
import json
import re
import sys
from pathlib import Path

CLOCKS = ["clk_core", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
CROSSING_GROUP = "path delay"
# Crossings that end at a clock gate's enable, such as a reset pin's path through a register's
# reset arc in the shift mode, are shown apart, since the facts give no clock for a gate
GATE_ENABLES = "clock gate enables"
ASYNC_GROUP = "asynchronous"

PIN_LINE = re.compile(r"\s[\^v] (\S+) \((\S+)\)$")
SLACK_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
HEADER = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")


class Failure(Exception):
    pass


def clock_of(description):
    found = re.search(r"(?:clocked by|clock) (\S+)$", description or "")
    return found.group(1) if found else None


def kind_of(description, side):
    description = description or ""
    if "recovery check" in description:
        return "recovery"
    if "removal check" in description:
        return "removal"
    if "gating-check" in description:
        return "clock gating " + ("setup" if side == "max" else "hold")
    if "output port" in description:
        return "output " + ("setup" if side == "max" else "hold")
    return "setup" if side == "max" else "hold"


# Read the paths of a text timing report
def read_report(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    paths = []
    current = None
    waiting_for = None
    for number, line in enumerate(lines, 1):
        if waiting_for:
            described = re.match(r"^\s+\((.*)\)$", line)
            if not described:
                raise Failure(f"{path}:{number}: no description after the {waiting_for.lower()}")
            current[waiting_for.lower() + "_description"] = described.group(1)
            waiting_for = None
            continue
        header = HEADER.match(line)
        if header:
            role, name, description = header.groups()
            if role == "Startpoint":
                if current is not None:
                    raise Failure(f"{path}:{number}: a path starts before the last one has its slack")
                current = {"start": name, "pins": [], "arrival_done": False, "line": number}
            elif current is None:
                raise Failure(f"{path}:{number}: endpoint without a startpoint")
            current[role.lower()] = name
            if description is None:
                waiting_for = role
            else:
                current[role.lower() + "_description"] = description
            continue
        if current is None:
            continue
        if line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            current["side"] = line[len("Path Type: "):].strip()
        elif "data arrival time" in line and not current["arrival_done"]:
            current["arrival_done"] = True
        elif not current["arrival_done"]:
            pin = PIN_LINE.search(line)
            if pin:
                current["pins"].append(pin.group(1))
        slack = SLACK_LINE.match(line)
        if slack:
            paths.append(finish_path(path, current, float(slack.group(1))))
            current = None
    if current is not None or waiting_for:
        raise Failure(f"{path}: the last path (line {current['line']}) has no slack line")
    starts = sum(1 for line in lines if line.startswith("Startpoint: "))
    if not paths or starts != len(paths):
        raise Failure(f"{path}: {starts} startpoints but {len(paths)} slack lines were read")
    return paths


def finish_path(path, current, slack):
    for key in ("group", "side", "endpoint"):
        if key not in current:
            raise Failure(f"{path}:{current['line']}: path without '{key}'")
    if current["side"] not in ("max", "min"):
        raise Failure(f"{path}:{current['line']}: unknown path type {current['side']}")
    pins = current["pins"]
    if not pins:
        raise Failure(f"{path}:{current['line']}: no pin lines in the data path")
    start = current["start"]
    start_pins = [pin for pin in pins if pin == start or pin.startswith(start + "/")]
    end_description = current.get("endpoint_description")
    return {
        "group": current["group"],
        "side": current["side"],
        "slack": slack,
        "start_pin": start_pins[-1] if start_pins else start,
        "end_pin": pins[-1],
        "start_clock": clock_of(current.get("startpoint_description")),
        "end_clock": clock_of(end_description),
        "kind": kind_of(end_description, current["side"]),
    }


# Read the timing facts of one mode and corner
def read_facts(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    clocks = set()
    sinks = {}
    gates = set()
    max_delays = []
    rows = []
    for number, line in enumerate(path.open(), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            clocks.add(fields[1])
        elif fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "cell" and "lgcp" in fields[1]:
            gates.update(fields[3:])
        elif fields[0] == "sdc" and fields[1] == "set_max_delay":
            max_delays.append(read_max_delay(path, number, fields))
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: slack line with {len(fields)} fields, 7 expected")
            try:
                value = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: slack '{fields[4]}' is not a number")
            rows.append({"side": fields[1], "check": fields[2], "slack": value,
                         "end_pin": fields[5], "start_pin": fields[6]})
    if not rows:
        raise Failure(f"{path}: no slack lines")
    return clocks, sinks, gates, max_delays, rows


def read_max_delay(path, number, fields):
    if "-from" not in fields:
        raise Failure(f"{path}:{number}: set_max_delay without -from is not handled")
    sources = object_names(fields[fields.index("-from") + 1])
    targets = object_names(fields[fields.index("-to") + 1]) if "-to" in fields else None
    if not sources or targets == set():
        raise Failure(f"{path}:{number}: set_max_delay with objects that could not be read")
    return sources, targets


def object_names(text):
    return {name for _, name in re.findall(r"(cells|ports|pins):([^\s{}]+)", text)}


def matches(names, pin):
    return pin in names or pin.rsplit("/", 1)[0] in names


def is_crossing(row, max_delays):
    if row["side"] != "max":
        return False
    for sources, targets in max_delays:
        if matches(sources, row["start_pin"]) and (targets is None or matches(targets, row["end_pin"])):
            return True
    return False


def worst(items):
    return min(items, key=lambda item: item["slack"]) if items else None


def same(first, second):
    return abs(first - second) < 0.00051


# Gather the figures of one mode and corner
def read_scenario(run, mode, corner):
    folders = sorted((run / "timing" / mode).glob(corner + "_*"))
    if len(folders) != 1:
        raise Failure(f"{run}/timing/{mode}: {len(folders)} folders for the {corner} corner, 1 expected")
    folder = folders[0]
    print(f"reading {folder.relative_to(run)}", file=sys.stderr)

    setup_paths = read_report(folder / "setup.rpt")
    hold_paths = read_report(folder / "hold.rpt")
    clocks, sinks, gates, max_delays, rows = read_facts(folder / "sta.tsv")
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        raise Failure(f"{folder}/sta.tsv: no clock {', '.join(missing)}")

    # Take each clock's worst path from its own path group
    known_groups = set(CLOCKS) | {CROSSING_GROUP, ASYNC_GROUP}
    by_clock = {}
    for name, paths in (("setup", setup_paths), ("hold", hold_paths)):
        groups = {path["group"] for path in paths}
        unknown = groups - known_groups
        if unknown:
            raise Failure(f"{folder}/{name}.rpt: path group {', '.join(sorted(unknown))} is not a clock of the design")
        for clock in CLOCKS:
            members = [path for path in paths if path["group"] == clock]
            if not members:
                raise Failure(f"{folder}/{name}.rpt: no path group for clock {clock}")
            strays = [path for path in members if path["end_clock"] != clock]
            if strays:
                raise Failure(f"{folder}/{name}.rpt: {strays[0]['end_pin']} in group {clock} is captured by {strays[0]['end_clock']}")
            by_clock[(clock, name)] = worst(members)

    # Sort the facts into crossings and reset checks by capture clock
    for row in rows:
        row["crossing"] = is_crossing(row, max_delays)
        row["end_clock"] = sinks.get(row["end_pin"].rsplit("/", 1)[0])
        if row["end_clock"] is None and row["crossing"] and row["end_pin"].rsplit("/", 1)[0] in gates:
            row["end_clock"] = GATE_ENABLES
        row["start_clock"] = sinks.get(row["start_pin"].rsplit("/", 1)[0], "port" if "/" not in row["start_pin"] else None)
        row["kind"] = row["check"]
    crossings = [row for row in rows if row["crossing"]]
    unclocked = [row for row in crossings if row["end_clock"] is None]
    if unclocked:
        raise Failure(f"{folder}/sta.tsv: crossing into {unclocked[0]['end_pin']}, which is no register of a clock")
    recovery = [row for row in rows if row["check"] == "recovery" and not row["crossing"]]
    removal = [row for row in rows if row["check"] == "removal"]

    # Check the facts against the reports' own groups
    comparisons = [
        ("crossings", crossings, setup_paths, CROSSING_GROUP),
        ("recovery", recovery, setup_paths, ASYNC_GROUP),
        ("removal", removal, hold_paths, ASYNC_GROUP),
    ]
    for label, facts, paths, group in comparisons:
        reported = worst([path for path in paths if path["group"] == group])
        found = worst(facts)
        if (reported is None) != (found is None):
            raise Failure(f"{folder}: {label}: the report's group '{group}' and the facts disagree on whether there are any")
        if reported and not same(reported["slack"], found["slack"]):
            raise Failure(f"{folder}: {label}: worst {found['slack']:.4f} ns in the facts, {reported['slack']:.4f} ns in the report")

    extra = {
        "crossing": {clock: worst([row for row in crossings if row["end_clock"] == clock])
                     for clock in CLOCKS + [GATE_ENABLES]},
        "recovery": {clock: worst([row for row in recovery if row["end_clock"] == clock]) for clock in CLOCKS},
        "removal": {clock: worst([row for row in removal if row["end_clock"] == clock]) for clock in CLOCKS},
        "crossing_setup": worst([row for row in crossings if row["check"] == "setup"]),
        "crossing_recovery": worst([row for row in crossings if row["check"] == "recovery"]),
    }
    return folder.name, by_clock, extra


# Compare the worst figures with the run's summary
def check_summary(run, mode, corner, by_clock, extra):
    summary_path = run / "report.json"
    if not summary_path.is_file():
        raise Failure(f"{summary_path} is missing")
    items = {}
    for check in json.loads(summary_path.read_text()).get("checks", {}).values():
        for item in check.get("items", []):
            items[item.get("name")] = item.get("text", "")
    paths = by_clock.values()
    expected = {
        "setup": worst([path for path in paths if path["side"] == "max" and not path["kind"].startswith("output")]
                       + ([extra["crossing_setup"]] if extra["crossing_setup"] else [])),
        "hold": worst([path for path in paths if path["side"] == "min" and not path["kind"].startswith("output")]),
    }
    for check, mine in expected.items():
        name = f"{check}/{mode}/{corner}"
        if name not in items:
            raise Failure(f"{summary_path}: no item {name}")
        value = re.match(r"\s*(-?[\d.]+) ns", items[name])
        if not value:
            raise Failure(f"{summary_path}: item {name} gives no slack: {items[name]}")
        if not same(float(value.group(1)), mine["slack"]):
            raise Failure(f"{summary_path}: {name} is {value.group(1)} ns, the reports give {mine['slack']:.4f} ns")


def slack_text(item):
    return f"{item['slack']:+.3f}" if item else "none"


def path_text(item):
    if not item:
        return ""
    return f"{item['end_pin']} from {item['start_pin']} ({item['kind']})"


def print_text(results):
    for (mode, corner), (folder, by_clock, extra) in results.items():
        print(f"\n{mode} {folder}")
        for clock in CLOCKS:
            for check in ("setup", "hold"):
                item = by_clock[(clock, check)]
                print(f"  {clock:9s} {check:5s} {slack_text(item):>8s}  {path_text(item)}")
        for label in ("crossing", "recovery", "removal"):
            for clock in CLOCKS + ([GATE_ENABLES] if label == "crossing" else []):
                item = extra[label][clock]
                if item:
                    print(f"  {clock:9s} {label:8s} {slack_text(item):>8s}  {path_text(item)}")


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``" if text else ""


def endpoint_cell(item):
    return f"{literal(item['end_pin'])} from {literal(item['start_pin'])}" if item else ""


def print_rst(results):
    for mode in MODES:
        scenarios = [scenario for scenario in results if scenario[0] == mode]
        header = ["Capture clock", "Check"]
        for scenario in scenarios:
            header += [f"{results[scenario][0]} (ns)", "Endpoint"]
        rows = []
        for clock in CLOCKS:
            for check in ("setup", "hold"):
                row = [literal(clock), check]
                for scenario in scenarios:
                    item = results[scenario][1][(clock, check)]
                    row += [slack_text(item), literal(item["end_pin"]) + ("" if item["kind"] == check else f" ({item['kind']})")]
                rows.append(row)
        print(rst_table(f"Own path group of each clock, ``{mode}``", header, rows))

    scenarios = list(results)
    for label, title in (("crossing", "Crossings bounded by a maximum delay, by capture clock"),
                         ("recovery", "Recovery outside the crossings, by capture clock"),
                         ("removal", "Removal, by capture clock")):
        header = ["Capture clock"] + [f"``{mode}`` {corner} (ns)" for mode, corner in scenarios]
        header += [f"Worst in ``{mode}``" for mode in MODES]
        rows = []
        for clock in CLOCKS + ([GATE_ENABLES] if label == "crossing" else []):
            row = [literal(clock) if clock in CLOCKS else clock]
            row += [slack_text(results[scenario][2][label][clock]) for scenario in scenarios]
            for mode in MODES:
                item = worst([results[scenario][2][label][clock] for scenario in scenarios
                              if scenario[0] == mode and results[scenario][2][label][clock]])
                row.append(endpoint_cell(item) + (f" ({item['kind']})" if item and label == "crossing" else ""))
            rows.append(row)
        print(rst_table(title, header, rows))


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack of every clock in a sign-off run.")
    parser.add_argument("run", type=Path, help="the sign-off run's folder, which holds report.json and timing/")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    arguments = parser.parse_args()

    run = arguments.run
    try:
        if not (run / "timing").is_dir():
            raise Failure(f"{run} has no timing folder")
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                folder, by_clock, extra = read_scenario(run, mode, corner)
                check_summary(run, mode, folder, by_clock, extra)
                results[(mode, corner)] = (folder, by_clock, extra)
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1

    if arguments.rst:
        print_rst(results)
    else:
        print_text(results)
    print(f"PASS: {len(CLOCKS)} clocks read in {len(results)} modes and corners of {run}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

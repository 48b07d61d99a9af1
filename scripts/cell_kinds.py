#!/usr/bin/env python3
"""Cell count by kind"""

import argparse
import re
import sys

# Kinds by master, then by instance name
MASTER_KINDS = [
    ("fill", re.compile(r"sg13g2_(fill|decap)_\d+$")),
    ("SRAM", re.compile(r"RM_IHPSG13_")),
    ("flop", re.compile(r"sg13g2_s?dfrbpq?_\d+$|sg13g2_dllrq_\d+$")),
    ("clock gate", re.compile(r"sg13g2_s?lgcp_\d+$")),
    ("tie cell", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("antenna diode", re.compile(r"sg13g2_antennanp$")),
]
NAME_KINDS = [
    ("ECO 1 cell", re.compile(r"eco1_")),
    ("clock-tree cell", re.compile(r"(clkbuf_|clock_)")),
    ("port and scan buffer", re.compile(r"(input|output|port_buffer|scan_in_buffer|scan_out_buffer)\d*$")),
    ("hold cell", re.compile(r"hold\d+$")),
    ("repair buffer", re.compile(r"(rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")),
    ("logic rebuilt by repair", re.compile(r"remap\d+$")),
]
ORDER = ["synthesized logic", "ECO 1 cell", "flop", "clock gate", "SRAM", "tie cell", "clock-tree cell",
         "port and scan buffer", "repair buffer", "hold cell", "logic rebuilt by repair", "antenna diode"]


def fail(message):
    print(f"FAIL: cell count: {message}")
    sys.exit(1)


def read_def(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_core_area(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^export\s+CORE_AREA\s*\??=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*$", text, re.M)
    if not match:
        fail(f"{path} gives no CORE_AREA of four numbers")
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return (x2 - x1) * (y2 - y1)


def read_components(path, text=None):
    if text is None:
        text = read_def(path)
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} components and lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def read_instances(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = set()
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path} has no cell instances")
    return names


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def kind_of(name, master, synthesized):
    for kind, pattern in MASTER_KINDS:
        if pattern.match(master):
            return kind
    for kind, pattern in NAME_KINDS:
        if pattern.match(name):
            return kind
    if name in synthesized:
        return "synthesized logic"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="synthesized netlists whose cell names count as synthesized logic")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    # Read the views
    print(f"cell count: reading {arguments.layout}")
    components = read_components(arguments.layout)
    synthesized = set()
    for netlist in arguments.netlist:
        synthesized |= set(read_instances(netlist))
    sizes = read_sizes(arguments.lef)
    start = read_components(arguments.start_def)
    core_area = read_core_area(arguments.settings)

    # Sort every cell into its kind
    counts = dict.fromkeys(ORDER, 0)
    areas = dict.fromkeys(ORDER, 0.0)
    unknown = []
    fill = 0
    for name, master in components:
        kind = kind_of(name, master, synthesized)
        if kind is None:
            unknown.append(f"{name} ({master})")
            continue
        if kind == "fill":
            fill += 1
            continue
        if master not in sizes:
            fail(f"no size for {master}")
        counts[kind] += 1
        areas[kind] += sizes[master]
    if unknown:
        fail(f"{len(unknown)} cells of no known kind, such as {', '.join(unknown[:3])}")

    # Report the table
    placed = sum(counts.values())
    area = sum(areas.values())
    print(f"{'kind':<26} {'cells':>7} {'area (um2)':>12}")
    for kind in ORDER:
        print(f"{kind:<26} {counts[kind]:>7} {areas[kind]:>12.0f}")
    print(f"{'placed cells':<26} {placed:>7} {area:>12.0f}")
    print(f"note: {fill} fill cells left out")
    standard = area - areas["SRAM"]
    print(f"cell area: standard cells {standard:.0f} um2, with SRAMs {area:.0f} um2, "
          f"{100.0 * area / core_area:.2f} % of the core")
    names = {name for name, master in components}
    replaced = sum(1 for name in synthesized if name not in names)
    print(f"note: {len(synthesized)} cells in the synthesized netlists, {replaced} of them removed or replaced in layout")
    start_ties = sum(1 for name, master in start if MASTER_KINDS[4][1].match(master))
    print(f"note: {len(start)} cells and {start_ties} tie cells entered placement")
    if placed + fill != len(components):
        fail(f"the kinds add up to {placed + fill} cells, not {len(components)}")
    print(f"pass: {placed} placed cells sorted into {sum(1 for kind in ORDER if counts[kind])} kinds")


if __name__ == "__main__":
    main()

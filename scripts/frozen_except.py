#!/usr/bin/env python3
"""Frozen-layout exceptions of an ECO, from the start and final DEF."""

import argparse
import re
import sys

BEGIN = "  # removed cells, written by scripts/frozen_except.py from the start and final DEF"
END = "  # end of the removed cells"


def fail(message):
    print(f"FAIL: frozen exceptions: {message}")
    sys.exit(1)


# Read the placed cells of a DEF, fill cells aside
def read_components(path):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed component line: {line.strip()}")
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            cells[name] = (master, match.group(4), match.group(5), match.group(6))
    if not inside or not cells:
        fail(f"{path} has no COMPONENTS section")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
arguments = parser.parse_args()

start = read_components(arguments.start)
final = read_components(arguments.final)
removed = sorted(set(start) - set(final))
moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
print(f"frozen exceptions: {len(start)} start cells, {len(final)} final cells, "
      f"{len(removed)} removed, {len(moved)} moved")
for name in moved:
    print(f"frozen exceptions: {name} moved from {start[name][1:]} to {final[name][1:]}; not listed, so sign-off fails on it")

# Write the removed cells between the markers of the configuration
text = open(arguments.config).read()
if text.count(BEGIN) != 1 or text.count(END) != 1:
    fail(f"{arguments.config} needs one pair of marker lines for the removed cells")
head, rest = text.split(BEGIN + "\n", 1)
old_block, tail = rest.split(END, 1)
block = "".join(f'  "{name}",\n' for name in removed)
if arguments.check:
    if block != old_block:
        fail(f"{arguments.config} lists {old_block.count(chr(10))} removed cells, the layout removes {len(removed)}")
    print("frozen exceptions: the configuration lists exactly the removed cells")
else:
    with open(arguments.config, "w") as handle:
        handle.write(head + BEGIN + "\n" + block + END + tail)
    print(f"frozen exceptions: {len(removed)} removed cells written to {arguments.config}")

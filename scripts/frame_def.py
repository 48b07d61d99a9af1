#!/usr/bin/env python3
"""Frame of a routed block: the header, die, rows, macros and pins of a DEF, without other cells or wires."""

import argparse
import re
import sys


def fail(text):
    print(f"frame-def: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--source", required=True, help="words that name the build of the DEF")
    parser.add_argument("--macros", nargs="+", required=True, help="masters of the macros to keep")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.def_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.def_file}: {error}")

    # Keep the header, the die and the rows, then the pins section whole
    kept = []
    macros = []
    pins = []
    in_pins = False
    in_components = False
    entry = ""
    counts = {"DIEAREA": 0, "ROW": 0, "PINS": 0, "END PINS": 0, "DESIGN": 0, "COMPONENTS": 0}
    for line in lines:
        word = line.split(" ", 1)[0]
        if in_components:
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            entry = f"{entry}\n{line}" if entry else line
            if entry.rstrip().endswith(";"):
                fields = entry.split()
                if len(fields) > 2 and fields[0] == "-" and fields[2] in arguments.macros:
                    macros.append(entry)
                entry = ""
            continue
        if word == "COMPONENTS":
            counts["COMPONENTS"] += 1
            in_components = True
            continue
        if in_pins:
            pins.append(line)
            if line.startswith("END PINS"):
                counts["END PINS"] += 1
                in_pins = False
            continue
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
            kept.append(line)
            if word in counts:
                counts[word] += 1
        elif word == "PINS":
            counts["PINS"] += 1
            in_pins = True
            pins.append(line)

    declared = re.match(r"PINS (\d+) ;", pins[0]) if pins else None
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if counts["DESIGN"] != 1 or counts["DIEAREA"] != 1 or counts["ROW"] == 0:
        fail(f"{arguments.def_file} lacks a design line, a die area or rows: {counts}")
    if counts["COMPONENTS"] != 1 or not macros:
        fail(f"{arguments.def_file} has no component of {', '.join(arguments.macros)}")
    if counts["PINS"] != 1 or counts["END PINS"] != 1 or not declared or int(declared.group(1)) != found:
        fail(f"{arguments.def_file} has no complete pins section ({found} pins found)")

    # Write the frame
    with open(arguments.out, "w") as out:
        out.write(f"# Frame of {arguments.source}: die, rows, macros and pins, written by scripts/frame_def.py\n")
        components = [f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"]
        out.write("\n".join(kept + components + pins) + "\nEND DESIGN\n")
    print(f"frame-def: {arguments.out} holds the die, {counts['ROW']} rows, {len(macros)} macros and {found} pins")


if __name__ == "__main__":
    main()

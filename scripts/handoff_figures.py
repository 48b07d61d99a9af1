#!/usr/bin/env python3
"""Figures of the hand-off views"""

import argparse
import csv
import glob
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL: hand-off figures: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Outline, pins and supply straps of the abstract
def abstract_figures(path):
    text = read(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    print(f"outline: {float(size.group(1)):.2f} x {float(size.group(2)):.2f} um")
    pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M)
    signal = [name for name, body in pins if not re.search(r"USE\s+(POWER|GROUND)", body)]
    print(f"abstract pins: {len(signal)} signal, {len(pins) - len(signal)} supply")
    for name, body in pins:
        if name not in ("VDD", "VSS"):
            continue
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        if not rects:
            fail(f"{path} gives {name} no shapes")
        widths = sorted({round(x2 - x1, 3) for x1, y1, x2, y2 in rects})
        lefts = sorted(x1 for x1, y1, x2, y2 in rects)
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        spans = sorted({round(y2 - y1, 2) for x1, y1, x2, y2 in rects})
        print(f"strap {name}: {len(rects)} shapes on {', '.join(sorted(layers))}, width {widths} um, "
              f"pitch {pitches} um, height {spans[0]} to {spans[-1]} um, x {lefts[0]:.2f} to {lefts[-1]:.2f} um")


# Pin count and order by edge
def pin_figures(path):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or "edge" not in rows[0]:
        fail(f"{path} has no pins")
    edges = {}
    for row in rows:
        edges.setdefault(row["edge"], []).append(row)
    print(f"pin list: {len(rows)} signal pins")
    for edge, members in sorted(edges.items()):
        members.sort(key=lambda row: int(row["order"]))
        layers = sorted({row["layer"] for row in members})
        print(f"pins {edge}: {len(members)} on {', '.join(layers)}, "
              f"first {members[0]['pin']}, last {members[-1]['pin']}")


# Clock-tree insertion of each model at its fastest input slew
def model_figures(folder):
    models = sorted(glob.glob(os.path.join(folder, "tpp_*.lib")))
    if not models:
        fail(f"no timing model in {folder}")
    for path in models:
        text = read(path)
        clocks = re.findall(r'pin\("?(\w+)"?\)\s*\{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S)
        if not clocks:
            fail(f"{path} has no clock pins")
        figures = []
        for clock, body in clocks:
            late = re.search(r"max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", body)
            early = re.search(r"min_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", body)
            if not late or not early:
                fail(f"{path} gives {clock} no clock-tree path")
            figures.append(f"{clock} {float(early.group(1)):.3f}/{float(late.group(1)):.3f}")
        print(f"model {os.path.basename(path)}: insertion early/late ns, {', '.join(figures)}")


# Drop and power of the sign-off run
def signoff_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw", "clock_power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"{path} has no figure {name}")
    print(f"sign-off: verdict {report.get('verdict')}, static drop {figures['ir_drop_pct']:.3f} % "
          f"({figures['ir_drop_mv']:.2f} mV), power {figures['power_mw']:.1f} mW "
          f"(clock {figures['clock_power_mw']:.1f}, SRAMs {figures['macro_power_mw']:.1f}, "
          f"leakage {figures['leakage_power_mw']:.3f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    print(f"hand-off figures: reading {arguments.handoff} and {arguments.report}")
    abstract_figures(os.path.join(arguments.handoff, "tpp.lef"))
    pin_figures(os.path.join(arguments.handoff, "tpp_pins.csv"))
    model_figures(arguments.handoff)
    signoff_figures(arguments.report)
    print("pass: every figure was read")


if __name__ == "__main__":
    main()

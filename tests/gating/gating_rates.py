#!/usr/bin/env python3
"""Clock and data gating rates of the workload run against the power plan."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Gate classes of release 1.2
# Each names its row of the plan's activity changes, its kind of band and its instance count.
GATE_CLASSES = {
    "reader_pair0": ("reader_frame_hi", "schedule", 4),
    "reader_pair1": ("reader_frame_lo", "schedule", 4),
    "reader_arrival": ("reader_arrival", "ceiling", 4),
    "stream_holding": ("stream_holding", "schedule", 4),
    "receiver_first_word": ("receiver_first_word", "schedule", 4),
    "regs_fine_grain": ("host_fine_grain", "ceiling", 1),
    "regs_offset": ("host_offset", "ceiling", 4),
    "regs_misplaced": ("error_counters", "ceiling", 1),
    "regs_missing": ("error_counters", "ceiling", 1),
    "regs_parity": ("error_counters", "ceiling", 4),
    "regs_bxnum": ("error_counters", "ceiling", 4),
    "regs_align": ("error_counters", "ceiling", 4),
    "bridge_capture": ("bridge_core_side", "ceiling", 1),
    "bridge_result": ("bridge_core_side", "ceiling", 1),
}
BUFFERS = 4
BUFFER_ENTRIES = 40
BANKS = 2
CALIBRATION_MEMORIES = 8

# The plan skips one calibration read in 32, since the workload draws each
# primitive from 32 loaded addresses. It has no row of activity changes.
CALIBRATION_READS = 1.0 - 1.0 / 32.0

# Bands around the plan's rate
# A scheduled load is exact over the window but for one load at each end and
# the plan's rounding, and a rare load has the plan's rate as its ceiling.
# The plan's data factors leave out that a gated copy falls to zero and
# rises again: a buffer group change costs the set bits of the write bus,
# about 0.034 in all, and a transpose bank's A_DIN gives 1/2 for a sparse
# word and 2/3 for one with half of its bits set. The calibration band is
# six times the binomial spread of one memory's skips over the window.
# An ungated input gives 1.0, outside every band.
BANDS = {
    "schedule": (-0.01, 0.01),
    "storage": (-0.01, 0.05),
    "din": (-0.02, 1.0 / 6.0 + 0.02),
    "reads": (-0.01, 0.01),
}

LINE = re.compile(r"^GATING (\w+)( .*)?$")


class NotMeasured(Exception):
    pass


def power_window(limits_path):
    with open(limits_path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise NotMeasured(f"[power] {key} of {limits_path} is {value!r}, not a time in ns")
        window.append(float(value))
    if window[1] <= window[0]:
        raise NotMeasured(f"[power] window of {limits_path} is empty: {window[0]} to {window[1]} ns")
    return window


def run_inputs(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    with open(arguments.limits, "rb") as handle:
        workload = tomllib.load(handle).get("power", {}).get("workload", "workload")
    start, end = power_window(arguments.limits)

    # Take the level's own units from the given folder
    files = list(design["bench"]["files"])
    for path in design["files"]:
        if path.startswith("rtl_lp/"):
            path = str(Path(arguments.units) / Path(path).name)
        files.append(path)
    files.append(str(Path(__file__).with_name("gating_monitor.sv")))
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise NotMeasured(f"missing source files: {' '.join(missing)}")
    with open(arguments.files, "a") as handle:
        handle.write("\n".join(files) + "\n")

    # Name the runs as sign-off does and take the power run's plusargs
    runs = {",".join(word.lstrip("+") for word in entry.split()): entry for entry in design["bench"]["plusargs"]}
    if workload not in runs:
        raise NotMeasured(f"the bench has no run named {workload}: {' '.join(runs)}")
    period = design["clocks"][0]["period_ns"]
    return f"{runs[workload]} +period_ns={period} +gating_from_ns={start:g} +gating_to_ns={end:g}"


def plan_factors(measures_path):
    factors = {}
    with open(measures_path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3:
                raise NotMeasured(f"{measures_path}:{number}: cannot parse '{text}'")
            try:
                factors[fields[0]] = float(fields[2])
            except ValueError:
                raise NotMeasured(f"{measures_path}:{number}: factor '{fields[2]}' is not a number")
    return factors


def read_log(log_path):
    window = None
    rows = {"clock": {}, "storage": {}, "din": {}, "enable": {}}
    bench_pass = False
    bench_fail = False
    with open(log_path, errors="replace") as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.strip() == "BENCH PASS":
                bench_pass = True
            if "BENCH FAIL" in text:
                bench_fail = True
            match = LINE.match(text)
            if not match:
                continue
            kind = match.group(1)
            fields = (match.group(2) or "").split()
            try:
                if kind == "window" and len(fields) == 2:
                    window = [float(field) for field in fields]
                    continue
                if kind == "clock" and len(fields) == 5:
                    key = fields[1]
                    value = (fields[0], *[int(field) for field in fields[2:]])
                elif kind in ("storage", "din", "enable") and len(fields) == 5:
                    key = fields[0]
                    value = tuple(int(field) for field in fields[1:])
                else:
                    raise ValueError
            except ValueError:
                raise NotMeasured(f"{log_path}:{number}: cannot parse '{text}'")
            if key in rows[kind]:
                raise NotMeasured(f"{log_path}:{number}: {key} is counted twice")
            rows[kind][key] = value
    return window, rows, bench_pass and not bench_fail


def ratio(part, whole, name):
    if whole <= 0:
        raise NotMeasured(f"{name}: zero cycles or transitions counted")
    return part / whole


def judge(rate, low, high):
    return "pass" if low - 1e-9 <= rate <= high + 1e-9 else "FAIL"


def compare(arguments):
    window = power_window(arguments.limits)
    factors = plan_factors(arguments.measures)
    log_window, rows, bench_passed = read_log(arguments.log)
    if log_window is None:
        raise NotMeasured(f"{arguments.log} has no counts: the run ended before the window closed or did not start "
                          f"(simulator status {arguments.status})")
    if log_window != window:
        raise NotMeasured(f"the run counted from {log_window[0]} to {log_window[1]} ns, "
                          f"the limits give {window[0]} to {window[1]} ns")

    def factor(measure):
        if measure not in factors:
            raise NotMeasured(f"{arguments.measures} has no row '{measure}'")
        return factors[measure]

    table = []
    failures = []
    checked = 0

    def check(group, name, part, whole, plan, low, high, listed=True):
        nonlocal checked
        rate = ratio(part, whole, name)
        verdict = judge(rate, low, high)
        checked += 1
        if verdict != "pass":
            failures.append((group, name, rate, low, high))
        if listed or verdict != "pass":
            table.append((group, name, part, whole, rate, plan, low, high, verdict))

    # Clock gates, each instance and each class
    print(f"gating: {len(rows['clock'])} gated clock nets counted from {window[0]:.0f} to {window[1]:.0f} ns")
    for group, (measure, band, count) in GATE_CLASSES.items():
        plan = factor(measure)
        low, high = (0.0, plan) if band == "ceiling" else (plan + BANDS[band][0], plan + BANDS[band][1])
        members = {net: value for net, value in rows["clock"].items() if value[0] == group}
        if len(members) != count:
            raise NotMeasured(f"{group}: {len(members)} gated nets counted, {count} expected")
        for net, (_, gated, ungated, reset_edges) in sorted(members.items()):
            if reset_edges:
                print(f"gating: {net}: {reset_edges} clock edges in reset inside the window, left out")
            check(group, net, gated, ungated, plan, low, high)
        if count > 1:
            check(group, "class", sum(value[1] for value in members.values()),
                  sum(value[2] for value in members.values()), plan, low, high)
    unknown = set(value[0] for value in rows["clock"].values()) - set(GATE_CLASSES)
    if unknown:
        raise NotMeasured(f"gated nets of no known class: {' '.join(sorted(unknown))}")

    # Data inputs: each buffer entry, each bank, each calibration memory
    def data_rows(kind, expected, label):
        found = rows[kind]
        if len(found) != expected:
            raise NotMeasured(f"{label}: {len(found)} inputs counted, {expected} expected")
        for name, value in found.items():
            if value[2] <= 0:
                raise NotMeasured(f"{name}: zero cycles counted")
            if value[3]:
                raise NotMeasured(f"{name}: unknown values in {value[3]} cycles of the window")
        return found

    storage = data_rows("storage", BUFFERS * BUFFER_ENTRIES, "buffer storage")
    plan = factor("buffer_write_bus")
    low, high = plan + BANDS["storage"][0], plan + BANDS["storage"][1]
    for buffer in range(BUFFERS):
        prefix = f"u_buf{buffer}.g_entry["
        entries = {name: value for name, value in storage.items() if name.startswith(prefix)}
        if len(entries) != BUFFER_ENTRIES:
            raise NotMeasured(f"u_buf{buffer}: {len(entries)} entries counted, {BUFFER_ENTRIES} expected")
        for name, value in sorted(entries.items()):
            check("buffer_storage", name, value[0], value[1], plan, low, high, listed=False)
        check("buffer_storage", f"u_buf{buffer} (40 x 35 D)", sum(value[0] for value in entries.values()),
              sum(value[1] for value in entries.values()), plan, low, high)
    check("buffer_storage", "class", sum(value[0] for value in storage.values()),
          sum(value[1] for value in storage.values()), plan, low, high)

    banks = data_rows("din", BANKS, "transpose banks")
    plan = factor("transpose_write_data")
    low, high = plan + BANDS["din"][0], plan + BANDS["din"][1]
    for name, value in sorted(banks.items()):
        check("transpose_din", name, value[0], value[1], plan, low, high)
    check("transpose_din", "class", sum(value[0] for value in banks.values()),
          sum(value[1] for value in banks.values()), plan, low, high)

    memories = data_rows("enable", CALIBRATION_MEMORIES, "calibration memories")
    plan = CALIBRATION_READS
    low, high = plan + BANDS["reads"][0], plan + BANDS["reads"][1]
    for name, value in sorted(memories.items()):
        if value[1]:
            print(f"gating: {name}: {value[1]} table writes inside the window")
        check("calibration_reads", name, value[0], value[2], plan, low, high)
    check("calibration_reads", "class", sum(value[0] for value in memories.values()),
          sum(value[2] for value in memories.values()), plan, low, high)

    # Print the table
    print()
    print(f"{'class':<20} {'net':<34} {'gated':>10} {'ungated':>10} {'ratio':>7} {'plan':>7} {'band':>13}  verdict")
    for group, name, part, whole, rate, plan, low, high, verdict in table:
        print(f"{group:<20} {name:<34} {part:>10} {whole:>10} {rate:>7.4f} {plan:>7.4f} "
              f"{low:>6.3f}-{high:<6.3f}  {verdict}")
    print()
    print("gating: gated counts rising edges of the gated net and ungated those of its gate's clock; for data,"
          " bit transitions at the gated input and at the bus before the gate; for calibration, enabled cycles"
          " and core cycles")

    # Judge the run
    # The run passes as sign-off judges it: BENCH PASS, no BENCH FAIL, and no failed assertion or
    # error, which the simulator's status shows.
    run_passed = bench_passed and arguments.status == 0
    if run_passed:
        print("gating: the workload run passed (BENCH PASS, simulator status 0)")
    else:
        print(f"gating: the workload run did not pass (BENCH PASS {'seen' if bench_passed else 'missing'}, "
              f"simulator status {arguments.status})")
    if failures:
        classes = sorted(set(failure[0] for failure in failures))
        for group, name, rate, low, high in failures:
            print(f"gating: FAIL {group} {name}: ratio {rate:.4f} outside {low:.3f} to {high:.3f}")
        print(f"GATING FAIL: {len(failures)} of {checked} ratios outside their bands ({', '.join(classes)})")
        return 1
    if not run_passed:
        print(f"GATING FAIL: {checked} ratios within their bands, but the workload run did not pass")
        return 1
    print(f"GATING PASS: {checked} of {checked} ratios within their bands")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="append the run's sources to a file list and print its plusargs")
    inputs.add_argument("--design", required=True, help="design description of the level")
    inputs.add_argument("--units", required=True, help="folder of the level's own units")
    inputs.add_argument("--limits", required=True, help="limits with the [power] run and window")
    inputs.add_argument("--files", required=True, help="file list to append to")
    rates = commands.add_parser("compare", help="compare the counts of a run with the plan")
    rates.add_argument("log", help="log of the workload run with the monitor")
    rates.add_argument("--limits", required=True, help="limits with the [power] window")
    rates.add_argument("--measures", required=True, help="the plan's activity changes")
    rates.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    arguments = parser.parse_args()

    if arguments.command == "inputs":
        try:
            print(run_inputs(arguments))
        except (NotMeasured, OSError, KeyError, IndexError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
            sys.exit(f"gating: cannot set up the run: {error!r}")
        return 0

    try:
        return compare(arguments)
    except (NotMeasured, OSError, tomllib.TOMLDecodeError) as error:
        print(f"gating: not measured: {error}")
        print("GATING FAIL: not measured")
        return 2


if __name__ == "__main__":
    sys.exit(main())

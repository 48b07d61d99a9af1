#!/usr/bin/env python3
"""Verdicts of the survivor tests and their table."""

import argparse
import sys
from pathlib import Path

TIME_OUT_STATUS = 124
FIELDS = ("name", "level", "bench", "verdict", "seconds", "closing")


def closing_lines(log_text, benches):
    """Give the closing line of each bench top, or None where it printed none."""
    found = {}
    for line in log_text.splitlines():
        line = line.strip()
        for bench in benches:
            if bench == "tpp_tb":
                if line == "BENCH PASS" or line.startswith("BENCH FAIL"):
                    found[bench] = line
            elif line in (f"PASS {bench}", f"FAIL {bench}"):
                found[bench] = line
    return {bench: found.get(bench) for bench in benches}


def passed(line):
    return line == "BENCH PASS" or line.startswith("PASS ")


def judge(arguments):
    benches = arguments.bench.split(",")
    if arguments.not_run:
        verdict, closing = "not run", arguments.not_run
    else:
        log_path = Path(arguments.log)
        text = log_path.read_text(errors="replace") if log_path.exists() else ""
        lines = closing_lines(text, benches)
        missing = [bench for bench, line in lines.items() if line is None]
        failing = [line for line in lines.values() if line is not None and not passed(line)]
        closing = "; ".join(line for line in lines.values() if line is not None)
        if arguments.status == TIME_OUT_STATUS:
            verdict, closing = "not run", f"time-out after {arguments.seconds:.0f} s"
        elif arguments.kind == "mutant" and failing:
            verdict = "killed"
        elif missing:
            verdict, closing = "not run", f"no closing line of {', '.join(missing)}, simulator status {arguments.status}"
        elif arguments.kind == "mutant":
            verdict = "survived"
        elif failing or arguments.status != 0:
            verdict = "failed"
            if not failing:
                closing += f" (simulator status {arguments.status})"
        else:
            verdict = "passed"
    fields = (arguments.name, arguments.level, arguments.bench, verdict, f"{arguments.seconds:.1f}", closing)
    Path(arguments.result).write_text("\t".join(fields) + "\n")
    print(f"survivors: {arguments.name} on {arguments.level}: {verdict} in {arguments.seconds:.1f} s, {closing}")
    return 0


def table(arguments):
    rows = []
    for path in arguments.results:
        result = Path(path)
        if not result.exists():
            rows.append(dict(zip(FIELDS, (result.parent.name, "?", "?", "not run", "0", "no result file"))))
            continue
        fields = result.read_text().rstrip("\n").split("\t")
        if len(fields) != len(FIELDS):
            rows.append(dict(zip(FIELDS, (result.parent.name, "?", "?", "not run", "0", "unreadable result"))))
            continue
        rows.append(dict(zip(FIELDS, fields)))
    if not rows:
        print(f"{arguments.target}: no runs were listed")
        print(f"{arguments.target}: 0 passed, 1 failed")
        return 1

    good = "killed" if arguments.kind == "mutant" else "passed"
    width = max(len(row["name"]) for row in rows) + 2
    lines = [f"{'mutant' if arguments.kind == 'mutant' else 'bench':<{width}}{'level':<10}{'verdict':<10}"
             f"{'seconds':>8}  closing line"]
    for row in rows:
        lines.append(f"{row['name']:<{width}}{row['level']:<10}{row['verdict']:<10}{float(row['seconds']):>8.1f}  "
                     f"{row['closing']}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    good_count = sum(row["verdict"] == good for row in rows)
    bad = [row for row in rows if row["verdict"] != good]
    seconds = sum(float(row["seconds"]) for row in rows)
    print(f"{arguments.target}: {len(rows)} runs in {seconds:.1f} s of simulation, table in {arguments.out}")
    if arguments.kind == "mutant":
        survived = sum(row["verdict"] == "survived" for row in rows)
        not_run = sum(row["verdict"] == "not run" for row in rows)
        print(f"{arguments.target}: {good_count} killed, {survived} survived, {not_run} not run")
    print(f"{arguments.target}: {good_count} passed, {len(bad)} failed")
    return 0 if not bad else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    one = commands.add_parser("judge", help="judge one run from its log and write its result line")
    one.add_argument("--kind", choices=("design", "mutant"), required=True)
    one.add_argument("--name", required=True)
    one.add_argument("--level", required=True)
    one.add_argument("--bench", required=True, help="bench tops whose closing lines count, comma-separated")
    one.add_argument("--log", default="")
    one.add_argument("--status", type=int, default=0)
    one.add_argument("--seconds", type=float, default=0.0)
    one.add_argument("--not-run", default="", help="the reason why the run could not start")
    one.add_argument("--result", required=True)

    many = commands.add_parser("table", help="print the table of results and the closing line")
    many.add_argument("--kind", choices=("design", "mutant"), required=True)
    many.add_argument("--target", required=True)
    many.add_argument("--out", required=True)
    many.add_argument("results", nargs="*")

    arguments = parser.parse_args()
    return judge(arguments) if arguments.command == "judge" else table(arguments)


if __name__ == "__main__":
    sys.exit(main())

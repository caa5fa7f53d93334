#!/usr/bin/env python3
# ----------------------------------------------------------------------
# window.py    Measuring window of a testbench run
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Figures that open and close the steady part of each run
WINDOWS = {
    "workload": ("load_start_ns", "load_end_ns"),
    "idle":     ("idle_start_ns", "idle_end_ns"),
    "partial":  ("partial_start_ns", "partial_end_ns"),
}


def fail(text):
    print(f"window FAIL: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--run", required=True, choices=sorted(WINDOWS))
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.log.is_file():
        fail(f"missing {args.log}")
    text = args.log.read_text(errors="replace")

    # The run must be the one asked for, at the period asked for, and pass
    header = re.search(r"^run (\w+), sclk period ([0-9.]+) ns$", text, re.M)
    if not header:
        fail(f"{args.log}: no run line")
    if header.group(1) != args.run:
        fail(f"{args.log}: run {header.group(1)}, not {args.run}")
    if abs(float(header.group(2)) - args.period_ns) > 1e-6:
        fail(f"{args.log}: sclk period {header.group(2)} ns, not {args.period_ns} ns")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    if verdicts != ["PASS"]:
        fail(f"{args.log}: verdict {verdicts or 'missing'}")

    times = []
    for name in WINDOWS[args.run]:
        found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if len(found) != 1:
            fail(f"{args.log}: {len(found)} lines FIGURE {name}")
        times.append(float(found[0]))
    start, end = times
    if end - start < 100 * args.period_ns:
        fail(f"{args.log}: window {start} to {end} ns is under 100 cycles")

    # Whole picoseconds, the unit of the simulator's run-time options
    args.out.write_text(f"{round(start * 1000)} {round(end * 1000)}\n")
    print(f"window: {args.run} from {start} to {end} ns, {(end - start) / args.period_ns:.0f} cycles")


if __name__ == "__main__":
    main()

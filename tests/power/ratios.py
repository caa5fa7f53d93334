#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ratios.py    Full-load power, and idle and partial load against it
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
HEADER = ("run", "layout", "parasitics", "window_ns")
NUMBER = r"([-+0-9.eE]+)"
ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$")


def fail(text):
    print(f"power FAIL: {text}")
    sys.exit(1)


# ======================================================================
# Reports
# ======================================================================

def read_report(path, run):
    if not path.is_file():
        fail(f"missing report {path}")
    header = {}
    groups = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] in HEADER:
            header[words[0]] = words[1].strip()
        match = ROW.match(line.strip())
        if match and match.group(1) in GROUPS:
            if match.group(1) in groups:
                fail(f"{path}: row {match.group(1)} twice")
            groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    for name in HEADER:
        if name not in header:
            fail(f"{path}: no {name} line")
    for name in GROUPS:
        if name not in groups:
            fail(f"{path}: no {name} row in the power table")
    if header["run"] != run:
        fail(f"{path}: report of run {header['run']}, not {run}")

    # Standard cells: every group but the SRAMs and pads
    internal, switching, leakage, total = (
        groups["Total"][k] - groups["Macro"][k] - groups["Pad"][k] for k in range(4))
    check = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
    if total <= 0.0 or abs(check - total) > 1e-3 * total + 1e-12:
        fail(f"{path}: the groups add up to {check:.4e} W, the standard cells to {total:.4e} W")
    return {
        "header": header,
        "internal": internal,
        "switching": switching,
        "leakage": leakage,
        "cells": total,
        "clock": groups["Clock"][3],
        "macros": groups["Macro"][3],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, type=pathlib.Path)
    parser.add_argument("--idle", required=True, type=pathlib.Path)
    parser.add_argument("--partial", required=True, type=pathlib.Path)
    parser.add_argument("--idle-limit", required=True, type=float, help="percent of full load")
    parser.add_argument("--partial-limit", required=True, type=float, help="percent of full load")
    parser.add_argument("--full-limit-mw", required=True, type=float, help="standard cells at full load, mW")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    reports = {
        "workload": read_report(args.workload, "workload"),
        "idle": read_report(args.idle, "idle"),
        "partial": read_report(args.partial, "partial"),
    }

    # All three runs must be measured on one layout with one kind of wires
    for key in ("layout", "parasitics"):
        values = {report["header"][key] for report in reports.values()}
        if len(values) != 1:
            fail(f"the reports differ in {key}: {sorted(values)}")

    full = reports["workload"]["cells"]
    lines = [
        f"layout      {reports['workload']['header']['layout']}",
        f"parasitics  {reports['workload']['header']['parasitics']}",
        "",
        f"{'run':<10} {'window ns':>19} {'cells mW':>9} {'internal':>9} {'switching':>9} "
        f"{'leakage':>9} {'clock':>9} {'SRAMs mW':>9} {'of full':>8}",
    ]
    for run, report in reports.items():
        window = report["header"]["window_ns"].replace(" ", "-")
        lines.append(
            f"{run:<10} {window:>19} {report['cells'] * 1e3:9.4f} {report['internal'] * 1e3:9.4f} "
            f"{report['switching'] * 1e3:9.4f} {report['leakage'] * 1e3:9.4f} "
            f"{report['clock'] * 1e3:9.4f} {report['macros'] * 1e3:9.4f} "
            f"{100.0 * report['cells'] / full:7.2f}%")
    lines.append("")

    full_mw = full * 1e3
    failed = full_mw > args.full_limit_mw
    lines.append(f"power_full          {full_mw:7.3f} mW  limit {args.full_limit_mw:g} mW  "
                 f"{'FAIL' if failed else 'pass'}")
    for run, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        share = 100.0 * reports[run]["cells"] / full
        verdict = "pass" if share <= limit else "FAIL"
        failed |= share > limit
        lines.append(f"power_ratio_{run:<8} {share:6.2f}%  limit {limit:g}%  {verdict}")
    lines.append(f"POWER {'FAIL' if failed else 'PASS'}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

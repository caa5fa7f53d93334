#!/usr/bin/env python3
# ----------------------------------------------------------------------
# excerpt.py    Power of the three runs by group and unit
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

RUNS = ("workload", "idle", "partial")
HEADER = ("run", "layout", "parasitics", "window_ns")
NUMBER = r"([-+0-9.eE]+)"
GROUP_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$")
SPLIT_TITLE = re.compile(r"^Unit\s+Clock\s+Registers\s+Logic\s+SRAMs\s+Total$")
SPLIT_ROW = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
KINDS = ("clock", "registers", "logic", "SRAMs")


def fail(text):
    print(f"power excerpt FAIL: {text}")
    sys.exit(1)


def read_report(path, run):
    if not path.is_file():
        fail(f"missing report {path}")
    header = {}
    groups = {}
    units = {}
    in_split = False
    for line in path.read_text().splitlines():
        line = line.strip()
        words = line.split(None, 1)
        if len(words) == 2 and words[0] in HEADER:
            header[words[0]] = words[1]
        if match := GROUP_ROW.match(line):
            groups[match.group(1)] = float(match.group(5))
        if SPLIT_TITLE.match(line):
            in_split = True
            continue
        if in_split and not line:
            in_split = False
        if in_split and (match := SPLIT_ROW.match(line)):
            values = [float(value) for value in match.group(2, 3, 4, 5, 6)]
            units[match.group(1)] = dict(zip(KINDS + ("total",), values))
    for name in HEADER:
        if name not in header:
            fail(f"{path}: no {name} line")
    if header["run"] != run:
        fail(f"{path}: report of run {header['run']}, not {run}")
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            fail(f"{path}: no {name} row in the power table")
    if not units:
        fail(f"{path}: no table of units by group")
    for kind, name in zip(KINDS, ("Clock", "Sequential", "Combinational", "Macro")):
        total = sum(unit[kind] for unit in units.values())
        if abs(total - groups[name]) > 1e-3 * abs(groups[name]) + 1e-12:
            fail(f"{path}: the units' {kind} add up to {total:.4e} W, the {name} row is {groups[name]:.4e} W")
    return header, groups, units


def main():
    parser = argparse.ArgumentParser()
    for run in RUNS:
        parser.add_argument(f"--{run}", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    reports = {run: read_report(getattr(args, run), run) for run in RUNS}
    for key in ("layout", "parasitics"):
        if len({report[0][key] for report in reports.values()}) != 1:
            fail(f"the reports differ in {key}")

    header = reports["workload"][0]
    full = reports["workload"][1]["Total"] - reports["workload"][1]["Macro"]
    lines = [
        f"layout      {header['layout']}",
        f"parasitics  {header['parasitics']}",
        "",
        "Power at TT by group, mW. Standard cells are clock, registers and logic.",
        "",
        f"{'Run':<10} {'Window (ns)':>17} {'Clock':>8} {'Registers':>10} {'Logic':>8} "
        f"{'Std cells':>10} {'SRAMs':>8} {'Of full':>8}",
    ]
    for run, (head, groups, _) in reports.items():
        cells = groups["Total"] - groups["Macro"]
        window = head["window_ns"].replace(" ", "-")
        lines.append(f"{run:<10} {window:>17} {groups['Clock'] * 1e3:8.3f} {groups['Sequential'] * 1e3:10.3f} "
                     f"{groups['Combinational'] * 1e3:8.3f} {cells * 1e3:10.3f} {groups['Macro'] * 1e3:8.3f} "
                     f"{100 * cells / full:7.2f}%")

    names = sorted({name for _, _, units in reports.values() for name in units if name != "SRAMs"})
    lines += ["", "Standard-cell power by unit, mW. Clock is the unit's clock gates and tree buffers.", "",
              f"{'Unit':<10} " + " ".join(f"{run:>9} {'clock':>7}" for run in RUNS)]
    for name in names + ["SRAMs"]:
        row = f"{name:<10} "
        for run in RUNS:
            unit = reports[run][2].get(name, dict.fromkeys(KINDS + ("total",), 0.0))
            cells = unit["total"] - unit["SRAMs"] if name != "SRAMs" else unit["total"]
            row += f"{cells * 1e3:9.3f} {unit['clock'] * 1e3:7.3f} "
        lines.append(row.rstrip())
        if name == names[-1]:
            row = f"{'all':<10} "
            for run in RUNS:
                units = [unit for key, unit in reports[run][2].items() if key != "SRAMs"]
                row += f"{sum(u['total'] - u['SRAMs'] for u in units) * 1e3:9.3f} {sum(u['clock'] for u in units) * 1e3:7.3f} "
            lines.append(row.rstrip())

    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(f"power excerpt: {args.out}")


if __name__ == "__main__":
    main()

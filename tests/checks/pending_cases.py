#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pending_cases.py    Unit and review case results against pending rows
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

CASE   = re.compile(r"^CASE (PASS|FAIL) ([^\s:]+)")
CASES  = re.compile(r"^CASES (\d+) run, (\d+) failed$")
STATUS = re.compile(r"^(\d+) (\d+(?:\.\d+)?)$")


class Problem(Exception):
    pass


# ======================================================================
# Inputs
# ======================================================================

def rows(path, continued=False):
    """Keys of a two-column file, with the rest of each line"""
    found = {}
    key = None
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    key = None
                    continue
                if continued and key and line[0].isspace():
                    found[key] += " " + text
                    continue
                fields = text.split(None, 1)
                if len(fields) < 2:
                    raise Problem(f"{path}:{number}: a row needs a key and its text")
                if fields[0] in found:
                    raise Problem(f"{path}:{number}: row {fields[0]} given twice")
                key = fields[0]
                found[key] = fields[1]
    except OSError as error:
        raise Problem(f"cannot read {path}: {error.strerror}")
    return found


def part_result(folder, part):
    """Verdict of every case of one part, its exit code and its time"""
    log_path = os.path.join(folder, part + ".log")
    status_path = os.path.join(folder, part + ".status")
    try:
        with open(status_path) as source:
            status = STATUS.match(source.read().strip())
        with open(log_path, errors="replace") as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Problem(f"{part} cannot run: {error.filename} missing")
    if not status:
        raise Problem(f"{part} cannot run: {status_path} unreadable")
    code, seconds = int(status.group(1)), float(status.group(2))

    cases = {}
    summary = None
    for line in lines:
        match = CASE.match(line)
        if match:
            if summary is not None:
                raise Problem(f"{part}: case {match.group(2)} after the CASES line")
            if match.group(2) in cases:
                raise Problem(f"{part}: case {match.group(2)} reported twice")
            cases[match.group(2)] = match.group(1)
        elif line.startswith("CASES"):
            summary = CASES.match(line)
            if not summary:
                raise Problem(f"{part}: unreadable line '{line}'")
    failed = sum(1 for verdict in cases.values() if verdict == "FAIL")

    # A bench that stopped early, or whose exit contradicts its cases, is not judged
    if summary is None:
        raise Problem(f"{part} cannot run: no CASES line (exit {code}), see {log_path}")
    if not cases:
        raise Problem(f"{part} cannot run: no case reported")
    if (int(summary.group(1)), int(summary.group(2))) != (len(cases), failed):
        raise Problem(f"{part}: CASES line says {summary.group(1)} run and {summary.group(2)}"
                      f" failed, the log has {len(cases)} and {failed}")
    if (code != 0) != (failed != 0):
        raise Problem(f"{part}: exit {code} with {failed} failing cases")
    return cases, seconds

# ======================================================================
# Comparison
# ======================================================================

def compare(results, pending, covers, known):
    """Problems of the failing cases against the rows that cover them"""
    problems = []
    failing = sorted(f"{part}/{name}" for part, (cases, _) in results.items()
                     for name, verdict in cases.items() if verdict == "FAIL")

    # A row's cases are judged only where their part ran to the end
    for key, text in covers.items():
        if key not in pending:
            problems.append(f"row {key} of the case list is not in the pending list")
            continue
        for pattern in text.split():
            part = pattern.split("/")[0]
            if part not in known:
                problems.append(f"row {key}: {pattern} names no part")
            elif part in results and not any(fnmatch.fnmatchcase(name, pattern) for name in failing):
                problems.append(f"row {key}: {pattern} passes or did not run, so the row must"
                                " be narrowed or removed")

    for name in failing:
        keys = [key for key, text in covers.items() if key in pending
                and any(fnmatch.fnmatchcase(name, pattern) for pattern in text.split())]
        if not keys:
            problems.append(f"{name} fails and no pending row covers it")
    return failing, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--cases", default="tests/checks/pending_cases.txt",
                        help="pending rows and the cases that each covers")
    parser.add_argument("--logs", required=True, help="folder of PART.log and PART.status")
    parser.add_argument("--known", nargs="*", default=[], help="every part, run or not")
    parser.add_argument("parts", nargs="+", help="parts that were run")
    args = parser.parse_args()

    problems = []
    try:
        pending = rows(args.pending)
        covers = rows(args.cases, continued=True)
    except Problem as error:
        print(f"PENDING CASES FAIL: {error}")
        return 1

    results = {}
    for part in args.parts:
        try:
            results[part] = part_result(args.logs, part)
        except Problem as error:
            problems.append(str(error))

    # Summary table
    print(f"{'part':14s} {'cases':>6s} {'failed':>6s} {'seconds':>8s}")
    for part, (cases, seconds) in results.items():
        failed = sum(1 for verdict in cases.values() if verdict == "FAIL")
        print(f"{part:14s} {len(cases):6d} {failed:6d} {seconds:8.1f}")

    failing, found = compare(results, pending, covers, set(args.known) | set(args.parts))
    problems += found
    for name in failing:
        print(f"failing {name}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"PENDING CASES {'FAIL' if problems else 'PASS'}: {len(failing)} failing cases,"
          f" {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

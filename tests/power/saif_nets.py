#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_nets.py    Net toggle table from a SAIF file
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(text):
    print(f"saif_nets FAIL: {text}", file=sys.stderr)
    sys.exit(1)


# ======================================================================
# Parser
# ======================================================================

# The file is read as nested lists of tokens
def parse(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail("unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        fail("not one SAIFILE group")
    return stack[0][0]


def keyword(group, name):
    return [item for item in group if isinstance(item, list) and item and item[0] == name]


def find_scope(group, path):
    if not path:
        return group
    for instance in keyword(group, "INSTANCE"):
        if len(instance) > 1 and instance[1] == path[0]:
            return find_scope(instance, path[1:])
    return None


# ======================================================================
# Nets
# ======================================================================

def net_states(entry):
    states = {}
    for item in entry[1:]:
        if not isinstance(item, list) or len(item) != 2:
            fail(f"net {entry[0]}: unreadable state {item}")
        try:
            states[item[0]] = int(item[1])
        except ValueError:
            fail(f"net {entry[0]}: state {item[0]} is not a number")
    for name in ("T0", "T1", "TC"):
        if name not in states:
            fail(f"net {entry[0]} has no {name}")
    return states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif", type=pathlib.Path)
    parser.add_argument("--scope", required=True, help="instance path, divided by /")
    parser.add_argument("--window", type=pathlib.Path, help="file with the start and end in ps")
    parser.add_argument("--short-ps", type=float, default=0.0, help="how much the record may end early")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if not args.saif.is_file():
        fail(f"missing {args.saif}")
    top = parse(args.saif.read_text())
    if not top or top[0] != "SAIFILE":
        fail("no SAIFILE group")

    timescale = keyword(top, "TIMESCALE")
    duration = keyword(top, "DURATION")
    if len(timescale) != 1 or len(duration) != 1:
        fail("TIMESCALE or DURATION missing")
    match = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(timescale[0][1:]))
    if not match or match.group(2) not in UNITS:
        fail(f"unreadable TIMESCALE {timescale[0][1:]}")
    tick = int(match.group(1)) * UNITS[match.group(2)]
    ticks = int(duration[0][1])
    if ticks <= 0:
        fail("zero DURATION")
    seconds = ticks * tick

    # The record must span the window exactly
    if args.window:
        try:
            start, end = (int(value) for value in args.window.read_text().split())
        except (OSError, ValueError):
            fail(f"unreadable window file {args.window}")
        short = (end - start) - seconds * 1e12
        if not -0.5 < short < args.short_ps + 0.5:
            fail(f"the SAIF spans {seconds * 1e9:.3f} ns, the window {(end - start) / 1000:.3f} ns")

    scope = find_scope(top, args.scope.split("/"))
    if scope is None:
        fail(f"no instance {args.scope}")

    # Only a flat netlist is read. Nets below an instance would be lost.
    inner = keyword(scope, "INSTANCE")
    if inner:
        fail(f"{len(inner)} instances under {args.scope}, such as {inner[0][1]}")

    # Escapes are dropped, as the power script drops them from its names
    rows = []
    names = set()
    unknown = 0
    for group in keyword(scope, "NET"):
        for entry in group[1:]:
            if not isinstance(entry, list) or not entry:
                fail("unreadable NET entry")
            states = net_states(entry)
            name = entry[0].replace("\\", "")
            if name in names:
                fail(f"net {name} twice")
            names.add(name)
            unknown += states.get("TX", 0) > 0
            density = states["TC"] / seconds
            duty = states["T1"] / ticks
            rows.append(f"{name} {density:.6e} {duty:.6f}")
    if not rows:
        fail(f"no nets under {args.scope}")

    args.out.write_text("\n".join(rows) + "\n")
    print(f"saif_nets: {len(rows)} nets over {seconds * 1e9:.1f} ns, {unknown} unknown for a while")


if __name__ == "__main__":
    main()

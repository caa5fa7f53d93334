#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slow_clock_net.py    SPEF with one clock net's resistance raised
# ----------------------------------------------------------------------

# Deliberate test bug for the clock insertion and skew check: the wire
# resistance of one leaf net of the sample clock tree is multiplied, as
# a routing fault on a thin layer would, so its registers clock late.

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=pathlib.Path)
    parser.add_argument("--net", default="clknet_leaf_0_sclk")
    parser.add_argument("--factor", type=float, default=10.0)
    args = parser.parse_args()

    lines = args.spef.read_text().split("\n")
    names = {}
    for line in lines:
        if match := re.match(r"^(\*\d+) (\S+)$", line):
            names[match.group(2)] = match.group(1)
        elif line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    key = names.get(args.net, args.net)

    section = None
    resistors = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            section = "net" if line.split()[1] == key else None
        elif section and line.startswith("*END"):
            section = None
        elif section and line.startswith("*"):
            section = line.split()[0]
        elif section == "*RES" and (match := re.match(r"^(\d+ \S+ \S+ )([0-9.eE+-]+)$", line)):
            lines[index] = f"{match.group(1)}{float(match.group(2)) * args.factor:g}"
            resistors += 1
    if resistors == 0:
        print(f"slow_clock_net: no resistor of net {args.net} in {args.spef}")
        sys.exit(1)
    args.spef.write_text("\n".join(lines))
    print(f"slow_clock_net: {resistors} resistors of {args.net} multiplied by {args.factor:g}")


if __name__ == "__main__":
    main()

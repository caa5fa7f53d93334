#!/usr/bin/env python3
# ----------------------------------------------------------------------
# busy_nets.py    Activity file with every toggle density raised
# ----------------------------------------------------------------------

# Deliberate test bug for the full-load power limit: the toggle density
# of every net of one run is multiplied, as a design that switches more
# would, so that the standard cells draw more power at full load.

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", type=pathlib.Path)
    parser.add_argument("--factor", type=float, default=1.5)
    args = parser.parse_args()

    lines = args.nets.read_text().split("\n")
    raised = 0
    for index, line in enumerate(lines):
        # name, toggle density in 1/s, duty
        if match := re.match(r"^(\S+ )([0-9.eE+-]+)( [0-9.eE+-]+)$", line):
            lines[index] = f"{match.group(1)}{float(match.group(2)) * args.factor:.6e}{match.group(3)}"
            raised += 1
        elif line:
            print(f"busy_nets: unreadable line {index + 1} of {args.nets}: {line!r}")
            sys.exit(1)
    if raised == 0:
        print(f"busy_nets: no net in {args.nets}")
        sys.exit(1)
    args.nets.write_text("\n".join(lines))
    print(f"busy_nets: toggle density of {raised} nets multiplied by {args.factor:g}")


if __name__ == "__main__":
    main()

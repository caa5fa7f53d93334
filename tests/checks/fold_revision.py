#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fold_revision.py    Netlist copy with one REVISION tie pair folded
# ----------------------------------------------------------------------

import argparse
import re
import sys

LEVELS = {"hi": ("TIEHIx1_ASAP7_75t_R", "H", "1'b1"), "lo": ("TIELOx1_ASAP7_75t_R", "L", "1'b0")}


def connection(net):
    return re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--bit", required=True, type=int)
    parser.add_argument("--to", choices=("tie", "constant"), default="tie",
                        help="what drives the read selection instead of the pair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Both cells of the bit, with their output nets
    pattern = re.compile(r"\n[ \t]*\w+\s+\\?\S*u_revision[./]g_bit\\?\[" + str(args.bit)
                         + r"\\?\][./]u_(hi|lo)\s*\(\s*\.[HL]\(\s*([^)]*?)\s*\)\s*\)\s*;")
    cells = {match.group(1): match for match in pattern.finditer(text)}
    if sorted(cells) != ["hi", "lo"]:
        print(f"fold_revision: bit {args.bit} has cells {sorted(cells)} in {args.netlist}, not hi and lo")
        return 1

    # The driving cell is the one whose net appears in more than its own pin
    driving = [side for side, match in cells.items() if len(connection(match.group(2)).findall(text)) > 1]
    if len(driving) != 1:
        print(f"fold_revision: bit {args.bit} has {len(driving)} driving cells, not one")
        return 1
    side = driving[0]
    net = cells[side].group(2)
    master, pin, constant = LEVELS[side]

    # Pair out; a synthesis tie or a constant in its place
    first, second = sorted(cells.values(), key=lambda match: match.start())
    replacement = ""
    if args.to == "tie":
        # An escaped name ends at white space, so it needs one before the bracket
        end = " " if net.startswith("\\") else ""
        replacement = f"\n  {master} revision_fold_{args.bit} (.{pin}({net}{end}));"
    text = text[:first.start()] + replacement + text[first.end():second.start()] + text[second.end():]
    if args.to == "constant":
        text, count = connection(net).subn(f"({constant})", text)
        if count == 0:
            print(f"fold_revision: net {net} has no load left to tie")
            return 1

    with open(args.out, "w") as stream:
        stream.write(text)
    what = f"a {master}" if args.to == "tie" else constant
    print(f"fold_revision: pair of bit {args.bit} removed, its net {net} from u_{side} now on {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_enable.py    Netlist copy with one chain flop's scan enable tied low
# ----------------------------------------------------------------------

import argparse
import re
import sys

from cut_link import chain_members

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_NAME = "scan_enable_tie"
TIE_NET = "scan_enable_low"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain listing of the traced netlist")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if len(members) < 3:
        print(f"tie_enable: chain {args.chain} has {len(members)} flops in {args.chains}")
        return 1
    victim = members[len(members) // 2]

    with open(args.netlist) as stream:
        text = stream.read()
    if re.search(r"\b" + TIE_NAME + r"\b", text):
        print(f"tie_enable: {args.netlist} already holds {TIE_NAME}")
        return 1

    # The middle flop's scan enable moves to a tie-low cell of its own,
    # declared just ahead of the flop
    name = re.escape(victim)
    pattern = re.compile(r"(\n[ \t]*)(\w+\s+\\?" + name + r"\s+\([^;]*?\.SE\()[^)]*(\))", re.S)
    tie = f"\\g<1>wire {TIE_NET};\\g<1>{TIE_MASTER} {TIE_NAME} (.L({TIE_NET}));"
    text, count = pattern.subn(tie + r"\g<1>\g<2>" + TIE_NET + r"\g<3>", text)
    if count != 1:
        print(f"tie_enable: {victim} found {count} times in {args.netlist}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"tie_enable: scan enable of {victim} tied low, flop {len(members) // 2 + 1} of {len(members)} "
          f"on chain {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

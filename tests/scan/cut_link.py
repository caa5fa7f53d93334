#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_link.py    Netlist copy with one scan chain link cut
# ----------------------------------------------------------------------

import argparse
import re
import sys


def chain_members(report, chain):
    members = []
    inside = False
    with open(report) as stream:
        for line in stream:
            if line.startswith("chain "):
                inside = line.split()[1] == str(chain)
            elif inside and line.startswith("  "):
                members.append(line.strip())
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain listing of the traced netlist")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if len(members) < 3:
        print(f"cut_link: chain {args.chain} has {len(members)} flops in {args.chains}")
        return 1
    victim = members[len(members) // 2]

    # The scan input of the middle flop is tied low
    with open(args.netlist) as stream:
        text = stream.read()
    name = re.escape(victim)
    pattern = re.compile(r"(\s\\?" + name + r"\s+\([^;]*?\.SI\()[^)]*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<2>", text)
    if count != 1:
        print(f"cut_link: {victim} found {count} times in {args.netlist}")
        return 1
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"cut_link: chain {args.chain} cut before {victim}, flop {len(members) // 2 + 1} of {len(members)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py    Share of SLVT cells in a netlist
# ----------------------------------------------------------------------

import argparse
import collections
import fractions
import re
import sys

import netlist

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")


UNITS = ("u_ddc", "u_rrc", "u_timing", "u_sync", "u_phase", "u_qbuf", "u_derot", "u_regs", "u_clkctl")


# The unit of an instance by the first part of its flat or hierarchical name;
# ports, tree and repair cells outside every unit count as "other"
def unit_of(path):
    head = re.split(r"[./]", path.lstrip("\\"), maxsplit=1)[0]
    return head if head in UNITS else "other"


# Instances of each master under the top, hierarchy flattened, also by unit
def master_counts(modules, module, factor, counts, units=None, path=""):
    for instance in module.instances:
        name = f"{path}.{instance.name}" if path else instance.name
        if instance.master in modules:
            master_counts(modules, modules[instance.master], factor, counts, units, name)
        else:
            counts[instance.master] += factor
            if units is not None:
                units[unit_of(name)][instance.master] += factor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", required=True, type=fractions.Fraction,
                        help="largest share of SLVT cells, in percent")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"SLVT share FAIL: {error}")
        return 1

    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    master_counts(modules, top, 1, counts, units)

    # Tally by kind
    flavours = collections.Counter()
    physical = 0
    macros = 0
    unknown = []
    for master, count in counts.items():
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical += count
        elif match:
            flavours[match.group(2)] += count
        elif MACRO.match(master):
            macros += count
        else:
            unknown.append(master)

    if unknown:
        print(f"SLVT share FAIL: masters of no known kind: {', '.join(sorted(unknown)[:10])}")
        return 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"SLVT share FAIL: no standard cells in {args.netlist}")
        return 1

    slvt = flavours["SL"]
    share = fractions.Fraction(100 * slvt, cells)
    print(f"netlist         {args.netlist}")
    print(f"cells counted   {cells}  (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {slvt})")
    print(f"not counted     {physical} tap, fill and decap cells, {macros} macros")
    print(f"{'unit':<10} {'cells':>7} {'SLVT':>6} {'share':>7}")
    for unit in UNITS + ("other",):
        tally = collections.Counter()
        for master, count in units[unit].items():
            match = CELL.match(master)
            if match and not PHYSICAL.match(match.group(1)):
                tally[match.group(2)] += count
        total = sum(tally.values())
        if total:
            print(f"{unit:<10} {total:>7} {tally['SL']:>6} {100.0 * tally['SL'] / total:>6.2f}%")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share {verdict}: {float(share):.2f}% of {cells} cells, limit {float(args.limit):g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

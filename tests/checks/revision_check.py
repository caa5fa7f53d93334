#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_check.py    REVISION tie pairs and their read selection
# ----------------------------------------------------------------------

import argparse
import re
import sys

import netlist
import spare_check

PAIR = re.compile(r"(?:^|[./])u_revision[./]g_bit\[(\d+)\][./]u_(hi|lo)$")
READ_REGISTER = re.compile(r"^u_regs[./]u_host[./]hrdata_q(?:_reg)?\[(\d+)\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")

BITS = 8
FIELD_LSB = 16
SIDES = {"hi": ("TIEHI", "H", 1), "lo": ("TIELO", "L", 0)}

# The read selection is a few levels of logic, so a bit net that reaches
# no read register within this many cells is taken as cut off from it.
DEPTH = 16


# Registers and their pins reached from a net through logic alone
def registers_reached(connections, masters, start):
    reached = set()
    seen = {start}
    frontier = [start]
    for _ in range(DEPTH):
        following = []
        for net in frontier:
            for instance, pin in connections.loads.get(net, []):
                if instance is None:
                    continue
                master = masters.get(instance.master)
                if master is None or SEQUENTIAL.match(instance.master):
                    reached.add((instance.name, pin))
                    continue
                for output, direction in master.pins.items():
                    if direction != "OUTPUT":
                        continue
                    next_net = connections.net(instance, output)
                    if next_net is not None and next_net not in seen:
                        seen.add(next_net)
                        following.append(next_net)
        frontier = following
    return reached


# Both cells of a pair in one row, abutting or one site apart
def placement(layout, masters, cells):
    components = []
    for side in ("hi", "lo"):
        component = layout.components.get(cells[side].name)
        if component is None or component.x is None:
            return None, f"u_{side} is not placed in the DEF"
        components.append(component)
    left, right = sorted(components, key=lambda component: component.x)
    if left.y != right.y:
        rows = f"{left.y / layout.units:.3f} and {right.y / layout.units:.3f} um"
        return None, f"the pair is apart: rows at {rows}"
    gap = right.x - left.x - round(masters[left.master].width * layout.units)
    if gap < 0 or gap > layout.site:
        return None, f"the pair is apart: {gap / layout.units:.3f} um between the cells in one row"
    status = "fixed" if left.status == right.status == "FIXED" else "placed"
    return f"row {left.y / layout.units:.3f} um, gap {gap / layout.units:.3f} um, {status}", None


def check_bit(bit, cells, connections, masters, layout):
    faults = []
    for side, (family, _, _) in SIDES.items():
        if side not in cells:
            faults.append(f"bit {bit}: u_{side} is missing")
        elif not cells[side].master.startswith(family):
            faults.append(f"bit {bit}: u_{side} is a {cells[side].master}, not a {family} cell")
    if faults:
        return None, faults, {}

    driving = []
    for side, (_, pin, value) in SIDES.items():
        net = connections.net(cells[side], pin)
        if net is not None and connections.loads.get(net):
            driving.append((side, net, value))
    if len(driving) != 1:
        which = "both cells drive" if driving else "neither cell drives"
        return None, [f"bit {bit}: {which} a load"], {}
    side, net, value = driving[0]

    row = {"side": f"u_{side}", "net": net}
    wanted = FIELD_LSB + bit
    registers = sorted(name for name, pin in registers_reached(connections, masters, net)
                       if pin == "D" and READ_REGISTER.match(name))
    target = [name for name in registers if int(READ_REGISTER.match(name).group(1)) == wanted]
    if not target:
        others = f" (it reaches {', '.join(registers[:2])})" if registers else ""
        faults.append(f"bit {bit}: net {net} from u_{side} reaches no read selection "
                      f"of hrdata_q[{wanted}]{others}")
    else:
        row["register"] = target[0]

    if layout is not None:
        where, fault = placement(layout, masters, cells)
        if fault:
            faults.append(f"bit {bit}: {fault}")
        row["placement"] = where
    return value, faults, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF; without it placement is not checked")
    parser.add_argument("--value", required=True, type=lambda text: int(text, 0), help="expected REVISION")
    parser.add_argument("--lef", action="append", help="cell LEF, the kit's three by default")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        masters = spare_check.read_lef(args.lef or spare_check.kit_lefs())
        layout = spare_check.read_def(args.def_file) if args.def_file else None
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        if any(instance.master in modules for instance in top.instances):
            raise spare_check.CheckError("only flat netlists are read")
        if layout is not None and layout.site is None:
            raise spare_check.CheckError(f"{args.def_file}: no ROW with a site step")
    except (OSError, netlist.NetlistError, spare_check.CheckError) as error:
        print(f"REVISION FAIL: {error}")
        return 1
    connections = spare_check.Connections(top, masters)

    # Pairs by bit
    pairs = {bit: {} for bit in range(BITS)}
    faults = []
    for instance in top.instances:
        match = PAIR.search(instance.name)
        if not match:
            continue
        bit = int(match.group(1))
        if bit not in pairs:
            faults.append(f"{instance.name} is beyond the {BITS} bits of the field")
            continue
        pairs[bit][match.group(2)] = instance

    print(f"netlist   {args.netlist}")
    print(f"def       {args.def_file if layout else 'none, placement not checked'}")
    print(f"{'bit':<4} {'field':<6} {'drives':<7} {'net':<24} {'read register':<44} placement")
    value = 0
    known = True
    for bit in range(BITS):
        level, bit_faults, row = check_bit(bit, pairs[bit], connections, masters, layout)
        faults += bit_faults
        if level is None:
            known = False
            print(f"{bit:<4} {FIELD_LSB + bit:<6} -")
            continue
        value |= level << bit
        print(f"{bit:<4} {FIELD_LSB + bit:<6} {row['side']:<7} {row['net']:<24} "
              f"{row.get('register', '-'):<44} {row.get('placement') or '-'}")

    if known and value != args.value:
        faults.append(f"the pairs give 0x{value:02X}, not 0x{args.value:02X}")
    for fault in faults:
        print(f"REVISION FAIL: {fault}")
    if faults:
        return 1
    where = "placed side by side" if layout else "placement not checked"
    print(f"REVISION PASS: 0x{value:02X} from {BITS} tie pairs into the read selection, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pick_clock_net.py    Sample clock nets that the clock faults slow
# ----------------------------------------------------------------------

# Finds the clock nets that the clock check's faults slow down, on the
# netlist as built, so that a renamed tree never leaves a fault on a net
# that is gone. The leaf is the one that clocks the capture register of
# an ADC input bit, and it must clock ungated registers alone. The root
# is the net that the first buffer below the sclk port drives. The net's
# name is printed, and with a SPEF its wire is summed for the record.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))

import netlist                  # noqa: E402
import scan_chains              # noqa: E402
import spare_check as spares    # noqa: E402

CLOCK_PORT = "sclk"
PASS_PINS = ("A", "Y")
MACRO = re.compile(r"^fake(ram|regfile)")


class PickError(Exception):
    pass


# ======================================================================
# Netlist
# ======================================================================

def is_buffer(instance):
    return bool(spares.CLOCK_BUFFER.match(instance.master) or spares.CLOCK_INVERTER.match(instance.master))


# The first register whose data input the port reaches through buffers
# and inverters alone
def capture_register(connections, port):
    queue = [connections.find(port)]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        for instance, pin in connections.loads.get(net, []):
            if instance is None:
                continue
            if scan_chains.SEQUENTIAL.match(instance.master) and pin == "D":
                return instance
            if pin == PASS_PINS[0] and is_buffer(instance):
                following = connections.net(instance, PASS_PINS[1])
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append(following)
    raise PickError(f"no register captures {port} through buffers alone")


def leaf_net(connections, tree, port):
    register = capture_register(connections, port)
    net = connections.net(register, "CLK")
    if net is None:
        raise PickError(f"{register.name} has no clock net")
    if net not in tree:
        raise PickError(f"{register.name} is clocked by {net}, which is not in the {CLOCK_PORT} tree")
    gates, gate = tree[net]
    if gates > 0:
        raise PickError(f"{net} of {register.name} is below clock gate {gate}")

    drivers = connections.drivers.get(net, [])
    if len(drivers) != 1 or drivers[0][0] is None or not is_buffer(drivers[0][0]):
        raise PickError(f"{net} is not driven by one clock buffer")
    for instance, pin in connections.loads.get(net, []):
        if instance is None or pin != "CLK" or not scan_chains.SEQUENTIAL.match(instance.master):
            where = f"port {pin}" if instance is None else f"{instance.name}/{pin}"
            raise PickError(f"{net} is no leaf: it reaches {where}")
    sinks = len(connections.loads[net])
    return net, f"clocks {register.name}, the capture register of {port}, and {sinks - 1} other registers"


def root_net(connections, tree):
    start = connections.find(CLOCK_PORT)
    buffers = [instance for instance, pin in connections.loads.get(start, [])
               if instance is not None and pin == PASS_PINS[0] and is_buffer(instance)]
    if len(buffers) != 1:
        raise PickError(f"port {CLOCK_PORT} drives {len(buffers)} buffers, not one")
    net = connections.net(buffers[0], PASS_PINS[1])
    if net is None or net not in tree:
        raise PickError(f"the output of {buffers[0].name} is not in the {CLOCK_PORT} tree")
    loads = connections.loads.get(net, [])
    return net, f"driven by {buffers[0].name} ({buffers[0].master}) from port {CLOCK_PORT}, {len(loads)} loads"


# ======================================================================
# Parasitics
# ======================================================================

# Resistors, their sum and the wire capacitance of one net. Pin
# capacitances are not in the file.
def wire(path, net):
    key = None
    scale = {"r": 1.0, "c": 1.0}
    resistors = 0
    ohms = 0.0
    farads = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                words = line.split()
                scale["r"] = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale["c"] = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2]]
            elif key is None and line.rstrip().endswith(f" {net}") and re.match(r"^\*\d+ ", line):
                key = line.split()[0]
            elif line.startswith("*D_NET"):
                words = line.split()
                if words[1] in (key, net):
                    section = "net"
                    farads = float(words[2]) * scale["c"]
                elif section is not None:
                    break
            elif section is not None and line.startswith("*END"):
                break
            elif section is not None and line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES" and line.strip():
                resistors += 1
                ohms += float(line.split()[3]) * scale["r"]
    if farads is None or resistors == 0:
        raise PickError(f"no wire of {net} in {path}")
    return resistors, ohms, farads


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--net", choices=("leaf", "root"), required=True)
    parser.add_argument("--port", default="adc_data0[0]", help="ADC input bit whose capture register the leaf clocks")
    parser.add_argument("--spef", help="parasitics to sum the net's wire from")
    parser.add_argument("--lef", action="append", help="cell LEF, the kit's three by default")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        masters = spares.read_lef(args.lef or spares.kit_lefs())
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        connections = spares.Connections(top, masters)
        tree = spares.clock_tree(connections, CLOCK_PORT)
        if args.net == "leaf":
            net, text = leaf_net(connections, tree, args.port)
        else:
            net, text = root_net(connections, tree)
        print(f"pick_clock_net: {net} {text}", file=sys.stderr)
        if args.spef:
            resistors, ohms, farads = wire(args.spef, net)
            print(f"pick_clock_net: {net} has {resistors} resistors of {ohms:.1f} ohm in all and "
                  f"{farads * 1e15:.2f} fF of wire, {ohms * farads * 1e12:.3f} ps as their product",
                  file=sys.stderr)
    except (OSError, netlist.NetlistError, spares.CheckError, PickError) as error:
        print(f"pick_clock_net: {error}", file=sys.stderr)
        return 1
    print(net)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py    Scan chains traced through a netlist
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_(R|L|SL)$")

ENABLE_PORT = "scan_en"


class ChainError(Exception):
    pass


# ======================================================================
# Connectivity
# ======================================================================

class Nets:
    def __init__(self, module):
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = {}
        self.flops = []
        self.ties = {}
        for instance in module.instances:
            tie = TIE.match(instance.master)
            if tie:
                for bit in instance.pins.get("H" if tie.group(1) == "HI" else "L", []):
                    self.ties[self.find(bit)] = instance
                continue
            if SCAN_FLOP.match(instance.master):
                self.flops.append(instance)
                pins = ("SI",)
            elif BUFFER.match(instance.master) or INVERTER.match(instance.master):
                pins = ("A",)
            else:
                continue
            for pin in pins:
                for bit in instance.pins.get(pin, []):
                    self.loads.setdefault(self.find(bit), []).append((instance, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right


def output_net(nets, instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        return None
    return nets.find(bits[0])


# Scan inputs and scan outputs reached from a net through buffers and
# inverters, each with the number of inversions on the way mod 2 and the
# number of cells passed. After the clock tree and hold repair, a link
# can hold several buffers in a row.
def reach(nets, start, outputs):
    found = []
    queue = [(start, 0, 0)]
    seen = set()
    while queue:
        net, parity, cells = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], parity, cells))
        for instance, pin in nets.loads.get(net, []):
            if pin == "SI":
                found.append(("flop", instance, parity, cells))
                continue
            following = output_net(nets, instance, "Y")
            if following is not None:
                queue.append((following, parity ^ bool(INVERTER.match(instance.master)), cells + 1))
    return found


# ======================================================================
# Scan enable
# ======================================================================

# Nets reached from the scan enable port through buffers and inverters,
# each with the number of inversions on the way mod 2
def enable_tree(nets, port):
    start = nets.find(port)
    parities = {start: 0}
    queue = [start]
    cells = 0
    while queue:
        net = queue.pop()
        for instance, pin in nets.loads.get(net, []):
            if pin != "A":
                continue
            following = output_net(nets, instance, "Y")
            if following is None or following in parities:
                continue
            parities[following] = parities[net] ^ bool(INVERTER.match(instance.master))
            cells += 1
            queue.append(following)
    return parities, cells


# Why a chain flop would not shift, or None where scan_en reaches it
def enable_fault(nets, tree, flop):
    bits = flop.pins.get("SE", [])
    if len(bits) != 1:
        return "scan enable is not connected"
    net = nets.find(bits[0])
    if net.startswith("'"):
        return f"scan enable is tied to constant {net[1:]}"
    if net in nets.ties:
        tie = nets.ties[net]
        level = "high" if tie.master.startswith("TIEHI") else "low"
        return f"scan enable is tied {level} by {tie.name}"
    if net not in tree:
        return f"scan enable is on {net}, which {ENABLE_PORT} does not reach"
    if tree[net]:
        return f"scan enable on {net} is {ENABLE_PORT} inverted"
    return None


# ======================================================================
# Tracing
# ======================================================================

def trace(nets, chain, outputs):
    net = nets.find(f"scan_in[{chain}]")
    flops = []
    member = set()
    parity = 0
    passed = 0
    while True:
        found = reach(nets, net, outputs)
        where = f"after {flops[-1].name}" if flops else f"at scan_in[{chain}]"
        if not found:
            raise ChainError(f"chain {chain} is cut {where}: no scan input or scan output follows")
        if len(found) > 1:
            names = ", ".join(item[1].name if item[0] == "flop" else f"scan_out[{item[1]}]"
                              for item in found[:4])
            raise ChainError(f"chain {chain} forks {where} into {names}")
        kind, target, inversions, cells = found[0]
        parity ^= inversions
        passed += cells
        if kind == "port":
            if target != chain:
                raise ChainError(f"chain {chain} ends at scan_out[{target}]")
            if not flops:
                raise ChainError(f"chain {chain} holds no flop")
            return flops, parity, passed
        if id(target) in member:
            raise ChainError(f"chain {chain} loops back to {target.name}")
        member.add(id(target))
        flops.append(target)
        parity ^= 1
        net = output_net(nets, target, "QN")
        if net is None:
            raise ChainError(f"chain {chain} is cut at {target.name}: QN is not connected")


# Every chain from scan_in to scan_out, bit by bit
def trace_chains(top, nets):
    high, low = top.ranges.get("scan_in", (None, None))
    if high is None or low != 0 or top.ranges.get("scan_out") != (high, low):
        raise ChainError("scan_in and scan_out must be buses of equal width from bit 0")
    chains = high + 1
    outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(chains)}
    return [trace(nets, chain, outputs) for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    include = args.out / "scan_chains.svh"
    include.unlink(missing_ok=True)

    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, args.top)
        if any(instance.master in modules for instance in top.instances):
            raise ChainError("only flat netlists are traced")
        nets = Nets(top)
        results = trace_chains(top, nets)
        chains = len(results)
        if ENABLE_PORT not in top.directions:
            raise ChainError(f"no port {ENABLE_PORT}")
        tree, enable_cells = enable_tree(nets, ENABLE_PORT)
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"scan chains FAIL: {error}")
        return 1

    # Scan enable of every chain flop
    faults = []
    for chain, (flops, _, _) in enumerate(results):
        for flop in flops:
            fault = enable_fault(nets, tree, flop)
            if fault is not None:
                faults.append((chain, flop, fault))

    # Every flop on exactly one chain
    on_chain = {id(flop) for flops, _, _ in results for flop in flops}
    sequential = [instance for instance in top.instances if SEQUENTIAL.match(instance.master)]
    off_chain = [instance.name for instance in sequential if id(instance) not in on_chain]

    with open(args.out / "scan_chains.txt", "w") as report:
        for chain, (flops, parity, _) in enumerate(results):
            print(f"chain {chain} {len(flops)} {'inverting' if parity else 'non-inverting'}", file=report)
            for flop in flops:
                print(f"  {flop.name}", file=report)
        for name in off_chain:
            print(f"off chain {name}", file=report)
        for chain, flop, fault in faults:
            print(f"scan enable {chain} {flop.name}: {fault}", file=report)

    for chain, (flops, parity, passed) in enumerate(results):
        print(f"chain {chain}  {len(flops):6d} flops  {passed:5d} buffers and inverters  "
              f"{'inverting' if parity else 'non-inverting'}")
    on_enable = len(on_chain) - len(faults)
    print(f"scan enable  {on_enable:6d} flops  {enable_cells:5d} buffers and inverters  from {ENABLE_PORT}")
    for chain, flop, fault in faults[:5]:
        print(f"scan enable  chain {chain}  {flop.name}: {fault}")
    if off_chain:
        print(f"scan chains FAIL: {len(off_chain)} of {len(sequential)} flops on no chain, "
              f"first {off_chain[0]}")
        return 1
    if faults:
        chain, flop, fault = faults[0]
        print(f"scan chains FAIL: {len(faults)} of {len(on_chain)} chain flops do not shift with "
              f"{ENABLE_PORT}, first {flop.name} on chain {chain}: {fault}")
        return 1

    lengths = ", ".join(str(len(flops)) for flops, _, _ in results)
    inverts = ", ".join(str(parity) for _, parity, _ in results)
    include.write_text(f"localparam int SCAN_CHAINS = {chains};\n"
                       f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
                       f"localparam bit CHAIN_INVERT [SCAN_CHAINS] = '{{{inverts}}};\n")
    print(f"scan chains PASS: {len(sequential)} flops on {chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
        for instance in module.instances:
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
        high, low = top.ranges.get("scan_in", (None, None))
        if high is None or low != 0 or top.ranges.get("scan_out") != (high, low):
            raise ChainError("scan_in and scan_out must be buses of equal width from bit 0")
        chains = high + 1
        outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(chains)}

        results = [trace(nets, chain, outputs) for chain in range(chains)]
    except (OSError, netlist.NetlistError, ChainError) as error:
        print(f"scan chains FAIL: {error}")
        return 1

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

    for chain, (flops, parity, passed) in enumerate(results):
        print(f"chain {chain}  {len(flops):6d} flops  {passed:5d} buffers and inverters  "
              f"{'inverting' if parity else 'non-inverting'}")
    if off_chain:
        print(f"scan chains FAIL: {len(off_chain)} of {len(sequential)} flops on no chain, "
              f"first {off_chain[0]}")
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

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_check.py    Spare-cell clusters of a routed layout
# ----------------------------------------------------------------------

import argparse
import collections
import os
import pathlib
import re
import sys
import types

import netlist
import scan_chains

KIT_LEF = "platforms/asap7/lef/asap7sc7p5t_28_{}_1x_220121a.lef"
KIT_THRESHOLDS = ("R", "L", "SL")

SPARE = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)_(\d+)$")
MACRO = re.compile(r"^fake(ram|regfile)")
NOT_LOGIC = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
CLOCK_BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

# Master family and count of each kind in a cluster. Every spare is LVT,
# because a metal change cannot move a cell to a faster threshold.
KINDS = {
    "dff":   ("SDFH", 2),
    "hdff":  ("SDFH", 2),
    "inv":   ("INV", 2),
    "buf":   ("BUF", 2),
    "dly":   (r"HB\d", 2),
    "nand2": ("NAND2", 2),
    "nor2":  ("NOR2", 2),
    "and2":  ("AND2", 1),
    "or2":   ("OR2", 1),
    "xor2":  ("XOR2", 1),
    "aoi22": ("AOI22", 1),
    "oai22": ("OAI22", 1),
    "tiehi": ("TIEHI", 1),
    "tielo": ("TIELO", 1),
}
THRESHOLD = "L"
FLOPS = ("dff", "hdff")
TIES = {"tiehi": "H", "tielo": "L"}

# Only the clusters beside the register unit hold hclk spare flops, so
# their reach is measured from the hclk registers alone.
HCLK_KINDS = ("hdff",)

BUCKET_UM = 5.0


class CheckError(Exception):
    pass


# ======================================================================
# Library and layout
# ======================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.use = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.use = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise CheckError(f"no cell found in {', '.join(map(str, paths))}")
    return masters


def kit_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise CheckError("no LEF given and FLOW_HOME is not set")
    return [pathlib.Path(home) / KIT_LEF.format(threshold) for threshold in KIT_THRESHOLDS]


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self):
        self.units = None
        self.site = None
        self.components = {}


COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*);", re.S)
LOCATION = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# Components of a DEF with their masters and places. DEF escapes the
# brackets of bus names, which the netlist does not.
def read_def(path):
    layout = Layout()
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("ROW ") and layout.site is None:
                words = line.split()
                if "STEP" in words:
                    layout.site = int(words[words.index("STEP") + 1])
            elif line.startswith("COMPONENTS"):
                break
        else:
            raise CheckError(f"{path}: no COMPONENTS section")
        if layout.units is None:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")

        statement = ""
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"{path}: component not read: {statement.strip()[:80]}")
            name = match.group(1).replace("\\", "")
            place = LOCATION.search(match.group(3))
            if place:
                layout.components[name] = Component(name, match.group(2), place.group(1), int(place.group(2)),
                                                    int(place.group(3)), place.group(4))
            else:
                layout.components[name] = Component(name, match.group(2), "UNPLACED", None, None, None)
            statement = ""
        else:
            raise CheckError(f"{path}: COMPONENTS section has no end")
    return layout


# Centre of a placed component in DEF units
def centre(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width // 2, component.y + height // 2


# ======================================================================
# Connectivity
# ======================================================================

# Drivers and loads of every net. A pin whose direction the LEFs do not
# give counts as a load, so an output next to it is never taken as open.
class Connections:
    def __init__(self, module, masters):
        self.alias = {}
        for left, right in module.assigns:
            left = self.find(left)
            right = self.find(right)
            if left != right:
                self.alias[left] = right

        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            master = masters.get(instance.master)
            for pin, bits in instance.pins.items():
                direction = master.pins.get(pin) if master else None
                for bit in bits:
                    if direction == "OUTPUT":
                        self.drivers[self.find(bit)].append((instance, pin))
                    else:
                        self.loads[self.find(bit)].append((instance, pin))

        for port, direction in module.directions.items():
            bits = [port]
            if port in module.ranges:
                high, low = module.ranges[port]
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
            for bit in bits:
                if direction == "input":
                    self.drivers[self.find(bit)].append((None, bit))
                else:
                    self.loads[self.find(bit)].append((None, bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.find(bits[0])


# Clock nets reached from a port through buffers, inverters and clock
# gates, each with the number of gates passed and the first of them
def clock_tree(connections, port):
    start = connections.find(port)
    tree = {start: (0, None)}
    queue = [start]
    while queue:
        net = queue.pop()
        gates, first = tree[net]
        for instance, pin in connections.loads.get(net, []):
            if instance is None:
                continue
            if pin == "A" and (CLOCK_BUFFER.match(instance.master) or CLOCK_INVERTER.match(instance.master)):
                following = connections.net(instance, "Y")
                step = (gates, first)
            elif pin == "CLK" and CLOCK_GATE.match(instance.master):
                following = connections.net(instance, "GCLK")
                step = (gates + 1, first or instance.name)
            else:
                continue
            if following is not None and following not in tree:
                tree[following] = step
                queue.append(following)
    return tree


# ======================================================================
# Distance
# ======================================================================

# Largest distance from a cell to its nearest spare, and that cell. The
# cells go in square buckets. For each bucket only the spares within the
# bucket centre's nearest distance plus two bucket widths can be nearest
# to a cell inside it, because no cell is farther than one width from
# the centre.
def farthest(cells, spares, bucket):
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[(cell[0] // bucket, cell[1] // bucket)].append(cell)

    worst = (-1, None)
    for (column, row), members in groups.items():
        x_centre = column * bucket + bucket // 2
        y_centre = row * bucket + bucket // 2
        span = [abs(x - x_centre) + abs(y - y_centre) for x, y in spares]
        limit = min(span) + 2 * bucket
        near = [spare for spare, distance in zip(spares, span) if distance <= limit]
        for x, y, name in members:
            distance = min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in near)
            if distance > worst[0]:
                worst = (distance, name)
    return worst


# ======================================================================
# Rules
# ======================================================================

def is_open(connections, instance, pin):
    net = connections.net(instance, pin)
    return net is None or not connections.loads.get(net)


def describe(connections, net):
    drivers = connections.drivers.get(net, [])
    if net.startswith("'"):
        return f"constant {net[1:]}"
    if not drivers:
        return f"{net} (undriven)"
    instance, pin = drivers[0]
    return f"{net} from port {pin}" if instance is None else f"{net} from {instance.name}"


# Faults of one spare's connections
def connection_faults(kind, instance, master, ties, connections, context):
    faults = []
    if kind in TIES:
        return faults

    if kind in FLOPS:
        net = connections.net(instance, "D")
        if net not in ties:
            faults.append(f"data input D is on {describe(connections, net) if net else 'nothing'}, "
                          f"not on its cluster's ties")
        fault = scan_chains.enable_fault(context.scan_nets, context.enable, instance)
        if fault is not None:
            faults.append(fault)
        if context.on_chain is not None and id(instance) not in context.on_chain:
            faults.append("is on no scan chain")
        net = connections.net(instance, "CLK")
        if kind == "dff":
            gates = context.sclk.get(net, (0, None))[0]
            if gates < 1:
                faults.append(f"clock is on {net}, not below a unit gate of the sclk tree")
        elif net not in context.hclk:
            faults.append(f"clock is on {net}, not in the hclk tree")
        return faults

    for pin, direction in sorted(master.pins.items()):
        if direction == "INPUT":
            net = connections.net(instance, pin)
            if net is None:
                faults.append(f"input {pin} is not connected")
            elif net not in ties:
                faults.append(f"input {pin} is on {describe(connections, net)}, not on its cluster's ties")
        elif direction == "OUTPUT" and not is_open(connections, instance, pin):
            loads = connections.loads[connections.net(instance, pin)]
            first = loads[0][0].name if loads[0][0] is not None else f"port {loads[0][1]}"
            plural = "s" if len(loads) > 1 else ""
            faults.append(f"output {pin} drives {len(loads)} load{plural}, first {first}")
    return faults


def check(args):
    masters = read_lef(args.lef or kit_lefs())
    layout = read_def(args.def_file)
    modules = netlist.read(args.netlist)
    top = netlist.top_module(modules, args.top)
    if any(instance.master in modules for instance in top.instances):
        raise CheckError("only flat netlists are read")
    connections = Connections(top, masters)
    faults = []

    # Scan chains, scan enable and clock trees
    context = types.SimpleNamespace()
    context.scan_nets = scan_chains.Nets(top)
    try:
        results = scan_chains.trace_chains(top, context.scan_nets)
        context.on_chain = {id(flop) for flops, _, _ in results for flop in flops}
    except scan_chains.ChainError as error:
        faults.append(f"scan chains cannot be traced: {error}")
        context.on_chain = None
    context.enable, _ = scan_chains.enable_tree(context.scan_nets, scan_chains.ENABLE_PORT)
    context.sclk = clock_tree(connections, "sclk")
    context.hclk = clock_tree(connections, "hclk")

    # Components by role
    unknown = sorted({component.master for component in layout.components.values()
                      if component.master not in masters and not MACRO.match(component.master)})
    if unknown:
        raise CheckError(f"masters in no LEF: {', '.join(unknown[:8])}")
    units = layout.units
    spares = []
    cells = []
    hclk_cells = []
    unplaced = []
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or master.use.startswith("BLOCK") or master.use in NOT_LOGIC:
            continue
        if component.name.startswith("spare_"):
            spares.append(component)
            continue
        if component.status == "UNPLACED":
            unplaced.append(component.name)
            continue
        x, y = centre(component, master, units)
        cells.append((x, y, component.name))
        instance = connections.instances.get(component.name)
        if instance is not None and scan_chains.SEQUENTIAL.match(instance.master) \
                and connections.net(instance, "CLK") in context.hclk:
            hclk_cells.append((x, y, component.name))
    if not cells:
        raise CheckError(f"no placed standard cells in {args.def_file}")
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, first {unplaced[0]}")

    # Spares by cluster and kind
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    by_kind = collections.defaultdict(list)
    area = 0.0
    for component in spares:
        match = SPARE.match(component.name)
        if not match or match.group(2) not in KINDS:
            faults.append(f"{component.name} is named as no spare kind")
            continue
        cluster, kind = int(match.group(1)), match.group(2)
        family, _ = KINDS[kind]
        master = masters[component.master]
        if not re.match(rf"^{family}x\w*_ASAP7_75t_(R|L|SL)$", component.master):
            faults.append(f"{component.name} has master {component.master}, not of the {kind} family")
        elif not component.master.endswith(f"_ASAP7_75t_{THRESHOLD}"):
            faults.append(f"{component.name} has master {component.master}, which is not LVT")
        if component.status != "FIXED":
            faults.append(f"{component.name} is {component.status}, not fixed")
        if component.status == "UNPLACED":
            continue
        area += master.width * master.height
        clusters[cluster][kind].append(component)
        by_kind[kind].append(component)

    for kind in KINDS:
        if not by_kind[kind]:
            faults.append(f"no spare of kind {kind}")
    for cluster, kinds in sorted(clusters.items()):
        for kind, (_, count) in KINDS.items():
            if kind in HCLK_KINDS and not kinds.get(kind):
                continue
            if len(kinds.get(kind, [])) < count:
                faults.append(f"cluster {cluster:02d} holds {len(kinds.get(kind, []))} {kind}, not {count}")

    # Reach of every kind
    bucket = round(BUCKET_UM * units)
    reach = {}
    for kind in KINDS:
        if not by_kind[kind]:
            continue
        points = [centre(component, masters[component.master], units) for component in by_kind[kind]]
        measured = hclk_cells if kind in HCLK_KINDS else cells
        if not measured:
            faults.append(f"no cells to measure the reach of {kind} from")
            continue
        distance, name = farthest(measured, points, bucket)
        reach[kind] = (distance / units, name, len(measured))
        if distance / units > args.bar:
            faults.append(f"{name} is {distance / units:.3f} um from the nearest {kind}, "
                          f"over the bar of {args.bar:g} um")

    # Connections, each spare against its own cluster's ties
    named = {component.name for component in spares}
    absent = sorted(name for name in connections.instances if name.startswith("spare_") and name not in named)
    if absent:
        faults.append(f"{len(absent)} spares of the netlist are not in the DEF, first {absent[0]}")
    for cluster, kinds in sorted(clusters.items()):
        ties = set()
        for kind, pin in TIES.items():
            for component in kinds.get(kind, []):
                instance = connections.instances.get(component.name)
                net = connections.net(instance, pin) if instance else None
                if net is not None:
                    ties.add(net)
        for kind, components in sorted(kinds.items()):
            for component in components:
                instance = connections.instances.get(component.name)
                if instance is None:
                    faults.append(f"{component.name} is not in the netlist")
                    continue
                if instance.master != component.master:
                    faults.append(f"{component.name} has master {instance.master} in the netlist "
                                  f"and {component.master} in the DEF")
                for fault in connection_faults(kind, instance, masters[component.master], ties,
                                               connections, context):
                    faults.append(f"{component.name} {fault}")

    figures = {
        "clusters": clusters,
        "by_kind": by_kind,
        "area": area,
        "cell_area": sum(masters[layout.components[name].master].width
                         * masters[layout.components[name].master].height for _, _, name in cells),
        "cells": len(cells),
        "hclk_cells": len(hclk_cells),
        "reach": reach,
        "sclk": context.sclk,
        "connections": connections,
        "masters": masters,
        "units": units,
    }
    return figures, faults


# ======================================================================
# Report
# ======================================================================

def summary(args, figures):
    clusters = figures["clusters"]
    spares = sum(len(components) for components in figures["by_kind"].values())
    share = 100.0 * figures["area"] / figures["cell_area"]
    beside = sum(1 for kinds in clusters.values() if kinds.get("hdff"))
    lines = [
        f"def             {args.def_file}",
        f"netlist         {args.netlist}",
        f"clusters        {len(clusters)}, {beside} with hclk spare flops",
        f"spares          {spares} cells, {figures['area']:.1f} um2 "
        f"({share:.2f}% of {figures['cell_area']:.1f} um2 of standard cells)",
        f"measured from   {figures['cells']} standard cells, {figures['hclk_cells']} hclk registers for hdff",
        f"{'kind':<7} {'count':>5}  {'masters':<24} {'farthest um':>11}  cell",
    ]
    for kind in KINDS:
        components = figures["by_kind"].get(kind, [])
        masters = ",".join(sorted({component.master for component in components})) or "-"
        if kind in figures["reach"]:
            distance, name, _ = figures["reach"][kind]
            lines.append(f"{kind:<7} {len(components):>5}  {masters:<24} {distance:>11.1f}  {name}")
        else:
            lines.append(f"{kind:<7} {len(components):>5}  {masters:<24} {'-':>11}")
    return lines


def cluster_lines(figures, units):
    connections = figures["connections"]
    lines = [f"{'cluster':<8} {'x um':>7} {'y um':>7} {'cells':>5}  spare flop clock"]
    for cluster, kinds in sorted(figures["clusters"].items()):
        members = [component for components in kinds.values() for component in components]
        x = sum(component.x for component in members) / len(members) / units
        y = sum(component.y for component in members) / len(members) / units
        gates = set()
        for component in kinds.get("dff", []):
            instance = connections.instances.get(component.name)
            net = connections.net(instance, "CLK") if instance else None
            gates.add(figures["sclk"].get(net, (0, None))[1] or "-")
        lines.append(f"c{cluster:02d}      {x:>7.1f} {y:>7.1f} {len(members):>5}  {', '.join(sorted(gates))}")
    return lines


# Each spare's tied inputs and open outputs by name, which the sign-off
# command's structure check does not report
def tie_lines(figures):
    connections = figures["connections"]
    lines = ["Tied inputs and open outputs, kept so that a metal change can use the cell",
             f"{'spare':<22} {'tied inputs':<34} open outputs"]
    for cluster, kinds in sorted(figures["clusters"].items()):
        for kind, components in sorted(kinds.items()):
            if kind in TIES:
                continue
            for component in components:
                instance = connections.instances.get(component.name)
                if instance is None:
                    continue
                master = figures["masters"][component.master]
                tied = []
                opened = []
                for pin, direction in sorted(master.pins.items()):
                    net = connections.net(instance, pin)
                    if direction == "INPUT" and net is not None and re.match(r"spare_c\d+_(low|high)$", net):
                        tied.append(f"{pin}={net.rsplit('_', 1)[1]}")
                    elif direction == "OUTPUT" and kind not in FLOPS and is_open(connections, instance, pin):
                        opened.append(pin)
                lines.append(f"{component.name:<22} {' '.join(tied) or '-':<34} {' '.join(opened) or '-'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bar", required=True, type=float,
                        help="largest distance from a cell to a spare of each kind, in um")
    parser.add_argument("--lef", action="append", help="cell LEF, the kit's three by default")
    parser.add_argument("--top")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    try:
        figures, faults = check(args)
    except (OSError, netlist.NetlistError, CheckError) as error:
        print(f"SPARES FAIL: {error}")
        return 1

    lines = summary(args, figures)
    for line in lines:
        print(line)
    spares = sum(len(components) for components in figures["by_kind"].values())
    if faults:
        verdict = [f"SPARES FAIL: {fault}" for fault in faults]
    else:
        worst = max(figures["reach"].values())
        verdict = [f"SPARES PASS: {len(figures['clusters'])} clusters, {spares} spares, "
                   f"{figures['area']:.1f} um2, every kind within {worst[0]:.1f} um (bar {args.bar:g} um)"]
    for line in verdict[:20]:
        print(line)
    if len(verdict) > 20:
        where = ", listed in the report" if args.out else ""
        print(f"SPARES FAIL: {len(verdict) - 20} more faults{where}")

    if args.out is not None:
        args.out.mkdir(parents=True, exist_ok=True)
        report = lines + [""] + cluster_lines(figures, figures["units"]) + [""] + tie_lines(figures) \
            + [""] + verdict
        (args.out / "spare_check.txt").write_text("\n".join(report) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py    Hand-off views against the layout and the plan
# ----------------------------------------------------------------------

import argparse
import bisect
import pathlib
import re
import sys

# Edge of each port group in the floorplan, by name prefix
PLAN = (
    ("adc_", "west"),
    ("sclk", "west"),
    ("srst_n", "west"),
    ("m_axis_", "east"),
    ("ahb_", "north"),
    ("hclk", "north"),
    ("hresetn", "north"),
    ("scan_", "south"),
)

# Pins on the west and east edges run horizontally, the others vertically
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
SUPPLY_LAYERS = {"M9"}

# The model and the flat timing come from the same netlist and SPEF, so
# they should differ only by the model's interpolation in load and its
# rounding to 0.01 ps. 2 ps or 1% covers that. A moved register or a
# lost buffer changes a port by tens of picoseconds.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# A model that is pessimistic only takes margin from the level above and
# hides no failure there, so it may be off on the safe side by up to 2% of
# the port's clock period (16 ps on sclk, 50 ps on hclk). The model's
# tables interpolate in input slew, which put the setup of some AHB inputs
# 5 to 13 ps on the safe side at SS.
PESSIMISM_SHARE = 0.02
PERIODS_PS = {"sclk": 800.0, "hclk": 2500.0}

# Sign of a safe gap (model less flat) for each figure
SAFE_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}

QUANTITIES = {
    "asynchronous": (("setup", "setup"),),
    "input": (("setup", "setup"), ("hold", "hold")),
    "output": (("clock-to-output late", "late"), ("clock-to-output early", "early")),
}


class ViewError(Exception):
    pass


# ======================================================================
# Liberty
# ======================================================================

class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!*/\']+|[(){};:,]')


def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}: {expected!r} expected, {token!r} found at token {position}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                value = []
                while tokens[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, values)
            else:
                raise ViewError(f"{path}: unreadable statement at {name!r}")

    try:
        if take() != "library":
            raise ViewError(f"{path}: no library group")
        library = Group("library", arguments())
        take("{")
        body(library)
        take("}")
    except IndexError:
        raise ViewError(f"{path}: ends inside a group") from None
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", " ".join(text).strip()) if value]


class Table:
    def __init__(self, template, group):
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
            self.variables.append(variable)
            self.indices.append(numbers(index))
        rows = group.attributes.get("values")
        if rows is None:
            raise ViewError(f"table {group.kind} has no values")
        flat = numbers(rows)
        width = len(self.indices[1]) if len(self.indices) == 2 else len(flat)
        self.values = [flat[i:i + width] for i in range(0, len(flat), width)]
        if len(self.indices) == 2 and len(self.values) != len(self.indices[0]):
            raise ViewError(f"table {group.kind}: {len(self.values)} rows against {len(self.indices[0])} index points")

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Linear between the two index points around x, and beyond the ends
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def model_figures(path, load):
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise ViewError(f"{path}: time unit {library.attributes.get('time_unit')}, 1ps expected")
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    templates["scalar"] = Group("lu_table_template", ["scalar"])
    cells = library.find("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")

    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.names[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.names[0]] = pin

    # Ports are driven with no slew and loaded as the constraints load them
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            tables = {group.kind: group for group in timing.groups}
            for edge in ("rise", "fall"):
                if kind in ("setup_rising", "hold_rising"):
                    group = tables.get(f"{edge}_constraint")
                    quantity = kind.split("_")[0]
                elif kind == "rising_edge" and direction == "output":
                    group = tables.get(f"cell_{edge}")
                    quantity = "arrival"
                else:
                    continue
                if group is None:
                    raise ViewError(f"{path}: {name} {kind} to {clock} has no {edge} table")
                template = templates.get(group.names[0])
                if template is None:
                    raise ViewError(f"{path}: {name} uses unknown template {group.names[0]}")
                value = Table(template, group).lookup(point)
                figures.setdefault((name, clock), {}).setdefault(f"{quantity}_{edge}", []).append(value)

    # Of the arcs to one clock, the early arrival is the least and the
    # late one the greatest
    for key, entry in figures.items():
        for edge in ("rise", "fall"):
            arrivals = entry.pop(f"arrival_{edge}", None)
            if arrivals:
                entry[f"late_{edge}"] = max(arrivals)
                entry[f"early_{edge}"] = min(arrivals)
            for quantity in ("setup", "hold"):
                if f"{quantity}_{edge}" in entry:
                    entry[f"{quantity}_{edge}"] = max(entry[f"{quantity}_{edge}"])
    return pins, figures


# ======================================================================
# Flat timing
# ======================================================================

def flat_figures(path, corner):
    if not path.is_file():
        raise ViewError(f"missing flat timing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner {corner}":
        raise ViewError(f"{path}: no line 'corner {corner}'")
    load = None
    ports = {}
    for line in lines[1:]:
        words = line.split()
        if words[0] == "load" and len(words) == 2:
            load = float(words[1])
            continue
        if len(words) < 3 or words[1] not in QUANTITIES or len(words) != 3 + 4 * len(QUANTITIES[words[1]]):
            raise ViewError(f"{path}: unreadable line {line!r}")
        name, direction, clock = words[:3]
        values = dict(zip(words[3::2], (float(value) for value in words[4::2])))
        if (name, clock) in ports:
            raise ViewError(f"{path}: {name} to {clock} twice")
        ports[(name, clock)] = (direction, values)
    if load is None:
        raise ViewError(f"{path}: no load line")
    if not ports:
        raise ViewError(f"{path}: no ports")
    return load, ports


# ======================================================================
# LEF
# ======================================================================

def read_lef(path, design):
    if not path.is_file():
        raise ViewError(f"missing LEF {path}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == design
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise ViewError(f"{path} line {number}: unreadable RECT") from None
            pin["shapes"].append((layer, box))
        elif words[0] in ("OBS", "END") and len(words) > 1 and words[1] in pins:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if size is None:
        raise ViewError(f"{path}: no MACRO {design} with a SIZE")
    if not pins:
        raise ViewError(f"{path}: no pins")
    return size, pins


def edge_of(box, size):
    left, bottom, right, top = box
    touching = []
    if left <= 1e-6:
        touching.append("west")
    if right >= size[0] - 1e-6:
        touching.append("east")
    if bottom <= 1e-6:
        touching.append("south")
    if top >= size[1] - 1e-6:
        touching.append("north")
    return touching


def planned_edge(name):
    for prefix, edge in PLAN:
        if name.startswith(prefix):
            return edge
    return None


# ======================================================================
# Checks
# ======================================================================

class Verdicts:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text):
        self.failed += not passed
        print(f"views {text}  {'pass' if passed else 'FAIL'}")


def port_group(name):
    for prefix, _ in PLAN:
        if name.startswith(prefix):
            return prefix
    return name


def compare_timing(verdicts, corner, model_pins, model, flat):
    # Every port of the model that the flat timing reaches must carry
    # the arcs of its direction to the same clock, and the reverse
    rows = {}
    for (name, clock), (direction, values) in flat.items():
        entry = model.get((name, clock))
        group = port_group(name)
        for label, key in QUANTITIES[direction]:
            row = rows.setdefault((group, label), {"ports": 0, "worst": None, "missing": []})
            row["ports"] += 1
            for edge in ("rise", "fall"):
                figure = f"{key}_{edge}"
                if entry is None or figure not in entry:
                    row["missing"].append(f"{name} {edge}")
                    continue
                gap = entry[figure] - values[figure]
                allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(values[figure]))
                if gap * SAFE_SIGN[key] > 0:
                    if clock not in PERIODS_PS:
                        raise SystemExit(f"check_views: no period known for clock {clock}")
                    allowed = max(allowed, PESSIMISM_SHARE * PERIODS_PS[clock])
                if row["worst"] is None or abs(gap) - allowed > abs(row["worst"][0]) - row["worst"][1]:
                    row["worst"] = (gap, allowed, name, edge, entry[figure], values[figure])

    for (group, label), row in sorted(rows.items()):
        text = f"{corner} {group:<8} {label:<22} {row['ports']:3d} ports"
        if row["missing"]:
            verdicts.item(False, f"{text}, no model arc at {', '.join(row['missing'][:4])}")
            continue
        gap, allowed, name, edge, model_value, flat_value = row["worst"]
        verdicts.item(abs(gap) <= allowed,
                      f"{text}, worst {name} {edge}: model {model_value:8.2f} ps, flat {flat_value:8.2f} ps, "
                      f"gap {gap:+6.2f} ps, allowed {allowed:.2f} ps")

    extra = sorted(f"{name} to {clock}" for name, clock in model if (name, clock) not in flat)
    verdicts.item(not extra, f"{corner} arcs without a flat path: {len(extra)}"
                  + (f" ({', '.join(extra[:4])})" if extra else ""))
    unknown = sorted({name for name, _ in flat} - set(model_pins))
    verdicts.item(not unknown, f"{corner} flat ports missing from the model: {len(unknown)}"
                  + (f" ({', '.join(unknown[:4])})" if unknown else ""))


def compare_lef(verdicts, size, lef_pins, model_pins):
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ports = {name for name, pin in model_pins.items() if "direction" in pin.attributes}
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    verdicts.item(not missing and not extra,
                  f"lef pins {len(signals)} against {len(ports)} model ports"
                  + (f", missing {', '.join(missing[:4])}" if missing else "")
                  + (f", unknown {', '.join(extra[:4])}" if extra else ""))

    by_edge = {}
    for name, pin in sorted(signals.items()):
        edge = planned_edge(name)
        entry = by_edge.setdefault(edge, {"count": 0, "wrong": []})
        entry["count"] += 1
        if edge is None:
            entry["wrong"].append(f"{name} is in no planned group")
            continue
        if not pin["shapes"]:
            entry["wrong"].append(f"{name} has no shape")
        for layer, box in pin["shapes"]:
            if layer != EDGE_LAYERS[edge]:
                entry["wrong"].append(f"{name} on {layer}")
            elif edge not in edge_of(box, size):
                sides = edge_of(box, size)
                entry["wrong"].append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) on {'/'.join(sides) or 'no'} edge")
    for edge in ("west", "east", "north", "south", None):
        if edge not in by_edge:
            if edge is not None:
                verdicts.item(False, f"lef {edge} edge has no pins")
            continue
        entry = by_edge[edge]
        groups = ", ".join(prefix for prefix, side in PLAN if side == edge) if edge else "none"
        label = f"lef {edge or 'unplanned'} edge, {entry['count']} pins ({groups})"
        if edge:
            label += f" on {EDGE_LAYERS[edge]}"
        verdicts.item(not entry["wrong"], label + (f": {'; '.join(entry['wrong'][:4])}" if entry["wrong"] else ""))

    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        pin = lef_pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        good = pin is not None and pin["use"] == use and layers and set(layers) <= SUPPLY_LAYERS
        verdicts.item(good, f"lef {name} {pin['use'] if pin else 'missing'} on {', '.join(layers) or 'nothing'},"
                      f" {len(pin['shapes']) if pin else 0} straps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="prfe")
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--corner", required=True, nargs=3, action="append",
                        metavar=("NAME", "LIBERTY", "FLAT"), help="corner name, its model and its flat timing")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        model_pins = None
        for corner, liberty, flat in args.corner:
            liberty = pathlib.Path(liberty)
            if not liberty.is_file():
                raise ViewError(f"missing model {liberty}")
            load, flat_ports = flat_figures(pathlib.Path(flat), corner)
            pins, model = model_figures(liberty, load)
            model_pins = model_pins or pins
            compare_timing(verdicts, corner, pins, model, flat_ports)
        size, lef_pins = read_lef(args.lef, args.design)
        compare_lef(verdicts, size, lef_pins, model_pins)
    except (OSError, ValueError, IndexError, KeyError, ViewError) as error:
        print(f"views FAIL: {error}")
        print("VIEWS FAIL")
        return 1

    print(f"VIEWS {'FAIL' if verdicts.failed else 'PASS'}")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())

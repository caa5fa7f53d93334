#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_plan.py    Signal pins against release 1.0's pin plan
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from check_views import EDGE_LAYERS, PLAN, planned_edge
from compare_lef import LefError, read_lef, release_text

# Stretch of each edge that holds its pins, as fractions of the edge
# from its west or south end
STRETCHES = {
    "west":  (0.20, 0.80),
    "east":  (0.08, 0.60),
    "north": (0.06, 0.60),
    "south": (0.04, 0.40),
}
PITCH = 0.48

# Half a database unit, for comparing lengths in microns
EPSILON = 0.0005

SUPPLY_USES = ("POWER", "GROUND")


class PlanError(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

# Pins of a LEF as name, use and shapes (layer, box in microns)
def lef_pins(text, source, design):
    try:
        outline, pins = read_lef(text, source, design)
    except LefError as error:
        raise PlanError(str(error)) from None
    origin = outline.get("ORIGIN", [(0, 0)])[0]
    if any(value != 0 for value in origin):
        raise PlanError(f"{source}: ORIGIN {origin}, 0 0 expected")
    size = outline["SIZE"][0]
    if len(size) != 3 or size[1] != "BY":
        raise PlanError(f"{source}: unreadable SIZE")
    die = (0.0, 0.0, float(size[0]), float(size[2]))

    shapes = {}
    uses = {}
    for name, pin in pins.items():
        uses[name] = pin["USE"]
        shapes[name] = []
        for port in pin["ports"]:
            for layer, words in port:
                if pin["USE"] in SUPPLY_USES:
                    continue
                if layer is None or words[0] != "RECT" or len(layer) != 1:
                    raise PlanError(f"{source}: pin {name} has a shape that is not a plain RECT: {words[0]}")
                if len(words) not in (5, 7) or (len(words) == 7 and words[1] != "MASK"):
                    raise PlanError(f"{source}: pin {name} has an unreadable RECT")
                left, bottom, right, top = (float(value) for value in words[-4:])
                shapes[name].append((layer[0], (min(left, right), min(bottom, top),
                                                 max(left, right), max(bottom, top))))
    return die, uses, shapes


# ======================================================================
# DEF
# ======================================================================

DEF_TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')

# Orientation of a pin, applied to a shape's corner relative to its place
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def def_point(words, position, source):
    if words[position:position + 4][::3] != ["(", ")"]:
        raise PlanError(f"{source}: point expected at {' '.join(words[position:position + 4])}")
    try:
        return (int(words[position + 1]), int(words[position + 2])), position + 4
    except ValueError:
        raise PlanError(f"{source}: unreadable point {' '.join(words[position:position + 4])}") from None


def def_pin(words, source, units):
    # words run from the pin's name to the closing semicolon
    name = words[0].replace("\\", "")
    use = "SIGNAL"
    ports = []
    pending = []
    position = 1
    while position < len(words):
        if words[position] != "+":
            raise PlanError(f"{source}: pin {name}: '+' expected at {words[position]}")
        keyword = words[position + 1] if position + 1 < len(words) else ""
        position += 2
        if keyword in ("NET", "DIRECTION"):
            position += 1
        elif keyword == "USE":
            use = words[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if pending:
                raise PlanError(f"{source}: pin {name}: a port has shapes but no place")
        elif keyword == "LAYER":
            layer = words[position]
            position += 1
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            first, position = def_point(words, position, source)
            second, position = def_point(words, position, source)
            pending.append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            origin, position = def_point(words, position, source)
            orientation = words[position]
            position += 1
            if orientation not in ORIENTATIONS:
                raise PlanError(f"{source}: pin {name}: unknown orientation {orientation}")
            for layer, first, second in pending:
                corners = [ORIENTATIONS[orientation](*corner) for corner in (first, second)]
                xs = [origin[0] + x for x, _ in corners]
                ys = [origin[1] + y for _, y in corners]
                ports.append((layer, (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)))
            pending = []
        else:
            raise PlanError(f"{source}: pin {name}: unknown statement + {keyword}")
    if pending:
        raise PlanError(f"{source}: pin {name} has shapes but no place")
    return name, use, ports


def def_pins(path, design):
    # Only the header and the pins are read, and nothing past END PINS
    text = path.read_text()
    end = text.find("\nEND PINS")
    if end < 0:
        raise PlanError(f"{path}: no END PINS")
    words = DEF_TOKEN.findall(re.sub(r"#[^\n]*", " ", text[:end + len("\nEND PINS")]))
    units = None
    die = None
    found_design = None
    uses = {}
    shapes = {}
    position = 0
    while position < len(words):
        word = words[position]
        if word == "DESIGN" and found_design is None:
            found_design = words[position + 1]
            position += 3
        elif word == "UNITS" and words[position + 1:position + 3] == ["DISTANCE", "MICRONS"]:
            units = int(words[position + 3])
            position += 5
        elif word == "DIEAREA":
            end = words.index(";", position)
            points = []
            inner = position + 1
            while inner < end:
                point, inner = def_point(words, inner, path)
                points.append(point)
            if len(points) != 2:
                raise PlanError(f"{path}: DIEAREA of {len(points)} points, a rectangle expected")
            die = points
            position = end + 1
        elif word == "PINS" and words[position + 2] == ";":
            count = int(words[position + 1])
            position += 3
            if units is None or die is None:
                raise PlanError(f"{path}: PINS before UNITS or DIEAREA")
            while words[position] == "-":
                end = words.index(";", position)
                name, use, ports = def_pin(words[position + 1:end], path, units)
                if name in uses:
                    raise PlanError(f"{path}: pin {name} twice")
                uses[name] = use
                shapes[name] = [] if use in SUPPLY_USES else ports
                position = end + 1
            if words[position:position + 2] != ["END", "PINS"]:
                raise PlanError(f"{path}: unreadable PINS at {' '.join(words[position:position + 4])}")
            if len(uses) != count:
                raise PlanError(f"{path}: PINS {count} holds {len(uses)} pins")
            break
        else:
            position += 1
    if found_design != design:
        raise PlanError(f"{path}: DESIGN {found_design}, {design} expected")
    if not uses:
        raise PlanError(f"{path}: no PINS")

    # Places are taken from the die's lower left corner
    (x0, y0), (x1, y1) = die
    left, bottom = min(x0, x1) / units, min(y0, y1) / units
    for name in shapes:
        shapes[name] = [(layer, (box[0] - left, box[1] - bottom, box[2] - left, box[3] - bottom))
                        for layer, box in shapes[name]]
    return (0.0, 0.0, abs(x1 - x0) / units, abs(y1 - y0) / units), uses, shapes


# ======================================================================
# Plan
# ======================================================================

def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def touching(box, die):
    edges = []
    if box[0] <= die[0] + EPSILON:
        edges.append("west")
    if box[2] >= die[2] - EPSILON:
        edges.append("east")
    if box[1] <= die[1] + EPSILON:
        edges.append("south")
    if box[3] >= die[3] - EPSILON:
        edges.append("north")
    return edges


# Extent of a box along an edge, and the edge's length
def along(box, die, edge):
    if edge in ("west", "east"):
        return box[1], box[3], die[3]
    return box[0], box[2], die[2]


# Release order of the signal pins on each edge, from the west or south
def release_order(die, shapes):
    order = {edge: [] for edge in STRETCHES}
    for name, pin_shapes in shapes.items():
        if not pin_shapes:
            continue
        box = bounding([box for _, box in pin_shapes])
        edge = planned_edge(name)
        if edge is None or edge not in touching(box, die):
            raise PlanError(f"release pin {name} is not on its planned edge {edge}")
        low, high, _ = along(box, die, edge)
        order[edge].append(((low + high) / 2, name))
    return {edge: [name for _, name in sorted(places)] for edge, places in order.items()}


class Verdicts:
    def __init__(self):
        self.failed = 0

    def item(self, passed, text):
        self.failed += not passed
        print(f"pin-plan {text}  {'pass' if passed else 'FAIL'}")


def check(verdicts, die, signals, order, label):
    planned = {name for names in order.values() for name in names}
    missing = sorted(planned - set(signals))
    unknown = sorted(set(signals) - planned)
    verdicts.item(not missing and not unknown,
                  f"signal pins {len(signals)}, {label} {len(planned)}"
                  + (f", missing {', '.join(missing[:4])}" if missing else "")
                  + (f", not in {label} {', '.join(unknown[:4])}" if unknown else ""))

    boxes = {name: bounding([box for _, box in pin_shapes]) for name, pin_shapes in signals.items() if pin_shapes}
    for name in sorted(set(signals) - set(boxes)):
        verdicts.item(False, f"{name} has no shape")

    for edge, (low_share, high_share) in STRETCHES.items():
        faults = []
        layer = EDGE_LAYERS[edge]
        length = along(die, die, edge)[2]
        low, high = low_share * length, high_share * length

        # Pins of the edge's interfaces
        for name in sorted(name for name in boxes if planned_edge(name) == edge):
            box = boxes[name]
            first, last, _ = along(box, die, edge)
            if box[0] < die[0] - EPSILON or box[1] < die[1] - EPSILON \
                    or box[2] > die[2] + EPSILON or box[3] > die[3] + EPSILON:
                faults.append(f"{name} outside the die")
            sides = touching(box, die)
            if edge not in sides:
                faults.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) on {'/'.join(sides) or 'no'} edge")
            elif first < low - EPSILON or last > high + EPSILON:
                faults.append(f"{name} at {(first + last) / 2:.3f} um off the stretch")
            layers = sorted({shape_layer for shape_layer, _ in signals[name]})
            if layers != [layer]:
                faults.append(f"{name} on {', '.join(layers)}")

        # Every signal pin on the edge, whatever its interface
        placed = sorted((sum(along(boxes[name], die, edge)[:2]) / 2, name)
                        for name in boxes if edge in touching(boxes[name], die))
        for (place, name), (next_place, next_name) in zip(placed, placed[1:]):
            if next_place - place < PITCH - EPSILON:
                faults.append(f"{name} and {next_name} {next_place - place:.3f} um apart")
        gaps = [after[0] - before[0] for before, after in zip(placed, placed[1:])]

        # Order of the edge's own pins against the release's
        found = [name for _, name in placed if planned_edge(name) == edge]
        expected = [name for name in order[edge] if name in set(found)]
        for index, (name, wanted) in enumerate(zip(found, expected)):
            if name != wanted:
                faults.append(f"order differs at pin {index + 1}: {name} where {label} has {wanted}")
                break

        count = len([name for name in boxes if planned_edge(name) == edge])
        groups = ", ".join(prefix for prefix, side in PLAN if side == edge)
        text = (f"{edge:<5} {count:3d} pins ({groups}) on {layer}, stretch {low:.3f} to {high:.3f} um"
                f" ({100 * low_share:.0f} % to {100 * high_share:.0f} %)")
        if placed:
            text += f", pins {placed[0][0]:.3f} to {placed[-1][0]:.3f} um"
        if gaps:
            text += f", least pitch {min(gaps):.3f} um"
        text += f", {label}'s order" if not any(fault.startswith("order") for fault in faults) else ""
        verdicts.item(not faults, text + (f": {'; '.join(faults[:4])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="prfe")
    view = parser.add_mutually_exclusive_group(required=True)
    view.add_argument("--lef", type=pathlib.Path, help="an abstract of the block")
    view.add_argument("--def", dest="def_file", type=pathlib.Path, help="a DEF of the block")
    parser.add_argument("--release", required=True, help="commit of the release that set the plan")
    parser.add_argument("--release-file", default="views/prfe.lef", help="the abstract's path in that commit")
    parser.add_argument("--label", default="release 1.0", help="name of the release in the lines")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        source = f"{args.release}:{args.release_file}"
        release_die, release_uses, release_shapes = lef_pins(release_text(args.release, args.release_file),
                                                             source, args.design)
        order = release_order(release_die, {name: shapes for name, shapes in release_shapes.items()
                                            if release_uses[name] not in SUPPLY_USES})

        path = args.lef or args.def_file
        if not path.is_file():
            raise PlanError(f"missing {path}")
        if args.lef:
            die, uses, shapes = lef_pins(path.read_text(), path, args.design)
        else:
            die, uses, shapes = def_pins(path, args.design)
        signals = {name: pin_shapes for name, pin_shapes in shapes.items() if uses[name] not in SUPPLY_USES}
        print(f"pin-plan {path} against {source} ({args.label}), die {die[2]:.3f} x {die[3]:.3f} um")
        check(verdicts, die, signals, order, args.label)
    except (OSError, ValueError, IndexError, LefError, PlanError) as error:
        print(f"pin-plan FAIL: {error}")
        print("PIN-PLAN FAIL")
        return 1

    print(f"PIN-PLAN {'FAIL' if verdicts.failed else 'PASS'}")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())

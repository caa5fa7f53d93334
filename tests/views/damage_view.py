#!/usr/bin/env python3
# ----------------------------------------------------------------------
# damage_view.py    Copy of a view with one pin or arc changed
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def fail(text):
    print(f"damage_view FAIL: {text}")
    sys.exit(1)


# ======================================================================
# LEF: one pin mirrored to the opposite edge
# ======================================================================

def move_pin(lines, pin):
    size = None
    for line in lines:
        if match := re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line):
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        fail("no SIZE in the LEF")

    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if re.match(rf"\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            break
        elif inside and (match := re.match(r"(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)", line)):
            left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
            # Pins on the west or east edge are mirrored in x, the others in y
            if left <= 0.0 or right >= size[0]:
                left, right = size[0] - right, size[0] - left
            else:
                bottom, top = size[1] - top, size[1] - bottom
            lines[index] = f"{match.group(1)}{left:g} {bottom:g} {right:g} {top:g}{match.group(6)}"
            moved += 1
    if not moved:
        fail(f"no shape of pin {pin}")
    return f"{moved} shapes of {pin} mirrored"


# ======================================================================
# LEF: one pin moved along its own edge
# ======================================================================

RECT = re.compile(r"(\s*RECT\s+)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)(.*)")
PITCH = 0.48


def read_rects(lines):
    size = None
    rects = {}
    pin = None
    for index, line in enumerate(lines):
        if match := re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line):
            size = (float(match.group(1)), float(match.group(2)))
        elif match := re.match(r"\s*PIN\s+(\S+)\s*$", line):
            pin = match.group(1)
        elif pin and re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
        elif pin and (match := RECT.match(line)):
            rects.setdefault(pin, []).append((index, [float(value) for value in match.group(2, 3, 4, 5)]))
    if size is None:
        fail("no SIZE in the LEF")
    return size, rects


# Edge of a pin's first shape, and the shape's centre along that edge
def edge_place(box, size):
    left, bottom, right, top = box
    if left <= 0.0:
        return "west", (bottom + top) / 2
    if right >= size[0]:
        return "east", (bottom + top) / 2
    if bottom <= 0.0:
        return "south", (left + right) / 2
    if top >= size[1]:
        return "north", (left + right) / 2
    return None, None


def slide_pin(lines, pin, along, after):
    size, rects = read_rects(lines)
    if pin not in rects:
        fail(f"no shape of pin {pin}")
    edge, place = edge_place(rects[pin][0][1], size)
    if edge is None:
        fail(f"pin {pin} is on no edge")

    # After another pin: the first place past it, in steps of the pin
    # pitch, that is a pitch clear of every other pin on the edge
    if after is not None:
        if after not in rects:
            fail(f"no shape of pin {after}")
        after_edge, target = edge_place(rects[after][0][1], size)
        if after_edge != edge:
            fail(f"{after} is on the {after_edge} edge, {pin} on the {edge} edge")
        others = [edge_place(shapes[0][1], size) for name, shapes in rects.items() if name != pin]
        others = [other for side, other in others if side == edge]
        target += PITCH
        while any(abs(other - target) < PITCH - 1e-6 for other in others):
            target += PITCH
        along = target - place

    for index, box in rects[pin]:
        if edge in ("west", "east"):
            box[1] += along
            box[3] += along
        else:
            box[0] += along
            box[2] += along
        match = RECT.match(lines[index])
        lines[index] = f"{match.group(1)}{' '.join(f'{value:.4f}'.rstrip('0').rstrip('.') for value in box)}{match.group(6)}"
    return f"{pin} moved along the {edge} edge from {place:.3f} to {place + along:.3f} um"


# ======================================================================
# Liberty: one constraint arc of one pin shifted
# ======================================================================

def shift_arc(lines, pin, arc, shift):
    inside_pin = False
    inside_arc = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line):
            inside_pin = True
        elif inside_pin and re.match(r'\s*pin\(', line):
            break
        elif inside_pin and re.match(r"\s*timing\(\)", line):
            inside_arc = False
        elif inside_pin and re.match(rf"\s*timing_type\s*:\s*{arc}\s*;", line):
            inside_arc = True
        elif inside_arc and '"' in line and re.search(r"[0-9]", line):
            head, body, tail = line.split('"', 2)
            values = [f"{float(value) + shift:g}" for value in body.split(",")]
            lines[index] = f'{head}"{",".join(values)}"{tail}'
            changed += 1
    if not changed:
        fail(f"no {arc} table of pin {pin}")
    return f"{changed} rows of {pin} {arc} shifted by {shift:g} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef", "liberty"))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    parser.add_argument("--pin", required=True)
    slide = parser.add_mutually_exclusive_group()
    slide.add_argument("--along", type=float, help="move the LEF pin this far along its edge, in um")
    slide.add_argument("--after", help="move the LEF pin to the first free place after this pin")
    parser.add_argument("--arc", default="setup_rising")
    parser.add_argument("--shift-ps", type=float, default=50.0)
    args = parser.parse_args()

    if not args.source.is_file():
        fail(f"missing {args.source}")
    lines = args.source.read_text().split("\n")
    if args.kind == "lef" and (args.along is not None or args.after is not None):
        text = slide_pin(lines, args.pin, args.along, args.after)
    elif args.kind == "lef":
        text = move_pin(lines, args.pin)
    else:
        text = shift_arc(lines, args.pin, args.arc, args.shift_ps)
    args.target.write_text("\n".join(lines))
    print(f"damage_view: {text} in {args.target}")


if __name__ == "__main__":
    main()

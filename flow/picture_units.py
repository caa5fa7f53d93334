# ----------------------------------------------------------------------
# picture_units.py    Placement picture with one colour per unit
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--units", required=True, help="top-level instance names, in legend order")
parser.add_argument("--sram", default="^fakeram")
parser.add_argument("--spares", default="", help="name pattern of spare cells, drawn apart")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ======================================================================
# Colours
# ======================================================================

# Units in data flow order, then the SRAMs, then cells of no unit (tie
# cells, port buffers and the repair buffers that placement adds)
PALETTE = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
    0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
]
SRAM_COLOUR  = 0x303030
SPARE_COLOUR = 0x000000
OTHER_COLOUR = 0xb0b0b0
FRAME_COLOUR = 0x000000

units = args.units.split()
if len(units) > len(PALETTE):
    sys.exit(f"picture_units: {len(units)} units but {len(PALETTE)} colours")
classes = [(unit, PALETTE[index]) for index, unit in enumerate(units)]
classes += [("SRAM", SRAM_COLOUR), ("other", OTHER_COLOUR)]
if args.spares:
    classes.append(("spare cells", SPARE_COLOUR))

# ======================================================================
# Cell sizes
# ======================================================================

sizes = {}
for path in args.lef:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("picture_units: no cell size found in the LEF files")

# ======================================================================
# Placement
# ======================================================================

with open(args.def_file) as stream:
    text = stream.read()

units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units_match and die_match and section):
    sys.exit(f"picture_units: no units, die area or components in {args.def_file}")
dbu_per_micron = int(units_match.group(1))
die = [int(value) for value in die_match.groups()]

component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
sram = re.compile(args.sram)
spare = re.compile(args.spares) if args.spares else None
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
unit_index = {unit: index for index, unit in enumerate(units)}

boxes = [[] for _ in classes]
counts = [0] * len(classes)
entries = [entry for entry in section.group(2).split(";") if entry.strip()]
if len(entries) != int(section.group(1)):
    sys.exit(f"picture_units: {len(entries)} components read, DEF declares {section.group(1)}")
for entry in entries:
    found = component.search(entry)
    if found is None:
        sys.exit(f"picture_units: component not placed or not read: {entry.strip()[:80]}")
    name, master, x, y, orientation = found.groups()
    if physical.match(master):
        continue
    if master not in sizes:
        sys.exit(f"picture_units: no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width

    # Flat names keep the unit instance as their first part (u_rrc.sum_q)
    if sram.search(master):
        kind = len(units)
    elif spare and spare.search(name):
        kind = len(units) + 2
    else:
        kind = unit_index.get(name.lstrip("\\").split(".")[0], len(units) + 1)
    x = int(x)
    y = int(y)
    boxes[kind].append(db.Box(x, y, x + round(width * dbu_per_micron), y + round(height * dbu_per_micron)))
    counts[kind] += 1

for unit, count in zip(units, counts):
    if count == 0:
        sys.exit(f"picture_units: no cell of unit {unit} in {args.def_file}")

# ======================================================================
# Layout and legend
# ======================================================================

layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
frame_layer = layout.layer(db.LayerInfo(1, 0, "die"))
top.shapes(frame_layer).insert(db.Box(*die))

die_width = die[2] - die[0]
die_height = die[3] - die[1]
key = die_height // 24
legend_x = die[2] + key
for index, (label, colour) in enumerate(classes):
    layer = layout.layer(db.LayerInfo(10 + index, 0, label))
    region = db.Region()
    region.insert(boxes[index])
    top.shapes(layer).insert(region.merged())

    # One key square and its label a row, from the top of the die down
    y = die[3] - (index + 1) * round(key * 1.6)
    top.shapes(layer).insert(db.Box(legend_x, y, legend_x + key, y + key))
    top.shapes(frame_layer).insert(db.Text(f"{label} ({counts[index]})", legend_x + round(key * 1.4), y + key // 2))

path = os.path.splitext(args.out)[0] + ".oas"
layout.write(path)

# ======================================================================
# Rendering
# ======================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "12")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
view.load_layout(path, False)
view.clear_layers()

for index, (label, colour) in enumerate(classes):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{10 + index}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1/0"
properties.fill_color = FRAME_COLOUR
properties.frame_color = FRAME_COLOUR
properties.dither_pattern = 1
properties.width = 1
view.insert_layer(view.end_layers(), properties)

view.max_hier()
margin = key
legend_width = round(die_width * 0.42)
view.zoom_box(db.DBox(
    (die[0] - margin) / dbu_per_micron, (die[1] - margin) / dbu_per_micron,
    (die[2] + legend_width) / dbu_per_micron, (die[3] + margin) / dbu_per_micron))
height = round(args.width * (die_height + 2 * margin) / (die_width + legend_width + margin))
view.save_image(args.out, args.width, height)
os.remove(path)

print(f"picture_units: {args.out}, {args.width} x {height} pixels")
for (label, colour), count in zip(classes, counts):
    print(f"  {label:<10} #{colour:06x}  {count:6d} cells")

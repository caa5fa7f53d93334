# ----------------------------------------------------------------------
# gds.py    GDS of the routed block from its DEF
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--cells", action="append", default=[], required=True)
parser.add_argument("--black-box", default="^fakeram")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ======================================================================
# DEF
# ======================================================================

technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

# The kit's LEF paths in the technology file count from the DEF's folder,
# so the list is replaced by absolute paths to keep every via.
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ======================================================================
# Cell layouts
# ======================================================================

# A cell that a LEF defines holds only its LEF view here. It is emptied
# and then filled from the kit's GDS, which the reader merges by name.
# The via cells that the DEF defines stay as they are.
macro_names = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro_names.add(words[1])

placed = {}
for cell in layout.each_cell():
    if cell.name in macro_names:
        placed[cell.name] = cell
        cell.clear()

for path in args.cells:
    layout.read(path)

black_box = re.compile(args.black_box)
missing = []
for name, cell in placed.items():
    if cell.is_empty() and not black_box.search(name):
        missing.append(name)
if missing:
    for name in sorted(missing)[:20]:
        print(f"gds: no layout for {name}")
    sys.exit(f"gds: {len(missing)} cells have no layout")

# Cells of the kit's files that the block does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ======================================================================
# Pins
# ======================================================================

# The DEF reader puts the block pins on the pin datatype alone. Each pin
# shape is copied to the drawn metal as well, so that the wires ending on
# it are joined in the metal that the checks trace.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    region = db.Region(shapes)
    top.shapes(metal).insert(region)
    copied += region.count()
print(f"gds: {copied} pin shapes copied to drawn metal")

# ======================================================================
# Write
# ======================================================================

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(args.out, writer)

print(f"gds: {args.out} with {len(placed)} cell masters, {len(missing)} missing")

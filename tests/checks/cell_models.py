#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_models.py    Run-time copies of the kit's simulation models
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "empty.v")
RAMS = ("fakeram7_256x34", "fakeram7_256x32", "fakeram_256x64")

OR_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)


def fail(text):
    print(f"cell_models: {text}", file=sys.stderr)
    sys.exit(1)


# ======================================================================
# Standard cells
# ======================================================================

# The kit models only the RVT flavour. The LVT and SLVT cells have the
# same function, so each RVT module is written again under their names.
def write_cells(kit, out):
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        path = kit / "stdcell" / name
        if not path.is_file():
            fail(f"missing {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            if match.group(1) in modules:
                fail(f"{match.group(1)} is modelled twice")
            modules[match.group(1)] = match.group(0)
    if not modules:
        fail("no cell modules found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += [body + "\n" for body in primitives.values()]
    for flavour in FLAVOURS:
        for cell, body in modules.items():
            renamed = body.replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1)
            lines += ["`celldefine", renamed, "`endcelldefine", ""]
    (out / "cells.v").write_text("\n".join(lines))
    return len(modules)


# ======================================================================
# SRAMs
# ======================================================================

# The kit's models OR each write into the old word. The copies write
# plainly, as the macros do.
def write_rams(kit, out):
    for ram in RAMS:
        path = kit / f"{ram}.v"
        if not path.is_file():
            fail(f"missing {path}")
        text = path.read_text()
        if text.count(OR_WRITE) != 1:
            fail(f"{path} does not hold the write line exactly once")
        (out / f"{ram}.v").write_text(text.replace(OR_WRITE, PLAIN_WRITE))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    count = write_cells(args.kit, args.out)
    write_rams(args.kit, args.out)
    print(f"cell_models: {count} cells in {len(FLAVOURS)} flavours, {len(RAMS)} SRAMs in {args.out}")


if __name__ == "__main__":
    main()

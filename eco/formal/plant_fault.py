#!/usr/bin/env python3
# ----------------------------------------------------------------------
# plant_fault.py    Counter clear decode fault in a release 1.2 copy
# ----------------------------------------------------------------------

import argparse
import pathlib
import sys

# ======================================================================
# Fault
# ======================================================================

# FLAGGED and REFUSED decoded without byte address bit 2, so a write to
# 0x058 also clears REFUSED and a write to 0x05C also clears FLAGGED. The
# two selects follow the counter select loop, so they override it.
SELECT_LOOP = (
    "      for (int k = 0; k < COUNTERS; k++) begin\n"
    "        count_select_q[k] <= write_q && (addr_q == WORD_CNT_LO + 10'(k));\n"
    "      end\n"
)

FAULTY_SELECTS = (
    "      count_select_q[COUNTERS-2] <= write_q && (addr_q[9:1] == 9'h00B);\n"
    "      count_select_q[COUNTERS-1] <= write_q && (addr_q[9:1] == 9'h00B);\n"
)

# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", type=pathlib.Path,
                        help="copy of release 1.2's prfe_regs_sample.sv, edited in place")
    args = parser.parse_args()

    text = args.file.read_text()
    if FAULTY_SELECTS in text:
        sys.exit(f"plant_fault: {args.file} already holds the fault")

    found = text.count(SELECT_LOOP)
    if found != 1:
        sys.exit(f"plant_fault: counter select loop found {found} times in {args.file}")

    args.file.write_text(text.replace(SELECT_LOOP, SELECT_LOOP + FAULTY_SELECTS))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py    Edited RTL copies for the formal proofs
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# ======================================================================
# Edits
# ======================================================================

# Each edit replaces one text that must occur exactly once in its file.
# The shadow edits add the mutant's register beside the original one, so
# that one model holds both and a property can compare them.

DEROT_SHADOW = (
    "prfe_derot.sv",
    "      info_frame    <= block_frame[entry];\n"
    "    end\n"
    "  end\n",
    "      info_frame    <= block_frame[entry];\n"
    "    end\n"
    "  end\n"
    "\n"
    "  // Mutant register, loaded in every cycle without a release\n"
    "  logic first_ram_mutant;\n"
    "\n"
    "  always_ff @(posedge clk) begin\n"
    "    if (!release_symbol)\n"
    "      first_ram_mutant <= block_ram[entry];\n"
    "  end\n",
)

EDITS = {
    # Mutant 92 beside the original first_ram
    "derot_first_ram": [DEROT_SHADOW],

    # Planted fault: a backward pass may start with both smoothed RAMs
    # busy, so it can take the RAM of a block that derot still reads
    "derot_first_ram_bad": [
        DEROT_SHADOW,
        (
            "prfe_phase.sv",
            "& block_ended[backward_seq[1:0]] & !(&smooth_busy);",
            "& block_ended[backward_seq[1:0]];",
        ),
    ],

    # Planted fault: every take ends a pair
    "ddc_spacing_bad": [
        (
            "prfe_ddc.sv",
            "done_5 <= take_4 & second_4;",
            "done_5 <= take_4;",
        ),
    ],

    # Planted fault: the output valid is stretched over two cycles
    "rrc_spacing_bad": [
        (
            "prfe_rrc.sv",
            "out_valid <= stage[3];",
            "out_valid <= stage[3] | stage[2];",
        ),
    ],

    # Planted fault: the NCO accumulator advances in every clock cycle,
    # not only on a take, in the changed copy of the front miter
    "front_miter_bad": [
        (
            "prfe_ddc.sv",
            "    end else if (take) begin\n"
            "      phase_acc <= phase_acc + cfg_nco_freq[30:0];",
            "    end else begin\n"
            "      phase_acc <= phase_acc + cfg_nco_freq[30:0];",
        ),
    ],

    # Planted fault: the second interpolant of a sample keeps the symbol flag
    "timing_spacing_bad": [
        (
            "prfe_timing.sv",
            "symbol_0       <= !symbol_0;",
            "symbol_0       <= symbol_0;",
        ),
    ],
}

# ======================================================================
# Read check
# ======================================================================

# The shadow argument holds only while first_ram has exactly two reads,
# both under stage[3]
FIRST_RAM_READS = [
    "      phase0     <= smooth_rd_data[first_ram][15:0];",
    "      magnitude0 <= smooth_rd_data[first_ram][31:16];",
]


def check_first_ram(text):
    lines = text.splitlines()
    uses = [k for k, line in enumerate(lines) if re.search(r"\bfirst_ram\b", line)]
    reads = []
    for k in uses:
        line = lines[k]
        if re.match(r"\s*logic\s+first_ram;", line):
            continue
        if re.match(r"\s*first_ram\s+<= block_ram\[entry\];", line):
            continue
        reads.append(k)
    if [lines[k] for k in reads] != FIRST_RAM_READS:
        sys.exit("mutate: first_ram is read outside the two stage[3] loads")
    for k in reads:
        guard = [line for line in lines[:k] if line.strip().startswith("if (")][-1]
        if guard.strip() != "if (stage[3]) begin":
            sys.exit("mutate: a first_ram read is not under stage[3]")

# ======================================================================
# Main
# ======================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    edited = {}
    for name, old, new in EDITS[args.edit]:
        text = edited.get(name)
        if text is None:
            text = (ROOT / "rtl" / name).read_text()
            if name == "prfe_derot.sv":
                check_first_ram(text)
        found = text.count(old)
        if found != 1:
            sys.exit(f"mutate: {name}: expected one match, found {found}: {old.strip()}")
        edited[name] = text.replace(old, new)

    for name, text in edited.items():
        (out / name).write_text(text)
        print(f"mutate: {args.edit}: wrote {out / name}")


if __name__ == "__main__":
    main()

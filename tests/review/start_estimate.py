#!/usr/bin/env python3
# ----------------------------------------------------------------------
# start_estimate.py    Accuracy of the segment start timing estimate
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "sync"))

import burst
import timing
from ddc import ddc
from rrc import rrc

# ======================================================================
# Case
# ======================================================================

# The loop pulls a start error of a tenth of a symbol in within a few
# symbols, while the gate already separates references from quantum
# symbols at 10 dB with it.
ERROR_MAX = 0.1
TAPS      = (13, 17, 21, 25)
PPMS      = (-200, 0, 200)
LEADS     = (0, 16, 64)
OFFSETS   = [0.0625 * k for k in range(32)]


def error_of(taps, ppm, lead, offset, seed, timing_word):
    """Estimate less the true reference instant, in symbols"""
    rng = random.Random(seed)
    turns = [rng.randrange(4) for _ in range(32)]
    symbols = burst.frame_symbols(rng, turns, 512, 80)
    adc = burst.adc_burst(symbols, offset, ppm, seed, lead_cycles=2 * lead, gap_cycles=10)
    cfg = {"CTRL": 1, "NCO_FREQ": burst.NCO_QUARTER, "COEF": burst.coefficients(taps),
           "TIMING": timing_word}
    loop = timing.TimingLoop(cfg)
    for beat in rrc(cfg, ddc(cfg, adc)):
        if "i" in beat:
            loop.take(beat["i"], beat["q"], (beat["rok"], beat.get("fill", 0), beat["cycle"]))
    if not loop.starts:
        return None
    start = loop.starts[0]

    # Filter output m is centred on ADC sample 4 m + 0.5 - 2 RRC_TAPS, and
    # reference 0 on ADC sample 4 lead + 8 offset
    truth = (4.0 * lead + 8.0 * offset - 0.5 + 2 * taps) / 4.0
    found = start["trigger"] + start["tau"] / 4096.0
    return ((found - truth + 2.0) % 4.0 - 2.0) / 2.0

# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", type=lambda text: int(text, 0), default=burst.TIMING_RESET,
                        help="TIMING register (the reset value by default)")
    args = parser.parse_args()

    failed = 0
    for taps in TAPS:
        errors = []
        missing = 0
        for ppm in PPMS:
            for lead in LEADS:
                for index, offset in enumerate(OFFSETS):
                    seed = 1000 * taps + 100 * lead + 7 * index + ppm
                    error = error_of(taps, ppm, lead, offset, seed, args.timing)
                    if error is None:
                        missing += 1
                    else:
                        errors.append(error)
        worst = max(abs(e) for e in errors) if errors else float("inf")
        rms = math.sqrt(sum(e * e for e in errors) / len(errors)) if errors else float("inf")
        verdict = "PASS" if worst <= ERROR_MAX and not missing else "FAIL"
        failed += verdict == "FAIL"
        print(f"CASE {verdict} start_estimate_{taps}: {len(errors)} bursts, leads "
              f"{', '.join(str(lead) for lead in LEADS)} samples, worst {worst:.4f}, "
              f"RMS {rms:.4f} symbol (limit {ERROR_MAX}), {missing} without an estimate")
    print(f"CASES {len(TAPS)} run, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

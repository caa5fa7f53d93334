#!/usr/bin/env python3
# ----------------------------------------------------------------------
# start_estimate.py    Accuracy of the segment start timing estimate
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import re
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
PPMS      = (-200, 0, 200)
OFFSETS   = [0.025 + 0.05 * k for k in range(20)]


def rrc_taps():
    text = open(os.path.join(ROOT, "rtl", "prfe.sv")).read()
    found = re.search(r"RRC_TAPS\s*=\s*(\d+)", text)
    if not found:
        raise SystemExit("start_estimate: RRC_TAPS not found in rtl/prfe.sv")
    return int(found.group(1))


def estimate(samples, first):
    cosine = sine = 0
    for j in range(first, first + timing.ESTIMATE_SAMPLES):
        value = timing.power(samples[j]["i"], samples[j]["q"])
        if j % 4 == 0:
            cosine += value
        elif j % 4 == 2:
            cosine -= value
        elif j % 4 == 3:
            sine += value
        else:
            sine -= value
    return timing.start_phase(cosine, sine) / 4096.0


def error_of(taps, ppm, offset, seed, first):
    """Estimate less the true reference instant, in symbols"""
    rng = random.Random(seed)
    turns = [rng.randrange(4) for _ in range(32)]
    symbols = burst.frame_symbols(rng, turns, 512, 100)
    adc = burst.adc_burst(symbols, offset, ppm, seed, gap_cycles=10)
    cfg = {"CTRL": 1, "NCO_FREQ": burst.NCO_QUARTER, "COEF": burst.coefficients(taps),
           "TIMING": burst.TIMING_RESET}
    samples = [beat for beat in rrc(cfg, ddc(cfg, adc)) if "i" in beat]

    # Filter output m is centred on ADC sample 4 m + 0.5 - 2 RRC_TAPS, and
    # reference 0 on ADC sample 8 offset
    truth = ((8.0 * offset - 0.5 + 2 * taps) / 4.0) % 4.0
    samples_off = (estimate(samples, first) - truth + 2.0) % 4.0 - 2.0
    return samples_off / 2.0

# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", type=int, default=timing.ESTIMATE_FIRST,
                        help="first sample of the estimate (the design's by default)")
    args = parser.parse_args()

    taps = rrc_taps()
    errors = []
    for ppm in PPMS:
        for index, offset in enumerate(OFFSETS):
            errors.append(error_of(taps, ppm, offset, 7 * index + ppm, args.first))
    worst = max(abs(e) for e in errors)
    rms = math.sqrt(sum(e * e for e in errors) / len(errors))
    mean = sum(errors) / len(errors)
    verdict = "PASS" if worst <= ERROR_MAX else "FAIL"
    print(f"CASE {verdict} start_estimate: {taps} taps, samples {args.first} to "
          f"{args.first + timing.ESTIMATE_SAMPLES - 1}, {len(errors)} bursts, worst "
          f"{worst:.4f}, RMS {rms:.4f}, mean {mean:+.4f} symbol (limit {ERROR_MAX})")
    print(f"CASES 1 run, {0 if verdict == 'PASS' else 1} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

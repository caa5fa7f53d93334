#!/usr/bin/env python3
# ----------------------------------------------------------------------
# burst_phase.py    Bursts without lead-in after odd half-symbol gaps
# ----------------------------------------------------------------------

import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate
from generate import (CYCLES_PER_SLOT, FLUSH_CYCLES, PREAMBLE_REFS, RESTART_CYCLES,
                      Burst, Channel, Timeline, base_config, expected,
                      frames_of, odd_half_symbols, tail)

# ======================================================================
# Case
# ======================================================================

PPM    = 200.0
FRAMES = 2

# References carry 900 and quantum symbols 60 in amplitude. After the
# matched filter's own crosstalk the gated power ratio is about 14 dB over a
# frame and 17 dB over its preamble. A burst sampled half a symbol off mixes
# the two and falls far below 10 dB.
POWER_RATIO_MIN = 10.0

# Each gap is an odd number of half symbols and longer than the restart
# time, so the restart tag allows the first preamble of every burst.
GAPS = [odd_half_symbols(FLUSH_CYCLES + RESTART_CYCLES + extra) for extra in (400, 520, 777)]


def timeline_of(channel):
    timeline = Timeline(channel, free_running=True)
    timeline.burst(Burst(frames_of(1, 1)))
    for gap in GAPS:
        timeline.gap(gap)
        timeline.burst(Burst(frames_of(FRAMES, 1)))
    return timeline

# ======================================================================
# Frames of the gate
# ======================================================================

def frames_of_events(events):
    """References and quantum symbols of each gated frame, with its acquisition"""
    frames = []
    current = None
    for event in events:
        if event["kind"] == "ref":
            if event["first"]:
                current = {"frame": event["frame"], "acq": event["acq"], "cycle": event["cycle"],
                           "refs": [], "quantum": []}
                frames.append(current)
            current["refs"].append(event)
        elif event["kind"] == "q" and current is not None:
            current["quantum"].append(event)
        elif event["kind"] == "frame_end":
            current = None
    return frames


def power(symbols):
    return sum(s["i"] * s["i"] + s["q"] * s["q"] for s in symbols) / max(1, len(symbols))


def ratio(refs, quantum):
    return power(refs) / max(1.0, power(quantum))


def decibels(value):
    return 10.0 * math.log10(max(value, 1e-9))

# ======================================================================
# Main
# ======================================================================

def main():
    channel = Channel(seed=31, ppm=PPM, delay=0.3)
    cfg = base_config(frame_blocks=1, miss_limit=1)
    cfg["NCO_FREQ"] = generate.NCO_FREQ_OFFSET
    timeline = timeline_of(channel)
    _, valid, _ = timeline.symbols()
    bursts = [(first, last) for first, last, state in valid if state]
    adc = timeline.adc(cfg["NCO_FREQ"]) + tail()
    _, _, trace = expected(cfg, adc)
    frames = frames_of_events(trace["sync"])

    failures = 0
    print(f"+{PPM:.0f} ppm, gaps {', '.join(str(gap) for gap in GAPS)} cycles, "
          f"{len(bursts) - 1} bursts without lead-in of {FRAMES} frames")
    print(f"{'burst':>5}  {'frame':>5}  {'cycle':>6}  {'acq':>3}  {'preamble dB':>11}  {'frame dB':>8}")

    # Power of references against quantum symbols, over the preamble and the frame
    for frame in frames:
        burst = next(k for k, (first, last) in enumerate(bursts) if first <= frame["cycle"] < last + 64)
        ratios = [ratio(frame["refs"][:PREAMBLE_REFS], frame["quantum"][:PREAMBLE_REFS]),
                  ratio(frame["refs"], frame["quantum"])]
        print(f"{burst:5d}  {frame['frame']:5d}  {frame['cycle']:6d}  {frame['acq']:3d}  "
              f"{decibels(ratios[0]):11.1f}  {decibels(ratios[1]):8.1f}")
        for stretch, value in zip(("preamble", "frame"), ratios):
            if value < POWER_RATIO_MIN:
                print(f"  FAIL frame {frame['frame']}: references {decibels(value):.1f} dB over "
                      f"the quantum symbols in the {stretch}")
                failures += 1

    # First preamble of each burst without lead-in
    for k, (first, last) in enumerate(bursts[1:], start=1):
        acquired = [frame for frame in frames if frame["acq"] and first <= frame["cycle"] < last]
        opened = [frame for frame in frames if first <= frame["cycle"] < last]
        on_first = [frame for frame in acquired
                    if frame["cycle"] < first + 2 * CYCLES_PER_SLOT * PREAMBLE_REFS]
        print(f"burst {k} at cycle {first}: {len(acquired)} acquisitions, {len(opened)} of {FRAMES} "
              f"frames opened, first preamble {'acquired' if on_first else 'missed'}")
        if not on_first:
            print(f"  FAIL burst {k}: first preamble not acquired")
            failures += 1
        if len(opened) != FRAMES:
            print(f"  FAIL burst {k}: {len(opened)} frames opened, {FRAMES} sent")
            failures += 1

    if not frames:
        print("FAIL no frame acquired")
        failures += 1
    print(f"CASE {'FAIL' if failures else 'PASS'} burst_phase: {failures} failures")
    print(f"CASES 1 run, {int(failures != 0)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

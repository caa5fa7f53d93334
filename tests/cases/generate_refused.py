#!/usr/bin/env python3
# ----------------------------------------------------------------------
# generate_refused.py    Stimulus and expected output of the refused case
# ----------------------------------------------------------------------

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

# The generator runs in the patched copy, beside generate.py, which puts
# the model of release 1.2 on the path
import generate as cases  # noqa: E402
from ddc import ddc  # noqa: E402
from rrc import rrc  # noqa: E402
from timing import timing  # noqa: E402
from sync import sync  # noqa: E402
from backend import backend  # noqa: E402
import top  # noqa: E402

NAME = "refused"

CUT_HOLD = cases.CUT_RESTART_SLOTS
PREAMBLE = cases.PREAMBLE

# Counter registers in address order, as the bench reads them
COUNTERS = ("FRAMES", "MISSED", "LOCKLOSS", "PREMISS", "GAPS", "SYMBOLS", "FLAGGED", "REFUSED")

# Words of info.hex
INFO_ADC_WORDS    = 0
INFO_BEATS        = 1
INFO_CONFIG_WORDS = 2
INFO_RRC_TAPS     = 24
INFO_DRAIN_CYCLES = 25
INFO_WATCHDOG     = 27
INFO_EARLY        = 29
INFO_BEAT_SPACING = 30
INFO_POINTS       = 32
INFO_MISSES       = 33

# Actions at a point of the run
POINT_CHECK     = 0
POINT_DESCEND   = 1
POINT_ASCEND    = 2
POINT_RESET     = 3

NO_CHECK = cases.NO_CHECK

# ======================================================================
# Bursts
# ======================================================================

# Every burst starts on a preamble that is acquired, and a blanking
# inside it cuts that frame, which loads the cut hold. A plain blanking
# of 272 cycles is the shortest that cuts, and it also clears rok. A
# blanking of every second cycle for 272 cycles cuts as well but keeps
# rok, and its slots still carry the signal, so a preamble in them is
# decided in the first gate step after the cut. Burst and blanking
# positions are in cycles from the burst start, preambles in references
# (two slots each).
ALTERNATE = (781, 1053)
PLAIN     = (776, 1048)

# The same one slot earlier, so that the hold runs out one step before the
# preamble at reference LATE is decided
ALTERNATE_EARLY = (777, 1049)

# Detections after the first acquisition, each as (event, hold, hold of
# the step before). The hold is the cut hold as the gate sees it in the
# step of the detection, and None takes any value.
FIRST_STEP = ("refused", CUT_HOLD, 0)
LAST_STEP  = ("refused", 1, 2)
INSIDE     = ("refused", None, None)
TAKEN      = ("acquired", 0, 1)
ROK_CLEAR  = ("missed", 0, None)

# A blanking longer than the flush ends the segment, which clears the cut
# hold, and clears rok. rok is then still clear when a preamble 190
# references after the first blanking's start is decided, since the hold
# outlasts RESTART_CYCLES at the nominal slot rate and no detection right
# after the hold can find rok clear.
RESTART_FIRST = (776, 776 + cases.FLUSH_CYCLES + 100)
RESTART_LATER = (1800, 1800 + cases.FLUSH_CYCLES + 100)


class Unit:
    def __init__(self, name, blanking, preambles, references, detections, trial=False,
                 point=POINT_CHECK, restart=None):
        self.name       = name
        self.blanking   = blanking
        self.restart    = restart
        self.preambles  = preambles
        self.references = references
        self.detections = detections
        self.trial      = trial
        self.point      = point

    def burst(self, seed):
        frames = []
        starts = list(self.preambles) + [self.references]
        for first, after in zip(starts, starts[1:]):
            frames.append((after - first, PREAMBLE))
        kind, (start, end) = self.blanking
        if kind == "alternate":
            blanks = [(cycle, cycle + 1) for cycle in range(start, end, 2)]
        else:
            blanks = [(start, end)]
        if self.restart:
            blanks.append(self.restart)
        return cases.Burst(frames, blanks=blanks, quantum_seed=seed)


# Reference whose preamble is decided at the cut hold's end
LATE = 301

UNITS = [
    # First and last nonzero steps of the hold, with rok set throughout
    Unit("edges", ("alternate", ALTERNATE), (0, 98, LATE), LATE + 40, [FIRST_STEP, LAST_STEP]),

    # First step after the hold, acquired with rok set
    Unit("release", ("alternate", ALTERNATE_EARLY), (0, 148, LATE), LATE + 80, [INSIDE, TAKEN]),

    # A detection in the segment after a blanking that ends it, missed
    # because rok is still clear, with the hold at zero
    Unit("rok", ("plain", RESTART_FIRST), (0, 190), 260, [ROK_CLEAR]),

    # Refused detections for the clears in the event's cycle
    Unit("trial_a", ("plain", PLAIN), (0, 128, 162, 196, 230), 270, [INSIDE] * 4, trial=True),
    Unit("trial_b", ("plain", PLAIN), (0, 128, 163, 198, 233), 273, [INSIDE] * 4, trial=True,
         point=POINT_DESCEND),

    # REFUSED and MISSED at different counts before the second pass
    Unit("counts", ("plain", PLAIN), (0, 128, 162, 330), 400, [INSIDE, INSIDE, ROK_CLEAR],
         point=POINT_ASCEND, restart=RESTART_LATER),

    # Counting when the sample-domain reset comes
    Unit("reset", ("plain", PLAIN), (0, 128), 260, [INSIDE], point=POINT_RESET),
]

# Gap after a burst: the end of segment, rok back, and the bench's reads
GAP_CYCLES  = cases.FLUSH_CYCLES + cases.RESTART_CYCLES + 300

# Gap before a pass over every counter, which waits for the last beat
PASS_CYCLES = 14000

# Cycles from a burst's end to its point, after the end of segment
POINT_DELAY = 900

# Cycles from the refused detection of the last burst to the reset
RESET_DELAY = 400

# ======================================================================
# Model
# ======================================================================


def model(cfg, adc):
    symbols = timing(cfg, rrc(cfg, ddc(cfg, adc)))
    steps = []
    events = sync(cfg, symbols, steps)
    beats = backend(cfg, events)
    return symbols, steps, events, beats


def counts_at(cfg, adc, cycle):
    """Counter values after the ADC words before cycle, followed by a quiet stretch"""
    _, _, events, beats = model(cfg, adc[:cycle] + cases.tail())
    return top.counters(events, beats), len(beats)


def check_units(units, spans, steps, events):
    """The detections of each burst against its plan, and the misses of the case"""
    misses = []
    for unit, (start, end) in zip(units, spans):
        found = []
        for event in events:
            if event.get("kind") != "event" or "step" not in event:
                continue
            issue = steps[event["step"]]["issue"]
            if not start <= issue < end:
                continue
            kind = "refused" if event.get("refused") else event["name"]
            hold = steps[event["step"]]["hold"]
            before = steps[event["step"] - 1]["hold"]
            found.append((kind, hold, before))
            if event["name"] == "missed":
                misses.append((int(event["refused"]), hold, issue, int(unit.trial)))
        plan = [("acquired", 0, None)] + unit.detections
        if len(found) != len(plan) or any(
                kind != want[0] or (want[1] is not None and hold != want[1])
                or (want[2] is not None and before != want[2])
                for (kind, hold, before), want in zip(found, plan)):
            sys.exit(f"generate_refused.py: burst {unit.name} gives {found}, planned {plan}")
        print(f"{unit.name:8s} " + ", ".join(f"{kind} at hold {hold}" for kind, hold, _ in found[1:]))
    return misses

# ======================================================================
# Files
# ======================================================================


def header(what):
    return f"// generated by tests/cases/generate_refused.py ({what}); do not edit\n"


def write_words(path, what, words, per_line=1):
    with open(path, "w") as out:
        out.write(header(what))
        for k in range(0, len(words), per_line):
            out.write(" ".join(f"{word & 0xFFFF_FFFF:08x}" for word in words[k:k + per_line]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the refused case")
    parser.add_argument("--out", default=HERE)
    args = parser.parse_args()

    cfg = cases.base_config(frame_blocks=2)
    timeline = cases.Timeline(cases.Channel(seed=21))
    for index, unit in enumerate(UNITS):
        timeline.burst(unit.burst(seed=210 + index))
        if index + 1 < len(UNITS):
            timeline.gap(PASS_CYCLES if unit.point in (POINT_DESCEND, POINT_ASCEND) else GAP_CYCLES)

    # Burst spans, each up to the next burst, which the random draws of
    # the ADC do not move
    _, valid, cycles = timeline.symbols()
    bursts = [(first, last) for first, last, state in valid if state]
    spans = [(first, after) for (first, _), (after, _) in zip(bursts, bursts[1:] + [(cycles, 0)])]
    adc = timeline.adc(cfg["NCO_FREQ"]) + cases.tail()
    symbols, steps, events, beats = model(cfg, adc)
    misses = check_units(UNITS, spans, steps, events)

    trace = {"timing": symbols, "sync": events}
    early = cases.early_acquisitions(cfg, trace)
    if early:
        sys.exit(f"generate_refused.py: {early} frames acquired one slot early")

    # Points, with the counts since the last pass
    points = []
    base = {name: 0 for name in COUNTERS}
    for unit, (start, end), (_, last) in zip(UNITS, spans, bursts):
        if unit.point == POINT_RESET:
            detection = max(issue for _, _, issue, _ in misses if start <= issue < end)
            cycle = detection + RESET_DELAY
            values = {name: NO_CHECK for name in COUNTERS}
            inside = [miss for miss in misses if start <= miss[2] < cycle]
            values["MISSED"] = len(inside)
            values["REFUSED"] = sum(refused for refused, _, _, _ in inside)
            beat_count = 0
        else:
            cycle = last + POINT_DELAY
            counts, beat_count = counts_at(cfg, adc, cycle)
            values = {name: counts[name] - base[name] for name in COUNTERS}
            if unit.point == POINT_CHECK:
                values["SYMBOLS"] = NO_CHECK
                values["FLAGGED"] = NO_CHECK
            else:
                base = counts
        points.append([unit.point, cycle, end, beat_count] + [values[name] for name in COUNTERS])
        print(f"point {unit.name:8s} cycle {cycle:6d} " + " ".join(
            f"{name}={'-' if values[name] == NO_CHECK else values[name]}" for name in COUNTERS))

    # Files of the bench
    path = os.path.join(args.out, NAME)
    os.makedirs(path, exist_ok=True)
    words = cases.adc_words(adc)
    write_words(os.path.join(path, "adc.hex"), "ADC words", words)
    with open(os.path.join(path, "expect.hex"), "w") as out:
        out.write(header("expected beats: cycle, tlast, tdata"))
        for beat in beats:
            out.write(f"{beat['cycle']:08x}{0:07x}{beat['tlast']:01x}{beat['tdata']:016x}\n")
    entries = cases.config_entries(cfg)
    with open(os.path.join(path, "config.hex"), "w") as out:
        out.write(header("register writes: check, address, data, read-back"))
        for check, addr, data, readback in entries:
            out.write(f"{check:01x}{addr:03x}{data:08x}{readback:08x}\n")
    write_words(os.path.join(path, "points.hex"),
                "points: action, ADC cycle, next burst, beats, then " + ", ".join(COUNTERS),
                [word for point in points for word in point], per_line=len(points[0]))
    write_words(os.path.join(path, "misses.hex"),
                "missed frames: refused, hold, issuing ADC cycle, trial",
                [word for miss in misses for word in miss], per_line=4)

    info = {
        INFO_ADC_WORDS:    (len(words), "ADC words"),
        INFO_BEATS:        (len(beats), "expected beats"),
        INFO_CONFIG_WORDS: (len(entries), "register writes"),
        INFO_RRC_TAPS:     (len(cfg["COEF"]), "matched-filter taps"),
        INFO_DRAIN_CYCLES: (12000, "cycles allowed for the drain"),
        INFO_WATCHDOG:     (len(adc) + 60000, "watchdog in cycles"),
        INFO_EARLY:        (early, "frames the model acquires one slot early"),
        INFO_BEAT_SPACING: (cases.BEAT_SPACING, "fewest cycles between beats"),
        INFO_POINTS:       (len(points), "points"),
        INFO_MISSES:       (len(misses), "missed frames"),
    }
    with open(os.path.join(path, "info.hex"), "w") as out:
        out.write(header("run settings"))
        for index in sorted(info):
            value, name = info[index]
            out.write(f"@{index:02x} {value & 0xFFFF_FFFF:08x}  // {name}\n")
    print(f"{NAME} {len(adc)} cycles {len(words)} words {len(beats)} beats {len(misses)} misses")


if __name__ == "__main__":
    main()

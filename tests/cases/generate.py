#!/usr/bin/env python3
# ----------------------------------------------------------------------
# generate.py    Transmitter, channel and expected output of each run
# ----------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rrc
import sync
import timing
import top

# ======================================================================
# Constants
# ======================================================================

SAMPLES_PER_SYMBOL = 8
CYCLES_PER_SLOT    = 4
BLOCK_REFS         = 256
PREAMBLE_REFS      = 32
RELEASE_DEPTH      = 400

# Fewest cycles from one stream beat to the next, at 200 ppm fast
BEAT_SPACING       = 6

ADC_MAX            = 2047
ADC_MIN            = -2048

NO_CHECK           = 0xFFFFFFFF

# Words of info.hex, as the bench reads them
INFO_ADC_WORDS     = 0
INFO_BEATS         = 1
INFO_CONFIG_WORDS  = 2
INFO_SEGMENT_ADC   = 3
INFO_SEGMENT_BEAT  = 4
INFO_EVENT_ADC     = 5
INFO_STEADY_FIRST  = 6
INFO_STEADY_LAST   = 7
INFO_SENT          = 8
INFO_COUNTS        = 10
INFO_RRC_TAPS      = 24
INFO_DRAIN_CYCLES  = 25
INFO_IDLE_CYCLES   = 26
INFO_WATCHDOG      = 27
INFO_FLOOR_ALT     = 28
INFO_EARLY         = 29
INFO_BEAT_SPACING  = 30
INFO_SEQUENCE      = 31
INFO_SEQUENCE_AT   = 32
INFO_SEQUENCE_BY   = 33

COUNTER_NAMES = ("FRAMES", "MISSED", "LOCKLOSS", "PREMISS", "GAPS", "SYMBOLS", "FLAGGED")

# ======================================================================
# Register settings
# ======================================================================

# Register order of programming; CTRL comes last so that RUN is set once the
# rest is in place.
REGISTER_ADDR = {
    "NCO_FREQ":  0x014,
    "FRAME":     0x018,
    "CORR":      0x01C,
    "PREAMBLE0": 0x020,
    "PREAMBLE1": 0x024,
    "TIMING":    0x028,
    "GAIN":      0x02C,
    "FLOOR":     0x030,
    "CTRL":      0x010,
}

REGISTER_MASK = {
    "CTRL":      0x0000_0001,
    "NCO_FREQ":  0xFFFF_FFFF,
    "FRAME":     0x0000_0F0F,
    "CORR":      0x0000_00FF,
    "PREAMBLE0": 0xFFFF_FFFF,
    "PREAMBLE1": 0xFFFF_FFFF,
    "TIMING":    0xFFFF_FFFF,
    "GAIN":      0xFFFF_FFFF,
    "FLOOR":     0x0000_FFFF,
}

COEF_BASE = 0x100
COEF_MASK = 0x0000_FFFF


# Intermediate frequencies of the down-converter. The default, about
# 520 MHz, is off the quarter rate, so that every entry of the sine table
# is used. The partial-load run takes the quarter rate itself.
NCO_FREQ         = 0x3B2A_5C71
NCO_FREQ_OFFSET  = 0x4521_B3D5
NCO_FREQ_QUARTER = 0x4000_0000

# Timing loop gains at their reset value, which suits references of about
# 10,000 at the filter output
TIMING = 0x0040_0E14

RRC_ROLLOFF = 0.25


def rrc_taps():
    """Filter length, the top level's default, which the bench cannot override"""
    with open(os.path.join(ROOT, "rtl", "prfe.sv")) as source:
        found = re.search(r"parameter\s+int\s+RRC_TAPS\s*=\s*(\d+)", source.read())
    if not found:
        sys.exit("generate.py: no RRC_TAPS parameter in rtl/prfe.sv")
    return int(found.group(1))


RRC_TAPS = rrc_taps()


def package_constant(name):
    """A constant of the RTL package, which the bench and the models share"""
    with open(os.path.join(ROOT, "rtl", "prfe_pkg.sv")) as source:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", source.read())
    if not found:
        sys.exit(f"generate.py: no {name} in rtl/prfe_pkg.sv")
    return int(found.group(1))


FLUSH_CYCLES      = package_constant("FLUSH_CYCLES")
LINE_SLOTS        = package_constant("LINE_SLOTS")
RESTART_CYCLES    = package_constant("RESTART_CYCLES")
CUT_RESTART_SLOTS = package_constant("CUT_RESTART_SLOTS")


# Peak tap at 0.9 of full scale
RRC_PEAK = 29491


def coefficients(taps=RRC_TAPS, peak=RRC_PEAK):
    """Matched-filter taps, 16-bit two's complement"""
    middle = (taps - 1) / 2.0
    pulse = [rrc_pulse((k - middle) / 2.0, RRC_ROLLOFF) for k in range(taps)]
    scale = peak / max(pulse)
    return [int(math.floor(scale * value + 0.5)) & 0xFFFF for value in pulse]


def base_config(frame_blocks=4, miss_limit=2):
    cfg = {
        "CTRL":      1,
        "NCO_FREQ":  NCO_FREQ,
        "FRAME":     ((miss_limit & 0xF) << 8) | ((frame_blocks - 1) & 0xF),
        "CORR":      0x80,
        "PREAMBLE0": PREAMBLE & 0xFFFF_FFFF,
        "PREAMBLE1": PREAMBLE >> 32,
        "TIMING":    TIMING,
        "GAIN":      0x7000_2000,
        "FLOOR":     0x0400,
        "COEF":      coefficients(),
    }
    return cfg


# Fixed preamble, two bits a symbol
PREAMBLE = random.Random(7).getrandbits(64)


def preamble_turns(pattern):
    return [(pattern >> (2 * j)) & 3 for j in range(PREAMBLE_REFS)]

# ======================================================================
# Transmitter
# ======================================================================

# The first preamble is sent again in the quantum slots, weaker and with one
# symbol turned half round, so the window one slot late also passes the
# threshold. The share rule must then pick the references while the echo's
# window energy (about 86,000) lies between 2^16 and 2^17, so that its upper
# bits decide.
ECHO_REFERENCE = 1520.0
ECHO_AMPLITUDE = 1320.0
ECHO_TURNED    = 5


def echo_turns(burst):
    """Turns of the echoed preamble, one symbol turned half round"""
    turns = preamble_turns(burst.frames[0][1])
    turns[ECHO_TURNED] = (turns[ECHO_TURNED] + 2) % 4
    return turns


class Channel:
    """Settings of the link, one object per run"""

    def __init__(self, seed, ppm=0.0, reference=900.0, quantum=60.0, noise=1.5,
                 phase_step=0.002, phase_start=0.1, delay=0.05, rolloff=0.25, span=8):
        self.random      = random.Random(seed)
        self.ppm         = ppm
        self.reference   = reference
        self.quantum     = quantum
        self.noise       = noise
        self.phase_step  = phase_step
        self.phase_start = phase_start
        self.delay       = delay
        self.rolloff     = rolloff
        self.span        = span


def rrc_pulse(t, rolloff):
    """Root-raised-cosine pulse, t in symbols, unit energy per symbol"""
    b = rolloff
    if abs(t) < 1e-9:
        return 1.0 - b + 4.0 * b / math.pi
    if b > 0 and abs(abs(t) - 1.0 / (4.0 * b)) < 1e-9:
        return (b / math.sqrt(2.0)) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * b))
                                      + (1 - 2 / math.pi) * math.cos(math.pi / (4 * b)))
    numerator = math.sin(math.pi * t * (1 - b)) + 4 * b * t * math.cos(math.pi * t * (1 + b))
    denominator = math.pi * t * (1 - (4 * b * t) ** 2)
    return numerator / denominator


class Burst:
    """Consecutive slots sent without a break"""

    def __init__(self, frames, blanks=(), reference=None, echo=None, last_quantum=True,
                 quantum_seed=None, valid_cycles=None):
        # frames: list of (refs, preamble pattern or None for a wrong one)
        # reference: amplitude of the references, the channel's when None
        # echo: amplitude of a copy of the first preamble in the quantum slots
        # last_quantum: False ends the burst on its last reference
        # quantum_seed: own generator for the quantum symbols, so that a burst
        # added at the end leaves the noise of the bursts before it unchanged
        # valid_cycles: length of the valid from the burst's start, in place
        # of the slots rounded up to whole slots
        self.frames       = frames
        self.blanks       = list(blanks)
        self.reference    = reference
        self.echo         = echo
        self.last_quantum = last_quantum
        self.quantum_seed = quantum_seed
        self.valid_cycles = valid_cycles

    def pairs(self):
        return sum(refs for refs, _ in self.frames)

    def cycles(self):
        return self.pairs() * 2 * CYCLES_PER_SLOT


class Timeline:
    """Bursts and gaps of one segment, turned into ADC words"""

    def __init__(self, channel, free_running=False):
        # A free-running transmitter keeps its symbol clock through a gap,
        # so a burst starts at whatever symbol phase the gap leaves
        self.channel      = channel
        self.free_running = free_running
        self.pieces       = []
        self.sent         = 0

    def burst(self, burst):
        self.pieces.append(("burst", burst))

    def gap(self, cycles):
        self.pieces.append(("gap", cycles))

    def symbols(self):
        """Complex amplitude and sample time of every slot sent"""
        channel = self.channel
        period = SAMPLES_PER_SYMBOL / (1.0 + channel.ppm * 1e-6)
        slots = []
        valid = []
        cycle = 0
        origin = None
        for kind, piece in self.pieces:
            if kind == "gap":
                valid.append((cycle, cycle + piece, False))
                cycle += piece
                continue
            start = 2 * cycle + channel.delay * SAMPLES_PER_SYMBOL
            late = 0.0
            if origin is None:
                origin = start
            elif self.free_running:
                late = period * math.ceil((start - origin) / period) - (start - origin)
                start += late
            slot = 0

            def send(amplitude):
                nonlocal slot
                slots.append((amplitude, start + slot * period))
                slot += 1

            draw = channel.random if piece.quantum_seed is None else random.Random(piece.quantum_seed)

            # An echoed slot still draws its quantum value, so the echo leaves
            # the random sequence unchanged
            def quantum(echo_turn=None):
                value = complex(draw.gauss(0.0, channel.quantum), draw.gauss(0.0, channel.quantum))
                if echo_turn is not None:
                    value = piece.echo * (1j ** echo_turn)
                send(value)

            reference = channel.reference if piece.reference is None else piece.reference
            echo = echo_turns(piece) if piece.echo is not None else []
            final = len(piece.frames) - 1
            for index, (refs, pattern) in enumerate(piece.frames):
                turns = preamble_turns(pattern) if pattern is not None else [0] * PREAMBLE_REFS
                for j in range(refs):
                    turn = turns[j] if j < PREAMBLE_REFS else 0
                    send(reference * (1j ** turn))
                    if index == final and j == refs - 1 and not piece.last_quantum:
                        break
                    quantum(echo[j] if index == 0 and j < len(echo) else None)
            length = int(math.ceil((slot * period + late) / 2.0))
            length += (-length) % CYCLES_PER_SLOT
            if piece.valid_cycles is not None:
                length = piece.valid_cycles
            for first, last in piece.blanks:
                valid.append((cycle + first, cycle + last, False))
            valid.append((cycle, cycle + length, True))
            cycle += length
        return slots, valid, cycle

    def adc(self, nco_freq):
        """ADC words of the whole timeline, (valid, d0, d1) per cycle"""
        channel = self.channel
        slots, valid, cycles = self.symbols()
        samples = 2 * cycles
        period = SAMPLES_PER_SYMBOL / (1.0 + channel.ppm * 1e-6)
        reach = int(channel.span * period) + 1

        # Baseband
        baseband = [0j] * samples
        for amplitude, time in slots:
            first = max(0, int(time) - reach)
            last = min(samples, int(time) + reach + 1)
            for n in range(first, last):
                baseband[n] += amplitude * rrc_pulse((n - time) / period, channel.rolloff)

        # Carrier, drifting LO phase, noise and quantization
        frequency = nco_freq / 2.0 ** 32
        phase = channel.phase_start
        values = []
        for n in range(samples):
            phase += channel.random.gauss(0.0, channel.phase_step)
            carrier = cmath.exp(2j * math.pi * (frequency * n + phase))
            x = (baseband[n] * carrier).real + channel.random.gauss(0.0, channel.noise)
            values.append(max(ADC_MIN, min(ADC_MAX, int(math.floor(x + 0.5)))))

        # Valid mask, blanking over the bursts
        mask = [False] * cycles
        for first, last, state in sorted(valid, key=lambda entry: entry[2], reverse=True):
            for c in range(first, min(last, cycles)):
                mask[c] = state
        adc = []
        for c in range(cycles):
            if mask[c]:
                adc.append((1, values[2 * c], values[2 * c + 1]))
            else:
                adc.append((0, 0, 0))
        return adc

# ======================================================================
# Expected output
# ======================================================================

def expected(cfg, adc):
    trace = {}
    beats = top.top(cfg, adc, trace)
    counts = top.counters(trace["sync"], beats)
    return beats, counts, trace


def tail(cycles=FLUSH_CYCLES + RESTART_CYCLES + 64):
    return [(0, 0, 0)] * cycles

# ======================================================================
# Output files
# ======================================================================

class Case:
    def __init__(self, name):
        self.name     = name
        self.config   = None
        self.segments = []
        self.info     = {}
        self.notes    = []
        self.readback = True
        self.sequence = []

    def add_segment(self, adc, beats, counts, sent):
        self.segments.append((adc, beats, counts, sent))


def header(case, what):
    return f"// generated by tests/cases/generate.py (run {case.name}, {what}); do not edit\n"


def adc_words(adc):
    words = []
    run = 0
    for valid, d0, d1 in adc:
        if not valid:
            run += 1
            continue
        if run:
            words.append(0x8000_0000 | run)
            run = 0
        words.append((1 << 24) | ((d1 & 0xFFF) << 12) | (d0 & 0xFFF))
    if run:
        words.append(0x8000_0000 | run)
    return words


def config_entries(cfg, check=1):
    entries = []
    for name, addr in REGISTER_ADDR.items():
        if name == "CTRL":
            continue
        entries.append((check, addr, cfg[name], cfg[name] & REGISTER_MASK[name]))
    for k, value in enumerate(cfg["COEF"]):
        entries.append((check, COEF_BASE + 4 * k, value, value & COEF_MASK))
    entries.append((check, REGISTER_ADDR["CTRL"], cfg["CTRL"], cfg["CTRL"] & REGISTER_MASK["CTRL"]))
    return entries


# Kinds of a sequence entry. A poll reads its register until the bits of
# the mask in the data field equal the read-back field.
SEQUENCE_WRITE = 1
SEQUENCE_POLL  = 2


def sequence_write(name, value):
    return (SEQUENCE_WRITE, REGISTER_ADDR[name], value, value & REGISTER_MASK[name])


def write_case(case, folder):
    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)

    words = []
    beats = []
    segment_adc = None
    segment_beat = None
    counts_words = []
    sent_words = []
    for index, (adc, segment_beats, counts, sent) in enumerate(case.segments):
        if index == 1:
            segment_adc = len(words)
            segment_beat = len(beats)
        words += adc_words(adc)
        beats += segment_beats
        counts_words += [counts.get(name, NO_CHECK) for name in COUNTER_NAMES]
        sent_words.append(NO_CHECK if sent is None else sent)
    if segment_adc is None:
        segment_adc = len(words)
        segment_beat = len(beats)

    with open(os.path.join(path, "adc.hex"), "w") as out:
        out.write(header(case, "ADC words"))
        for word in words:
            out.write(f"{word:08x}\n")

    with open(os.path.join(path, "expect.hex"), "w") as out:
        out.write(header(case, "expected beats: cycle, tlast, tdata"))
        for beat in beats:
            out.write(f"{beat['cycle']:08x}{0:07x}{beat['tlast']:01x}{beat['tdata']:016x}\n")

    entries = config_entries(case.config, 1 if case.readback else 0)
    what = "register writes: check, address, data, read-back"
    if case.sequence:
        what = "register writes, then the sequence: kind, address, data or mask, read-back"
    with open(os.path.join(path, "config.hex"), "w") as out:
        out.write(header(case, what))
        for check, addr, data, readback in entries + case.sequence:
            out.write(f"{check:01x}{addr:03x}{data:08x}{readback:08x}\n")

    info = {
        INFO_ADC_WORDS:    len(words),
        INFO_BEATS:        len(beats),
        INFO_CONFIG_WORDS: len(entries),
        INFO_SEGMENT_ADC:  segment_adc,
        INFO_SEGMENT_BEAT: segment_beat,
        INFO_RRC_TAPS:     len(case.config["COEF"]),
    }
    if case.sequence:
        info[INFO_SEQUENCE] = len(case.sequence)
    for k, value in enumerate(sent_words):
        info[INFO_SENT + k] = value
    for k, value in enumerate(counts_words):
        info[INFO_COUNTS + k] = value
    info.update(case.info)
    names = {
        INFO_ADC_WORDS: "ADC words", INFO_BEATS: "expected beats",
        INFO_CONFIG_WORDS: "register writes", INFO_SEGMENT_ADC: "first ADC word of segment 1",
        INFO_SEGMENT_BEAT: "first beat of segment 1", INFO_EVENT_ADC: "ADC word of the run's event",
        INFO_STEADY_FIRST: "first beat of the steady stretch",
        INFO_STEADY_LAST: "last beat of the steady stretch",
        INFO_SENT: "symbols sent in acquired frames, segment 0",
        INFO_SENT + 1: "symbols sent in acquired frames, segment 1",
        INFO_RRC_TAPS: "matched-filter taps", INFO_DRAIN_CYCLES: "cycles allowed for the drain",
        INFO_IDLE_CYCLES: "idle stretch in cycles", INFO_WATCHDOG: "watchdog in cycles",
        INFO_FLOOR_ALT: "second FLOOR value",
        INFO_EARLY: "frames the model acquires one slot early",
        INFO_BEAT_SPACING: "fewest cycles between beats",
        INFO_SEQUENCE: "register accesses between segments",
        INFO_SEQUENCE_AT: "cycle at which they start",
        INFO_SEQUENCE_BY: "cycle by which they end",
    }
    for k, name in enumerate(COUNTER_NAMES):
        names[INFO_COUNTS + k] = f"{name}, segment 0"
        names[INFO_COUNTS + len(COUNTER_NAMES) + k] = f"{name}, segment 1"
    with open(os.path.join(path, "info.hex"), "w") as out:
        out.write(header(case, "run settings"))
        for index in sorted(info):
            out.write(f"@{index:02x} {info[index] & 0xFFFF_FFFF:08x}  // {names.get(index, '')}\n")

    return len(words), len(beats)

# ======================================================================
# Runs
# ======================================================================

def frames_of(count, blocks, pattern=PREAMBLE):
    return [(blocks * BLOCK_REFS, pattern)] * count


def correlation(segment, start, turns):
    """Correlation and energy of the preamble window at a slot"""
    c_i = c_q = energy = 0
    for k in range(PREAMBLE_REFS):
        beat = segment[start + 2 * k]
        v_i, v_q = (beat["i"] + 128) >> 8, (beat["q"] + 128) >> 8
        turned = complex(v_i, v_q) * (1j ** -turns[k])
        c_i, c_q = c_i + int(turned.real), c_q + int(turned.imag)
        energy += v_i * v_i + v_q * v_q
    return c_i * c_i + c_q * c_q, energy


def early_acquisitions(cfg, trace):
    """Acquisitions whose next slot also passes the threshold with a higher share,
    so that the frame starts on a quantum symbol"""
    corr = cfg["CORR"] & 0xFF
    turns = preamble_turns((cfg["PREAMBLE1"] << 32) | cfg["PREAMBLE0"])
    place = {}
    segment = []
    for beat in trace["timing"]:
        if beat.get("eos"):
            segment = []
        elif "i" in beat:
            place[beat["cycle"]] = (segment, len(segment))
            segment.append(beat)
    early = 0
    for event in trace["sync"]:
        if event["kind"] != "ref" or not event["acq"]:
            continue
        segment, start = place[event["cycle"]]
        if start + 2 * PREAMBLE_REFS > len(segment):
            continue
        here, here_energy = correlation(segment, start, turns)
        after, after_energy = correlation(segment, start + 1, turns)
        if 8 * after > corr * after_energy and after * here_energy > here * after_energy:
            early += 1
    return early


def traffic_case(name, channel, cfg, timeline, steady=None, drain=True):
    case = Case(name)
    case.config = cfg
    adc = timeline.adc(cfg["NCO_FREQ"]) + (tail() if drain else [])
    beats, counts, trace = expected(cfg, adc)
    case.add_segment(adc, beats, counts, timeline.sent)
    case.info[INFO_EARLY] = early_acquisitions(cfg, trace)
    if case.info[INFO_EARLY]:
        case.notes.append(f"{case.info[INFO_EARLY]} frames acquired one slot early")
    if steady is not None:
        case.info[INFO_STEADY_FIRST] = steady[0]
        case.info[INFO_STEADY_LAST] = max(steady[0], len(beats) - 1 - steady[1])
    return case, trace


def odd_half_symbols(cycles):
    """The nearest gap at or above cycles that is an odd number of half symbols"""
    return cycles + (CYCLES_PER_SLOT // 2 - cycles) % CYCLES_PER_SLOT


def sent_in(frames):
    return sum(refs for refs, pattern in frames if pattern is not None)


def run_workload():
    channel = Channel(seed=1)
    cfg = base_config(frame_blocks=4)
    frames = frames_of(3, 4)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))
    timeline.sent = sent_in(frames)
    case, _ = traffic_case("workload", channel, cfg, timeline, steady=(BLOCK_REFS, 2 * RELEASE_DEPTH))
    return case


# The slow run takes gains whose two-bit digits take every value. Its
# channel is quiet and its carrier phase steady, so that every preamble
# reaches a share of almost exactly 256/256. The threshold is then set to
# 255/256, and an error of 0.4% in the window energy misses a preamble.
OTHER_GAIN = 0x6A5B_2D69
CLOSE_CORR = 0xFF


def run_ppm(name, ppm):
    if ppm > 0:
        channel = Channel(seed=2, ppm=ppm, delay=0.3)
    else:
        channel = Channel(seed=3, ppm=ppm, delay=0.3, quantum=4.0, noise=0.5,
                          phase_step=0.0, phase_start=0.03)
    cfg = base_config(frame_blocks=2, miss_limit=1)
    cfg["NCO_FREQ"] = NCO_FREQ_OFFSET
    if ppm < 0:
        cfg["GAIN"] = OTHER_GAIN
        cfg["CORR"] = CLOSE_CORR
    # The fast run's first burst is long enough for a pair of beats 6 cycles apart
    first = frames_of(3 if ppm > 0 else 2, 2)
    second = frames_of(1, 2)
    timeline = Timeline(channel, free_running=True)
    timeline.burst(Burst(first))

    # An odd number of half symbols, so the next burst starts off the old timing
    timeline.gap(odd_half_symbols(FLUSH_CYCLES + RESTART_CYCLES + 400))
    timeline.burst(Burst(second))
    timeline.sent = sent_in(first) + sent_in(second)
    case, trace = traffic_case(name, channel, cfg, timeline)

    # Symbols one filter sample apart come from a sample with two interpolants
    loop = []
    timing.timing(cfg, trace["rrc"], loop)
    samples = [entry["sample"] for entry in loop]
    close = sum(1 for a, b in zip(samples, samples[1:]) if b - a == 1)
    apart = sum(1 for a, b in zip(samples, samples[1:]) if b - a == 3)
    case.notes.append(f"{close} symbols 1 sample and {apart} 3 samples after the previous")
    return case


def run_idle():
    # Registers are written without read-back and the burst starts on its
    # preamble, so that the first preamble is decided well inside the
    # restart time after reset.
    channel = Channel(seed=4)
    cfg = base_config(frame_blocks=1)
    frames = frames_of(1, 1)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))
    timeline.sent = sent_in(frames)
    case, _ = traffic_case("idle", channel, cfg, timeline)
    case.info[INFO_IDLE_CYCLES] = 20000
    case.readback = False
    return case


def run_partial():
    channel = Channel(seed=5)
    cfg = base_config(frame_blocks=1)
    cfg["NCO_FREQ"] = NCO_FREQ_QUARTER
    timeline = Timeline(channel)
    # 25% duty, with gaps that put each burst at another symbol phase
    burst = Burst(frames_of(1, 1))
    for index in range(3):
        timeline.burst(burst)
        timeline.gap(3 * burst.cycles() + 1 + index)
    timeline.sent = 3 * BLOCK_REFS
    case, _ = traffic_case("partial", channel, cfg, timeline, drain=False)
    return case


# References of each burst, which starts on its preamble, and the gap after
# it. Frames are two blocks long, so 256 + k ends the second block after k
# references. The gaps take every residue modulo 8 cycles, so the bursts
# start at every half-symbol phase against the held timing. A burst after a
# gap below the minimum restart gap can lose its first preamble, and the
# gaps of 1,300 to 1,703 cycles bring its decision to the restart time.
GAP_BURSTS = [
    (BLOCK_REFS + 1,   FLUSH_CYCLES),
    (BLOCK_REFS + 2,   2001),
    (BLOCK_REFS + 10,  FLUSH_CYCLES + 5),
    (BLOCK_REFS + 31,  1602),
    (BLOCK_REFS + 32,  FLUSH_CYCLES + RESTART_CYCLES),
    (BLOCK_REFS + 33,  703),
    (BLOCK_REFS + 80,  1806),
    (BLOCK_REFS + 128, FLUSH_CYCLES + 7),
    (40,               1501),
    (BLOCK_REFS + 200, 1403),
    (100,              2405),
    (BLOCK_REFS + 254, FLUSH_CYCLES + 2),
    (BLOCK_REFS + 255, 1606),
    (BLOCK_REFS + 20,  1300),
    (BLOCK_REFS + 21,  1331),
    (BLOCK_REFS + 22,  1404),
    (BLOCK_REFS + 23,  1603),
    (BLOCK_REFS + 24,  1700),
    (2 * BLOCK_REFS,   0),
]

# Bursts with a blanking shorter than the flush, so with no end of segment.
# From 192 cycles the restart tag is cleared, so a preamble soon after the
# blanking is missed. From about 272 cycles a locked frame is also cut, and
# its next preamble follows 40 references after the blanking starts.
BLANK_CYCLES = [191, 192, 193, 276, 319]
BLANK_START  = 600
BLANK_GAP    = 1700


def blank_burst(cycles):
    if cycles < 250:
        return Burst([(BLOCK_REFS, PREAMBLE)],
                     blanks=[(BLANK_START, BLANK_START + cycles)])
    start = (BLOCK_REFS - 40) * 2 * CYCLES_PER_SLOT
    return Burst([(BLOCK_REFS, PREAMBLE), (200, PREAMBLE), (BLOCK_REFS, PREAMBLE)],
                 blanks=[(start, start + cycles)])


# Frames are two blocks long, so each of these bursts ends on a reference
# that opens a block. Its quantum slot is not sent and the gap cuts it, so
# the block holds one reference and no quantum symbol. The second burst
# ends a continued frame this way.
SHORT_TAIL_BURSTS = [
    [(BLOCK_REFS + 1, PREAMBLE)],
    [(2 * BLOCK_REFS, PREAMBLE), (BLOCK_REFS + 1, PREAMBLE)],
]


# References ahead of the preamble in the burst whose valid alternates
FILL_LEAD_REFS = 40

# A frame cut early in its second block, then preambles 50 and 300
# references after the start of the blanking
CUT_FRAMES = [(BLOCK_REFS + 50, PREAMBLE), (250, PREAMBLE), (2 * BLOCK_REFS, PREAMBLE)]


def run_gaps():
    channel = Channel(seed=6)
    cfg = base_config(frame_blocks=2)
    timeline = Timeline(channel)

    # Blanking shorter than the flush inside the first frame
    blanks = [(1800, 1805), (2200, 2300), (2700, 2700 + FLUSH_CYCLES - 1)]
    for index, (refs, gap) in enumerate(GAP_BURSTS):
        timeline.burst(Burst([(refs, PREAMBLE)], blanks=blanks if index == 0 else ()))
        if gap:
            timeline.gap(gap)
    for cycles in BLANK_CYCLES:
        timeline.gap(BLANK_GAP)
        timeline.burst(blank_burst(cycles))
    for index, frames in enumerate(SHORT_TAIL_BURSTS):
        timeline.gap(FLUSH_CYCLES + RESTART_CYCLES)
        timeline.burst(Burst(frames, last_quantum=False, quantum_seed=60 + index))

    # The valid drops in every second cycle from the end of the lead, so
    # every slot carries fill while no gap reaches the 192 zero cycles that
    # clear rok. The preamble is then acquired on the last slot before the
    # cut, and the frame ends with one reference and no quantum symbol after
    # the back end has drained.
    timeline.gap(FLUSH_CYCLES + RESTART_CYCLES + 4000)
    frames = [(FILL_LEAD_REFS, None), (BLOCK_REFS, PREAMBLE)]
    cycles = sum(refs for refs, _ in frames) * 2 * CYCLES_PER_SLOT
    first = 2 * CYCLES_PER_SLOT * FILL_LEAD_REFS + 3
    timeline.burst(Burst(frames, blanks=[(c, c + 1) for c in range(first, cycles, 2)],
                         quantum_seed=62))

    # A blanking of two 160-cycle runs around one valid cycle cuts the frame
    # five references into its second block, and no run is long enough to
    # clear rok. One preamble follows soon after the cut and one well after.
    timeline.gap(FLUSH_CYCLES + RESTART_CYCLES + 4000)
    start = 2 * CYCLES_PER_SLOT * (BLOCK_REFS + 5)
    timeline.burst(Burst(CUT_FRAMES, blanks=[(start, start + 160), (start + 161, start + 321)],
                         quantum_seed=63))

    # A frame that ends on a block of one reference leaves about 400 symbols
    # for the derotator, which drains them at one every 8 cycles. Within that
    # time a frame of one reference is cut as above, and once the cut hold
    # has run out, a frame of one quantum symbol is cut the same way. The
    # one-reference block waits for a smoothed RAM until the derotator has
    # reached it, so it becomes ready while the later frame's flush is open.
    timeline.gap(FLUSH_CYCLES + RESTART_CYCLES + 4000)
    timeline.burst(Burst(SHORT_TAIL_BURSTS[1], last_quantum=False, quantum_seed=64))

    # rok returns 192 + RESTART_CYCLES cycles after the valid drops, about
    # 200 cycles before the first preamble is decided
    timeline.gap(192 + RESTART_CYCLES + 200 - 2 * CYCLES_PER_SLOT * (FILL_LEAD_REFS + PREAMBLE_REFS))
    second = FILL_LEAD_REFS + CUT_RESTART_SLOTS // 2 + 20
    frames = [(FILL_LEAD_REFS, None), (second - FILL_LEAD_REFS, PREAMBLE), (80, PREAMBLE)]
    cycles = sum(refs for refs, _ in frames) * 2 * CYCLES_PER_SLOT
    first = 2 * CYCLES_PER_SLOT * FILL_LEAD_REFS + 3
    stop = 2 * CYCLES_PER_SLOT * (FILL_LEAD_REFS + 80)
    again = 2 * CYCLES_PER_SLOT * (second + 1) + 3
    blanks = [(c, c + 1) for c in range(first, stop, 2)] + [(c, c + 1) for c in range(again, cycles, 2)]
    timeline.burst(Burst(frames, blanks=blanks, quantum_seed=65))
    timeline.sent = None
    case, _ = traffic_case("gaps", channel, cfg, timeline)
    return case


def run_lock():
    channel = Channel(seed=7)
    cfg = base_config(frame_blocks=1, miss_limit=2)
    refs = BLOCK_REFS
    frames = [(refs, PREAMBLE), (refs, PREAMBLE), (refs, None), (refs, None),
              (refs, PREAMBLE), (refs, PREAMBLE)]
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))

    # The fourth frame is the second miss in a row, so it is not opened
    timeline.sent = 5 * refs
    case, _ = traffic_case("lock", channel, cfg, timeline)
    return case


def run_edge():
    # Overdriven references and a filter gain of about 3, so that the filter
    # and the interpolator saturate with the timing near half a sample
    channel = Channel(seed=8, reference=4000.0, noise=0.5)
    cfg = base_config(frame_blocks=1, miss_limit=1)
    cfg["COEF"] = [max(-32768, min(32767, round(1.8 * rrc.signed16(word)))) & 0xFFFF
                   for word in cfg["COEF"]]
    cfg["TIMING"] = 0x0000_1218
    frames = frames_of(2, 1)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))
    timeline.sent = sent_in(frames)
    case, trace = traffic_case("edge", channel, cfg, timeline)
    full = (-32768, 32767)
    saturated = sum(1 for beat in trace["timing"] if "i" in beat and (beat["i"] in full or beat["q"] in full))
    case.notes.append(f"{saturated} saturated interpolants")
    return case


def two_segment_case(name, first, second, event):
    """A first segment cut by the run's event, then one from reset"""
    case = Case(name)
    case.config = first[1]
    for timeline, cfg, check in (first, second):
        adc = timeline.adc(cfg["NCO_FREQ"]) + tail()
        if check:
            beats, counts, _ = expected(cfg, adc)
        else:
            beats, counts = [], {}
        case.add_segment(adc, beats, counts, timeline.sent)
    case.info[INFO_EVENT_ADC] = event
    return case


def run_sreset():
    cfg = base_config(frame_blocks=1)
    first = Timeline(Channel(seed=9))
    first.burst(Burst(frames_of(3, 1)))
    first.sent = None
    second = Timeline(Channel(seed=10))
    second.burst(Burst(frames_of(1, 1)))
    second.sent = BLOCK_REFS
    return two_segment_case("sreset", (first, cfg, True), (second, cfg, True), event=5000)


def run_resets_both():
    cfg = base_config(frame_blocks=1)
    first = Timeline(Channel(seed=11, ppm=150.0))
    first.burst(Burst(frames_of(1, 1), blanks=[(700, 900)]))
    first.gap(500)
    first.burst(Burst(frames_of(1, 1)))
    first.sent = None
    second = Timeline(Channel(seed=12))
    second.burst(Burst(frames_of(1, 1)))
    second.sent = BLOCK_REFS
    case = two_segment_case("resets_both", (first, cfg, False), (second, cfg, True), event=200)
    return case


def run_hreset():
    channel = Channel(seed=13)
    cfg = base_config(frame_blocks=1)
    frames = frames_of(3, 1)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))
    timeline.sent = sent_in(frames)
    case, _ = traffic_case("hreset", channel, cfg, timeline)
    case.info[INFO_EVENT_ADC] = 600

    # The bench writes FLOOR during traffic, so both values must give the same output
    other = dict(cfg)
    other["FLOOR"] = cfg["FLOOR"] + 1
    if top.top(other, case.segments[0][0]) != case.segments[0][1]:
        case.notes.append("the second FLOOR value changes the output")
    case.info[INFO_FLOOR_ALT] = other["FLOOR"]
    return case


def run_regs():
    channel = Channel(seed=14)
    cfg = base_config(frame_blocks=1)
    frames = frames_of(1, 1)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames))

    # Stronger burst with its first preamble echoed, after a full restart
    echoed = frames_of(2, 1)
    timeline.gap(FLUSH_CYCLES + RESTART_CYCLES)
    timeline.burst(Burst(echoed, reference=ECHO_REFERENCE, echo=ECHO_AMPLITUDE, quantum_seed=140))
    timeline.sent = sent_in(frames) + sent_in(echoed)
    case, _ = traffic_case("regs", channel, cfg, timeline)
    return case


def run_preamble_echo():
    channel = Channel(seed=15, reference=ECHO_REFERENCE)
    cfg = base_config(frame_blocks=1)
    frames = frames_of(2, 1)
    timeline = Timeline(channel)
    timeline.burst(Burst(frames, echo=ECHO_AMPLITUDE))
    timeline.sent = sent_in(frames)
    case, _ = traffic_case("preamble_echo", channel, cfg, timeline)
    return case


# A frame sent 200 ppm fast whose last stretch follows a blanking of two
# cycles with the symbol clock restarted 0.62 symbol late. The timing loop's
# integral is still high from pulling in when the flush freezes it, so every
# tenth sample or so gives two interpolants. The valid drops EOS_TWICE_DROP
# cycles into the stretch, which puts the eos on such a sample, and the eos
# must then follow the second interpolant. The flush cuts the frame and the
# eos clears the cut hold, so the next burst's frame is acquired only if the
# eos reaches the gate.
EOS_TWICE_DROP = 140


def eos_interpolants(cfg, stream):
    """Interpolants of the last sample before each eos"""
    loop = timing.TimingLoop(cfg)
    counts = []
    for beat in stream:
        if beat.get("eos"):
            counts.append(loop.interpolants)
            loop.segment_end()
        else:
            loop.take(beat["i"], beat["q"], (beat["rok"], beat.get("fill", 0), beat["cycle"]))
    return counts


def run_eos_twice():
    channel = Channel(seed=16, ppm=200.0, delay=0.3)
    cfg = base_config(frame_blocks=2, miss_limit=1)
    timeline = Timeline(channel)
    timeline.burst(Burst([(300, PREAMBLE)]))
    timeline.gap(2)
    timeline.burst(Burst([(100, None)], blanks=[(EOS_TWICE_DROP, 800)]))
    timeline.gap(odd_half_symbols(FLUSH_CYCLES + RESTART_CYCLES + 400))
    timeline.burst(Burst(frames_of(1, 2), quantum_seed=160))
    timeline.sent = None
    case, trace = traffic_case("eos_twice", channel, cfg, timeline)
    counts = eos_interpolants(cfg, trace["rrc"])
    if counts[0] != 2:
        sys.exit(f"generate.py: eos_twice: the first eos comes with {counts[0]} interpolants, not 2")
    return case


# The frame sent 200 ppm fast of eos_twice, with loop shifts KP = 18 and
# KI = 7 that the TIMING register accepts but that lie outside the gain
# bounds of the timing unit. The stretch after the restart drives the step
# to its slow clamp, so the flush gives fewer fill symbols than the cut
# needs, and the frame is still open when the eos reaches the gate. The
# segment's last symbol is written to line entry 63 and is decided on
# entry 0, which is the entry that the next segment writes first. The
# generator stops unless all three hold.
EOS_LOCKED_TIMING = 0x0040_0712
EOS_LOCKED_DROP   = 107
EOS_LOCKED_ENTRY  = 63


def segment_tails(stream):
    """Symbol count and trailing fill symbols of every segment"""
    tails = []
    count = 0
    fill = 0
    for beat in stream:
        if beat.get("eos"):
            tails.append((count, fill))
            count = 0
            fill = 0
            continue
        count += 1
        fill = fill + 1 if beat.get("fill", 0) else 0
    return tails


def run_eos_locked():
    channel = Channel(seed=16, ppm=200.0, delay=0.3)
    cfg = base_config(frame_blocks=2, miss_limit=1)
    cfg["TIMING"] = EOS_LOCKED_TIMING
    timeline = Timeline(channel)
    timeline.burst(Burst([(300, PREAMBLE)]))
    timeline.gap(1)
    timeline.burst(Burst([(100, None)], blanks=[(EOS_LOCKED_DROP, 800)]))
    timeline.sent = None
    case, trace = traffic_case("eos_locked", channel, cfg, timeline)
    count, fill = segment_tails(trace["timing"])[0]
    cut = sync.cut_slots(len(cfg["COEF"])) + sync.DECISION_DELAY + 1
    if fill >= cut:
        sys.exit(f"generate.py: eos_locked: {fill} fill symbols reach the cut at {cut}")
    if (count - 1) % LINE_SLOTS != EOS_LOCKED_ENTRY:
        sys.exit(f"generate.py: eos_locked: the last symbol goes to entry {(count - 1) % LINE_SLOTS}")
    kinds = [event["kind"] for event in trace["sync"]]
    if kinds[-3:] != ["ref", "frame_end", "event"] and kinds[-3:] != ["q", "frame_end", "event"]:
        sys.exit("generate.py: eos_locked: the frame does not end at the eos")
    case.notes.append(f"{fill} fill symbols before the eos, last symbol at entry {EOS_LOCKED_ENTRY}")
    return case


# Short noise segments leave the look-ahead line's write pointer at entry 1
# or 2. RUN is then cleared, PREAMBLE is changed once STATUS reads IDLE, and
# RUN is set again before a burst that carries the new preamble. Entry 0 is
# then next written 68 or 69 slots into the burst's segment, after its first
# windows. Every symbol of the timing unit is written to the line, so the
# generator counts them from reset and stops unless the count is 1 or 2
# past a multiple of the line length.
CHANGE_NCO_FREQ  = 0x2000_0000
CHANGE_PEAK      = 0x4000
CHANGE_NOISE     = 300.0
CHANGE_GAP       = 500
CHANGE_REFERENCE = 1250.0
CHANGE_QUANTUM   = 300.0
CHANGE_LEAD      = 6
CHANGE_TRAIL     = 60

# Valid cycles of each noise segment, per filter length. Both give 211
# symbols, so the pointer rests at entry 1.
CHANGE_SEGMENTS = {
    13: (60, 140),
    25: (100, 100),
}

PREAMBLE_OTHER = random.Random(17).getrandbits(64)

STATUS_ADDR = 0x034
STATUS_IDLE = 0x0000_0002


def preamble_slot(trace):
    """Slot within its segment of the first acquired reference"""
    place = {}
    slot = 0
    for beat in trace["timing"]:
        if beat.get("eos"):
            slot = 0
        elif "i" in beat:
            place[beat["cycle"]] = slot
            slot += 1
    for event in trace["sync"]:
        if event["kind"] == "ref" and event["acq"]:
            return place[event["cycle"]]
    return None


def noise_segment(draw, cycles):
    """Valid cycles of real Gaussian noise, then a gap past the flush"""
    def sample():
        return max(ADC_MIN, min(ADC_MAX, int(math.floor(draw.gauss(0.0, CHANGE_NOISE) + 0.5))))
    return [(1, sample(), sample()) for _ in range(cycles)] + [(0, 0, 0)] * CHANGE_GAP


def run_preamble_change(taps):
    name = f"preamble_change_{taps}"
    cfg = base_config(frame_blocks=1, miss_limit=2)
    cfg["NCO_FREQ"] = CHANGE_NCO_FREQ
    cfg["FLOOR"] = 0
    cfg["COEF"] = coefficients(taps, CHANGE_PEAK)
    other = dict(cfg)
    other["PREAMBLE0"] = PREAMBLE_OTHER & 0xFFFF_FFFF
    other["PREAMBLE1"] = PREAMBLE_OTHER >> 32

    # Noise segments
    draw = random.Random(170 + taps)
    noise = []
    for cycles in CHANGE_SEGMENTS[taps]:
        noise += noise_segment(draw, cycles)

    # Burst, its first reference centred CHANGE_LEAD cycles after the valid rises
    channel = Channel(seed=171 + taps, reference=CHANGE_REFERENCE, quantum=CHANGE_QUANTUM,
                      delay=2.0 * CHANGE_LEAD / SAMPLES_PER_SYMBOL)
    gap = FLUSH_CYCLES + RESTART_CYCLES - CHANGE_GAP + 64
    slots = 2 * BLOCK_REFS
    timeline = Timeline(channel)
    timeline.gap(gap)
    timeline.burst(Burst([(BLOCK_REFS, PREAMBLE_OTHER)],
                         valid_cycles=CHANGE_LEAD + (slots - 1) * CYCLES_PER_SLOT + CHANGE_TRAIL))
    timeline.sent = BLOCK_REFS

    case = Case(name)
    case.config = cfg
    adc = noise + timeline.adc(cfg["NCO_FREQ"]) + tail()
    beats, counts, trace = expected(other, adc)
    case.add_segment(adc, beats, counts, timeline.sent)
    case.info[INFO_EARLY] = early_acquisitions(other, trace)

    # Symbols that entered the line before the change
    segments = len(CHANGE_SEGMENTS[taps])
    symbols = 0
    ends = 0
    for beat in trace["timing"]:
        if beat.get("eos"):
            ends += 1
            if ends == segments:
                break
        elif "i" in beat:
            symbols += 1
    if ends != segments or symbols % LINE_SLOTS not in (1, 2):
        sys.exit(f"generate.py: {name}: {symbols} symbols before the change, "
                 f"{symbols % LINE_SLOTS} past a multiple of {LINE_SLOTS}")
    case.notes.append(f"{symbols} symbols before the change, write pointer at entry "
                      f"{symbols % LINE_SLOTS}, preamble in slot {preamble_slot(trace)} "
                      f"of its segment")

    # The noise must give no event under the first preamble either
    first = {}
    top.top(cfg, noise, first)
    if any(event["kind"] == "event" for event in first["sync"]):
        sys.exit(f"generate.py: {name}: the noise gives a frame event under the first preamble")

    case.sequence = [
        sequence_write("CTRL", 0),
        (SEQUENCE_POLL, STATUS_ADDR, STATUS_IDLE, STATUS_IDLE),
        sequence_write("PREAMBLE0", other["PREAMBLE0"]),
        sequence_write("PREAMBLE1", other["PREAMBLE1"]),
        sequence_write("CTRL", cfg["CTRL"]),
    ]
    case.info[INFO_SEQUENCE_AT] = len(noise)
    case.info[INFO_SEQUENCE_BY] = len(noise) + gap
    return case


# ======================================================================
# Level inputs
# ======================================================================

class Levels:
    """ADC input of flat and sloped stretches, both samples of a cycle alike"""

    def __init__(self, value):
        self.adc   = []
        self.value = value

    def word(self):
        code = max(ADC_MIN, min(ADC_MAX, int(math.floor(self.value + 0.5))))
        return (1, code, code)

    def hold(self, cycles):
        self.adc += [self.word()] * cycles

    def ramp(self, cycles, slope):
        for _ in range(cycles):
            self.value += slope
            self.adc.append(self.word())

    def blank(self, cycles):
        self.adc += [(0, 0, 0)] * cycles


def level_config(taps, frame, timing_word):
    """One tap of one half, so that the filter only delays and scales. GAIN
    and FLOOR take their reset values."""
    return {
        "CTRL":      1,
        "NCO_FREQ":  0,
        "FRAME":     frame,
        "CORR":      0,
        "PREAMBLE0": 0,
        "PREAMBLE1": 0,
        "TIMING":    timing_word,
        "GAIN":      0x7000_2000,
        "FLOOR":     0x0000,
        "COEF":      [0x4000] + [0] * (taps - 1),
    }


def level_case(name, cfg, adc):
    case = Case(name)
    case.config = cfg
    adc = adc + tail()
    beats, counts, trace = expected(cfg, adc)
    case.add_segment(adc, beats, counts, None)
    steps = []
    sync.sync(cfg, trace["timing"], steps)
    return case, trace, steps


def loop_updates(cfg, trace):
    """Cycle of the sample and W of the update of every symbol"""
    entries = []
    timing.timing(cfg, trace["rrc"], entries)
    cycles = []
    segment = []
    for beat in trace["rrc"]:
        if beat.get("eos"):
            cycles += segment[:-timing.LINE_SAMPLES]
            segment = []
        elif "i" in beat:
            segment.append(beat["cycle"])
    cycles += segment[:-timing.LINE_SAMPLES]
    return [(cycles[entry["sample"]], timing.ONE_SAMPLE - entry["correction"]) for entry in entries]


def frame_references(events):
    """References of each frame, in order of the frame ends"""
    counts = []
    refs = 0
    for event in events:
        if event["kind"] == "ref":
            refs += 1
        elif event["kind"] == "frame_end":
            counts.append(refs)
            refs = 0
    return counts


# Level runs, and the cycles that W may take to reach its clamp after a
# step of the input
LEVEL_START   = -100.0
LEVEL_SLOPE   = -0.7
LEVEL_LEAD    = 400
W_CLAMP       = 3072
SETTLE_CYCLES = 16

# The ramp holds the timing loop at W = 3,072 (KP 0), so slots come every
# 3 cycles, and CORR 0 detects on about every second slot of the ramp and
# on every slot of DC. Zero runs of 150 cycles split by single valid cycles
# fill the slots without clearing rok. The first valid cycle falls on the
# first cycle of a decimator pair and leaves the fill run whole, so the
# first two runs cut the frame one or two references into its second block.
# A ramp one cycle longer or shorter breaks the run there, and the cut comes
# 20 references later. The ramp starts again after the blanking, so the
# hold's steps also come every 3 cycles, and it lasts well beyond the hold.
CUT_HOLD_RAMP  = 1232
CUT_HOLD_RUNS  = 3
CUT_HOLD_ZEROS = 150
CUT_HOLD_AFTER = 1600
CUT_HOLD_DC    = 1500


def run_cut_hold(taps):
    name = f"cut_hold_{taps}"
    cfg = level_config(taps, frame=0x0F01, timing_word=0x0000_1F00)
    levels = Levels(LEVEL_START)
    levels.hold(LEVEL_LEAD)
    levels.ramp(CUT_HOLD_RAMP, LEVEL_SLOPE)
    blank_first = len(levels.adc)
    for run in range(CUT_HOLD_RUNS):
        levels.blank(CUT_HOLD_ZEROS)
        if run < CUT_HOLD_RUNS - 1:
            levels.ramp(1, LEVEL_SLOPE)
    blank_end = len(levels.adc)
    levels.value = LEVEL_START
    levels.ramp(CUT_HOLD_AFTER, LEVEL_SLOPE)
    levels.hold(CUT_HOLD_DC)
    case, trace, steps = level_case(name, cfg, levels.adc)

    def stop(message):
        sys.exit(f"generate.py: {name}: {message}")

    # Cut one to five references into the second block
    loads = [k for k, step in enumerate(steps) if step["hold"] == CUT_RESTART_SLOTS]
    if not loads:
        stop("no cut inside the segment")
    cut = loads[0] - 1
    refs = frame_references(trace["sync"])[0]
    if not BLOCK_REFS + 1 <= refs <= BLOCK_REFS + 5:
        stop(f"the cut frame holds {refs} references, not {BLOCK_REFS + 1} to {BLOCK_REFS + 5}")

    # Acquired on the hold's first free step, and not before it
    free = next(k for k in range(cut + 1, len(steps)) if steps[k]["hold"] == 0)
    acquired = [event["step"] for event in trace["sync"] if event.get("name") == "acquired"]
    if [step for step in acquired if step > cut][:1] != [free]:
        stop(f"the hold's first free step {free} acquires no frame (acquisitions at {acquired})")

    # W at its clamp on the ramp ahead of the blanking and through the hold
    free_cycle = steps[free]["issue"]
    ramp_start = LEVEL_LEAD + SETTLE_CYCLES
    off = [(cycle, step) for cycle, step in loop_updates(cfg, trace)
           if (ramp_start <= cycle < blank_first or blank_end + SETTLE_CYCLES <= cycle <= free_cycle)
           and step != W_CLAMP]
    if off:
        stop(f"W is {off[0][1]}, not {W_CLAMP}, at cycle {off[0][0]}")
    case.notes.append(f"cut after {refs} references at cycle {steps[cut]['issue']}, "
                      f"first free step {free_cycle - steps[cut]['issue']} cycles later")
    return case


# The integrator (KI 0) runs to its clamp on the ramp, and the ramp then
# reaches the start level, so the start estimate loads the NCO while W is
# 3,072 and symbols come 2 and 4 cycles apart in turn. With a lead of 413
# cycles the load makes a third symbol 2 cycles after two such, and two
# references come 4 cycles apart. A lead of 400 cycles gives references 5
# cycles apart, and one of 405 gives symbols 1 cycle apart.
START_LOAD_LEAD     = 413
START_LOAD_CYCLES   = 3000
START_LOAD_POSITION = 4055
START_LOAD_SPACING  = 4
SYMBOL_SPACING      = 2


def symbol_arrivals(cfg, trace):
    """Cycle of every symbol at the timing unit's output, 8 cycles after its
    sample, or 9 for the second interpolant of the sample"""
    loop = timing.TimingLoop(cfg)
    arrivals = []
    for beat in trace["rrc"]:
        if beat.get("eos"):
            loop.segment_end()
            continue
        _, symbols = loop.take(beat["i"], beat["q"], (beat["rok"], beat.get("fill", 0), beat["cycle"]))
        for _ in symbols:
            second = loop.interpolants == 2 and not loop.symbol_next
            arrivals.append(beat["cycle"] + 8 + int(second))
    return arrivals, loop.starts


def run_start_load(taps):
    name = f"start_load_{taps}"
    cfg = level_config(taps, frame=0x0F00, timing_word=0x0040_001F)
    levels = Levels(LEVEL_START)
    levels.hold(START_LOAD_LEAD)
    levels.ramp(START_LOAD_CYCLES - START_LOAD_LEAD, LEVEL_SLOPE)
    case, trace, _ = level_case(name, cfg, levels.adc)

    def stop(message):
        sys.exit(f"generate.py: {name}: {message}")

    # One load, at position 4,055 and kind symbol, with W at its clamp
    arrivals, starts = symbol_arrivals(cfg, trace)
    if len(starts) != 1:
        stop(f"{len(starts)} start estimates loaded, not 1")
    position = starts[0]["tau"] % (2 * timing.ONE_SAMPLE)
    if position != START_LOAD_POSITION:
        stop(f"the NCO is loaded with {position}, not {START_LOAD_POSITION}")
    updates = loop_updates(cfg, trace)
    sample_cycles = [beat["cycle"] for beat in trace["rrc"] if "i" in beat]
    load = sample_cycles[starts[0]["sample"] + timing.LINE_SAMPLES]
    near = [step for cycle, step in updates if abs(cycle - load) <= 2 * SETTLE_CYCLES]
    if not near or any(step != W_CLAMP for step in near):
        stop(f"W is not {W_CLAMP} around the load at cycle {load}")

    # Symbols at least 2 cycles apart, as the timing unit's port allows
    closest_symbols = min(later - earlier for earlier, later in zip(arrivals, arrivals[1:]))
    if closest_symbols != SYMBOL_SPACING:
        stop(f"symbols come at least {closest_symbols} cycles apart, not {SYMBOL_SPACING}")

    # References reach the gate's output 4 cycles apart at the load. A step
    # decides its slot when the slot's 63rd successor arrives, and the
    # frames follow one another without a gap.
    acquired = [event["step"] for event in trace["sync"] if event.get("name") == "acquired"]
    if len(acquired) != 1:
        stop(f"{len(acquired)} frames acquired, not 1")
    refs = sum(1 for event in trace["sync"] if event["kind"] == "ref")
    decided = [arrivals[step + sync.DECISION_DELAY]
               for step in range(acquired[0], acquired[0] + 2 * refs, 2)]
    closest = min((later - earlier, earlier) for earlier, later in zip(decided, decided[1:]))
    if closest[0] != START_LOAD_SPACING:
        stop(f"references come at least {closest[0]} cycles apart, not {START_LOAD_SPACING}")
    if abs(closest[1] - load) > 2 * SETTLE_CYCLES:
        stop(f"the closest references come at cycle {closest[1]}, away from the load at {load}")
    case.notes.append(f"load at cycle {load}, references decided at cycles {closest[1]} "
                      f"and {closest[1] + closest[0]}")
    return case


RUNS = {
    "workload":    run_workload,
    "ppm_plus":    lambda: run_ppm("ppm_plus", 200.0),
    "ppm_minus":   lambda: run_ppm("ppm_minus", -200.0),
    "idle":        run_idle,
    "partial":     run_partial,
    "gaps":        run_gaps,
    "lock":        run_lock,
    "sreset":      run_sreset,
    "hreset":      run_hreset,
    "regs":        run_regs,
    "resets_both": run_resets_both,
    "edge":        run_edge,
    "preamble_echo": run_preamble_echo,
    "eos_twice":     run_eos_twice,
    "eos_locked":    run_eos_locked,
    "preamble_change_13": lambda: run_preamble_change(13),
    "preamble_change_25": lambda: run_preamble_change(25),
    "cut_hold_13":   lambda: run_cut_hold(13),
    "cut_hold_25":   lambda: run_cut_hold(25),
    "start_load_13": lambda: run_start_load(13),
    "start_load_25": lambda: run_start_load(25),
}

# ======================================================================
# Corrupted copies
# ======================================================================

# Each kind damages one run's files in a copy, and the bench must then fail
CORRUPTIONS = {
    "beat":      ("workload", "expect.hex", "flip bit 0 of beat 100"),
    "extra":     ("workload", "info.hex", "expect five beats fewer"),
    "missing":   ("idle", "expect.hex", "add three beats that never come"),
    "counter":   ("gaps", "info.hex", "one symbol more in SYMBOLS"),
    "latency":   ("workload", "expect.hex", "beat 1000 depends on a sample 4,000 cycles earlier"),
    "early":     ("workload", "expect.hex", "beat 300 depends on a sample 6,000 cycles later"),
    "readback":  ("regs", "config.hex", "FLOOR reads back another value"),
    "watchdog":  ("lock", "info.hex", "watchdog of 2,000 cycles"),
    "sent":      ("ppm_plus", "info.hex", "one symbol more sent"),
    "silent":    ("idle", "info.hex", "only the first 10 beats expected"),
    "spacing":   ("ppm_plus", "info.hex", "beats at least 7 cycles apart"),
}


def read_lines(folder, run, name):
    with open(os.path.join(folder, run, name)) as source:
        return source.read().splitlines()


def info_set(lines, index, change):
    for k, line in enumerate(lines):
        if line.startswith(f"@{index:02x} "):
            value = change(int(line.split()[1], 16)) & 0xFFFF_FFFF
            lines[k] = f"@{index:02x} {value:08x}" + line[12:]
    return lines


def beat_set(lines, index, change):
    k = index + 1
    word = int(lines[k], 16)
    lines[k] = f"{change(word):032x}"
    return lines


def corrupt(kind, folder, out):
    run, name, _ = CORRUPTIONS[kind]
    target = os.path.join(out, run)
    os.makedirs(target, exist_ok=True)
    for file in ("adc.hex", "expect.hex", "config.hex", "info.hex"):
        lines = read_lines(folder, run, file)
        if file == name:
            if kind == "beat":
                lines = beat_set(lines, 100, lambda word: word ^ 1)
            elif kind == "extra":
                lines = info_set(lines, INFO_BEATS, lambda value: value - 5)
            elif kind == "missing":
                lines += [lines[-1]] * 3
            elif kind == "counter":
                lines = info_set(lines, INFO_COUNTS + 5, lambda value: value + 1)
            elif kind == "latency":
                lines = beat_set(lines, 1000, lambda word: word - (4000 << 96))
            elif kind == "early":
                lines = beat_set(lines, 300, lambda word: word + (6000 << 96))
            elif kind == "readback":
                for k, line in enumerate(lines):
                    if line[1:4] == f"{REGISTER_ADDR['FLOOR']:03x}":
                        lines[k] = line[:12] + f"{int(line[12:], 16) ^ 1:08x}"
            elif kind == "watchdog":
                lines = info_set(lines, INFO_WATCHDOG, lambda value: 2000)
            elif kind == "sent":
                lines = info_set(lines, INFO_SENT, lambda value: value + 1)
            elif kind == "silent":
                lines = info_set(lines, INFO_BEATS, lambda value: 10)
            elif kind == "spacing":
                lines = info_set(lines, INFO_BEAT_SPACING, lambda value: 7)
        if kind == "missing" and file == "info.hex":
            lines = info_set(lines, INFO_BEATS, lambda value: value + 3)
        with open(os.path.join(target, file), "w") as sink:
            sink.write("\n".join(lines) + "\n")
    return run

# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected output")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--corrupt", choices=sorted(CORRUPTIONS),
                        help="write a damaged copy of one run's files to --out instead")
    args = parser.parse_args()

    if args.corrupt:
        folder = os.path.dirname(os.path.abspath(__file__))
        run = corrupt(args.corrupt, folder, args.out)
        print(f"{run} {args.corrupt}: {CORRUPTIONS[args.corrupt][2]}")
        return

    for name in args.runs or RUNS:
        case = RUNS[name]()
        segment_cycles = sum(len(adc) for adc, _, _, _ in case.segments)
        case.info.setdefault(INFO_DRAIN_CYCLES, 12000)
        case.info.setdefault(INFO_IDLE_CYCLES, 0)
        case.info.setdefault(INFO_EVENT_ADC, 0)
        case.info.setdefault(INFO_STEADY_FIRST, 0)
        case.info.setdefault(INFO_STEADY_LAST, 0)
        case.info.setdefault(INFO_FLOOR_ALT, case.config["FLOOR"])
        case.info.setdefault(INFO_EARLY, 0)
        case.info.setdefault(INFO_BEAT_SPACING, BEAT_SPACING)
        case.info[INFO_WATCHDOG] = segment_cycles + case.info[INFO_IDLE_CYCLES] + 60000
        words, beats = write_case(case, args.out)
        for adc, segment_beats, counts, sent in case.segments:
            if sent is not None and sent != len(segment_beats):
                case.notes.append(f"model gives {len(segment_beats)} symbols, {sent} were sent")
        notes = "; ".join(case.notes)
        print(f"{name:12s} {segment_cycles:7d} cycles {words:6d} words {beats:6d} beats  {notes}")


if __name__ == "__main__":
    main()

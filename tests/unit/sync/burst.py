# ----------------------------------------------------------------------
# burst.py    ADC bursts through the front-end models
# ----------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

from ddc import ddc  # noqa: E402
from rrc import rrc  # noqa: E402
from timing import timing  # noqa: E402

# ======================================================================
# Signal settings
# ======================================================================

SAMPLES_PER_SYMBOL = 8
ROLLOFF            = 0.25
SPAN               = 8
REFERENCE          = 660.0
QUANTUM_SHARE      = 0.05
NOISE              = 4.0
NCO_QUARTER        = 1 << 30
TIMING_RESET       = 0x00400E14
COEF_PEAK          = 0.9


def root_raised_cosine(t, rolloff=ROLLOFF):
    if abs(t) < 1e-9:
        return 1.0 - rolloff + 4.0 * rolloff / math.pi
    if abs(abs(4.0 * rolloff * t) - 1.0) < 1e-9:
        return rolloff / math.sqrt(2.0) * (
            (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * rolloff))
            + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * rolloff)))
    return (math.sin(math.pi * t * (1.0 - rolloff))
            + 4.0 * rolloff * t * math.cos(math.pi * t * (1.0 + rolloff))) / (
        math.pi * t * (1.0 - (4.0 * rolloff * t) ** 2))


# ======================================================================
# Matched filter
# ======================================================================

def coefficients(taps):
    """Receive RRC at two samples per symbol, peak tap COEF_PEAK."""
    middle = (taps - 1) / 2.0
    values = [root_raised_cosine((k - middle) / 2.0) for k in range(taps)]
    scale = COEF_PEAK / max(values)
    return [int(round(v * scale * 32768)) & 0xFFFF for v in values]


# ======================================================================
# Symbols and ADC cycles
# ======================================================================

def frame_symbols(rng, turns, frame_slots, count, first_slot=0):
    symbols = []
    sigma = REFERENCE * QUANTUM_SHARE
    for slot in range(first_slot, first_slot + count):
        position = slot % frame_slots
        if position % 2 == 0:
            index = position // 2
            quarter = turns[index] if index < len(turns) else 0
            symbols.append(REFERENCE * 1j ** quarter)
        else:
            symbols.append(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
    return symbols


def adc_burst(symbols, offset, ppm, seed, lead_cycles=0, gap_cycles=2000, tail=0.5):
    """Symbol k is centred at 2 lead + 8 (offset + k period) samples.
    The valid ends at the first cycle boundary at least tail periods
    after the last centre."""
    rng = random.Random(seed + 7)
    period = SAMPLES_PER_SYMBOL / (1.0 + ppm * 1e-6)
    lead = 2 * lead_cycles
    first = lead + SAMPLES_PER_SYMBOL * offset
    end = first + (len(symbols) - 1 + tail) * period
    valid_to = 2 * int(math.ceil(end / 2.0))
    samples = []
    for n in range(valid_to):
        value = 0j
        centre = int((n - first) / period)
        for k in range(max(0, centre - SPAN - 1), min(len(symbols), centre + SPAN + 2)):
            t = (n - first) / period - k
            if abs(t) <= SPAN:
                value += symbols[k] * root_raised_cosine(t)
        carrier = cmath.exp(1j * math.pi / 2.0 * n)
        x = (value * carrier).real + rng.gauss(0.0, NOISE)
        samples.append(max(-2048, min(2047, int(math.floor(x + 0.5)))))
    cycles = [(1, samples[2 * j], samples[2 * j + 1]) for j in range(len(samples) // 2)]
    cycles += [(0, 0, 0)] * gap_cycles
    return cycles


def front_end(cycles, taps=17, timing_word=TIMING_RESET):
    cfg = {'CTRL': 1, 'NCO_FREQ': NCO_QUARTER, 'COEF': coefficients(taps),
           'TIMING': timing_word}
    symbols = timing(cfg, rrc(cfg, ddc(cfg, cycles)))
    return cfg, symbols

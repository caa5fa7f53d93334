# ----------------------------------------------------------------------
# stimulus.py    Matched-filter test signal at two samples per symbol
# ----------------------------------------------------------------------

import math
import random

# ======================================================================
# Pulse
# ======================================================================

def raised_cosine(t, rolloff):
    if abs(t) < 1e-12:
        return 1.0
    if rolloff > 0 and abs(abs(t) - 1.0 / (2.0 * rolloff)) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi / (2.0 * rolloff)) / (math.pi / (2.0 * rolloff))
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * rolloff * t) / (1.0 - (2.0 * rolloff * t) ** 2)


# ======================================================================
# Symbols and samples
# ======================================================================

def symbols(count, amplitude, quantum_share, seed):
    rng = random.Random(seed)
    values = []
    for k in range(count):
        if k % 2 == 0:
            values.append(complex(amplitude, 0.0))
        else:
            sigma = amplitude * quantum_share
            values.append(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma)))
    return values


def samples(count, amplitude=8192.0, offset=0.3, ppm=0.0, rolloff=0.25,
            quantum_share=0.05, noise_share=0.01, drift=2e-4, seed=1, span=8):
    """Complex samples at two per symbol, rounded to 16 bits.

    offset is the time of symbol 0 in symbols and ppm the transmitter's
    symbol clock error (positive is faster). drift is the reference phase
    change per symbol in radians.
    """
    rng = random.Random(seed + 1000)
    period = 1.0 / (1.0 + ppm * 1e-6)
    symbol_count = int(count / 2 * (1.0 + ppm * 1e-6)) + 2 * span + 4
    data = symbols(symbol_count, amplitude, quantum_share, seed)
    out = []
    for n in range(count):
        t = n / 2.0
        centre = int(round((t - offset) / period))
        value = 0j
        for j in range(centre - span, centre + span + 1):
            if 0 <= j < symbol_count:
                phase = drift * j
                rotation = complex(math.cos(phase), math.sin(phase))
                value += data[j] * rotation * raised_cosine(t - offset - j * period, rolloff)
        sigma = amplitude * noise_share
        value += complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
        i = max(-32768, min(32767, int(math.floor(value.real + 0.5))))
        q = max(-32768, min(32767, int(math.floor(value.imag + 0.5))))
        out.append((i, q))
    return out


def timing_error(sample_index, mu, offset, ppm, symbol_index):
    """Error in samples of an on-time interpolant against symbol symbol_index."""
    period = 1.0 / (1.0 + ppm * 1e-6)
    position = (sample_index - 2) + mu / 4096.0
    ideal = 2.0 * (offset + symbol_index * period)
    return position - ideal

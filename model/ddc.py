# ----------------------------------------------------------------------
# ddc.py    Bit-exact model of the down-converter
# ----------------------------------------------------------------------

import math
import os
import re

# ======================================================================
# Constants
# ======================================================================

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'rtl')


def rtl_constant(file_name, name):
    with open(os.path.join(RTL, file_name)) as handle:
        for line in handle:
            match = re.match(rf'\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;', line)
            if match:
                return int(match.group(1))
    raise KeyError(name)


FLUSH_CYCLES   = rtl_constant('prfe_pkg.sv', 'FLUSH_CYCLES')
RESTART_CYCLES = rtl_constant('prfe_pkg.sv', 'RESTART_CYCLES')
CLEAR_CYCLES   = rtl_constant('prfe_ddc.sv', 'CLEAR_CYCLES')

PHASE_BITS     = 10
TABLE_SIZE     = 1 << (PHASE_BITS - 2)
AMPLITUDE      = 2047

CIC_TAPS       = (1, 3, 6, 10, 12, 12, 10, 6, 3, 1)
OUTPUT_SHIFT   = 13

MASK32         = (1 << 32) - 1


# ======================================================================
# Rounding and range
# ======================================================================

def round_half_up(numerator, shift):
    return (numerator + (1 << (shift - 1))) >> shift


def narrow16(value):
    assert -32768 <= value <= 32767
    return value


# ======================================================================
# Sine table
# ======================================================================

def quarter_table():
    table = []
    for address in range(TABLE_SIZE):
        angle = 2.0 * math.pi * (2 * address + 1) / (8 * TABLE_SIZE)
        table.append(math.floor(AMPLITUDE * math.sin(angle) + 0.5))
    return table


QUARTER = quarter_table()


def sine(index):
    index &= (1 << PHASE_BITS) - 1
    quadrant = index >> (PHASE_BITS - 2)
    address = index & (TABLE_SIZE - 1)
    if quadrant & 1:
        address = TABLE_SIZE - 1 - address
    value = QUARTER[address]
    if quadrant & 2:
        value = -value
    return value


def phase_index(phase):
    return (phase & MASK32) >> (32 - PHASE_BITS)


# ======================================================================
# Down-converter
# ======================================================================

def ddc(cfg, adc):
    frequency = cfg['NCO_FREQ'] & MASK32
    run = cfg['CTRL'] & 1

    quarter_turn = 1 << (PHASE_BITS - 2)
    half_turn = 1 << (PHASE_BITS - 1)

    stream = []
    mixed_i = []
    mixed_q = []
    taken = 0
    held = True
    flush_count = 0
    clear_cycle = None

    for cycle, (valid, data0, data1) in enumerate(adc):

        # Sample, flush zero or hold
        last = False
        if valid and run:
            samples = (data0, data1)
            fill = 0
            flush_count = 0
            held = False
        elif not held:
            samples = (0, 0)
            fill = 1
            flush_count += 1
            last = flush_count >= FLUSH_CYCLES and taken % 2 == 1
            if flush_count == CLEAR_CYCLES:
                clear_cycle = cycle
        else:
            continue

        # Restart tag, cleared from the CLEAR_CYCLES-th zero of a gap
        if clear_cycle is None or cycle - clear_cycle >= RESTART_CYCLES:
            rok = 1
        else:
            rok = 0

        # Mixer
        for offset, sample in enumerate(samples):
            index = phase_index((2 * taken + offset) * frequency)
            mixed_i.append(sample * sine(index + quarter_turn))
            mixed_q.append(sample * sine(index + half_turn))

        # Decimator, one output per two cycles
        if taken % 2 == 1:
            newest = len(mixed_i) - 1
            sum_i = 0
            sum_q = 0
            for j, weight in enumerate(CIC_TAPS):
                if newest - j >= 0:
                    sum_i += weight * mixed_i[newest - j]
                    sum_q += weight * mixed_q[newest - j]
            stream.append({
                'i': narrow16(round_half_up(sum_i, OUTPUT_SHIFT)),
                'q': narrow16(round_half_up(sum_q, OUTPUT_SHIFT)),
                'rok': rok,
                'fill': fill,
                'cycle': cycle,
            })
            del mixed_i[:-len(CIC_TAPS)]
            del mixed_q[:-len(CIC_TAPS)]

        taken += 1

        if last:
            stream.append({'eos': True, 'cycle': cycle})
            held = True

    return stream

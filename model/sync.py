# ----------------------------------------------------------------------
# sync.py    Frame synchronizer and gate, reference model
# ----------------------------------------------------------------------

from ddc import rtl_constant

BLOCK_PAIRS    = 256
PREAMBLE_REFS  = 32
TRIGGER_OFFSET = 2 * PREAMBLE_REFS - 2
DECISION_DELAY = TRIGGER_OFFSET + 1
MISS_HOLD      = 63
CUT_HOLD       = rtl_constant('prfe_pkg.sv', 'CUT_RESTART_SLOTS')
ENERGY_BITS    = 8
DEFAULT_TAPS   = 17


def negate(x):
    return 32767 if x == -32768 else -x


def unturn(i, q, turns):
    if turns == 0:
        return i, q
    if turns == 1:
        return q, negate(i)
    if turns == 2:
        return negate(i), negate(q)
    return negate(q), i


def coarse(x):
    return (x + 128) >> 8


def cut_slots(taps):
    return (4 * taps + 25) // 16


def settings(cfg):
    frame = cfg.get('FRAME', 0x203)
    corr = cfg.get('CORR', 0x80) & 0xFF
    preamble = ((cfg.get('PREAMBLE1', 0) & 0xFFFFFFFF) << 32) \
        | (cfg.get('PREAMBLE0', 0) & 0xFFFFFFFF)
    turns = [(preamble >> (2 * k)) & 3 for k in range(PREAMBLE_REFS)]
    frame_slots = 2 * BLOCK_PAIRS * ((frame & 0xF) + 1)
    miss_limit = ((frame >> 8) & 0xF) or 1
    taps = len(cfg['COEF']) if 'COEF' in cfg else DEFAULT_TAPS
    return frame_slots, miss_limit, corr, turns, cut_slots(taps)


def window(segment, start, turns):
    c_i = 0
    c_q = 0
    energy = 0
    for k in range(PREAMBLE_REFS):
        beat = segment[start + 2 * k]
        v_i = coarse(beat['i'])
        v_q = coarse(beat['q'])
        r_i, r_q = unturn(v_i, v_q, turns[k])
        c_i += r_i
        c_q += r_q
        energy += v_i * v_i + v_q * v_q
    return c_i * c_i + c_q * c_q, energy


def scale_pair(first, second):
    shift = max(0, max(first, second).bit_length() - ENERGY_BITS)
    if shift == 0:
        return first, second
    half = 1 << (shift - 1)
    return (first + half) >> shift, (second + half) >> shift


def sync(cfg, stream, steps=None):
    """Gate events, and the cut hold and issuing cycle of each gate step into steps"""
    frame_slots, miss_limit, corr, turns, cut = settings(cfg)
    events = []
    step = -1
    locked = False
    position = 0
    misses = 0
    frame = 0
    segment = []
    windows = {}
    fill_run = 0
    miss_hold = 0
    cut_hold = 0

    for beat in stream:

        # End of segment
        if beat.get('eos'):
            if locked:
                events.append({'kind': 'frame_end'})
                events.append({'kind': 'event', 'name': 'gap'})
                frame = (frame + 1) & 0xFFF
                locked = False
            segment = []
            windows = {}
            fill_run = 0
            miss_hold = 0
            cut_hold = 0
            continue

        segment.append(beat)
        newest = len(segment) - 1
        fill_run = fill_run + 1 if beat.get('fill', 0) else 0
        if newest >= TRIGGER_OFFSET:
            windows[newest - TRIGGER_OFFSET] = window(segment, newest - TRIGGER_OFFSET, turns)
        if newest < DECISION_DELAY:
            continue

        # Decision for slot s, one slot after its own window
        start = newest - DECISION_DELAY
        magnitude, energy = windows.pop(start)
        next_magnitude, next_energy = windows[start + 1]
        found = 8 * magnitude > corr * energy
        scaled, next_scaled = scale_pair(energy, next_energy)
        peak = magnitude * next_scaled >= next_magnitude * scaled
        symbol = segment[start]
        acquired = False
        miss_blocked = miss_hold > 0
        if miss_blocked:
            miss_hold -= 1
        step += 1
        hold = cut_hold
        if steps is not None:
            steps.append({'hold': hold, 'issue': beat.get('issue')})
        cut_blocked = cut_hold > 0
        if cut_blocked:
            cut_hold -= 1

        # Flush reached the slot
        if fill_run >= cut + DECISION_DELAY + 1:
            if locked:
                events.append({'kind': 'frame_end'})
                events.append({'kind': 'event', 'name': 'gap'})
                frame = (frame + 1) & 0xFFF
                locked = False
                cut_hold = CUT_HOLD
            continue

        # Search
        if not locked:
            if not (found and peak):
                continue
            # A miss in the cut hold is also counted as refused
            if not segment[newest]['rok'] or cut_blocked:
                if not miss_blocked:
                    events.append({'kind': 'event', 'name': 'missed', 'refused': cut_blocked,
                                   'hold': hold, 'step': step})
                    miss_hold = MISS_HOLD
                continue
            events.append({'kind': 'event', 'name': 'acquired', 'step': step})
            locked = True
            acquired = True
            position = 0
            misses = 0

        # Preamble check of a continued frame
        elif position == 0:
            frame = (frame + 1) & 0xFFF
            if found:
                misses = 0
            elif fill_run >= cut + 2:

                # Window reaches the flush
                events.append({'kind': 'frame_end'})
                events.append({'kind': 'event', 'name': 'gap'})
                locked = False
                continue
            else:
                misses += 1
                events.append({'kind': 'event', 'name': 'preamble_miss'})
                if misses >= miss_limit:
                    events.append({'kind': 'event', 'name': 'lock_lost'})
                    events.append({'kind': 'frame_end'})
                    locked = False
                    continue

        # Gate
        if position % 2 == 0:
            index = position // 2
            preamble = index < PREAMBLE_REFS
            i, q = symbol['i'], symbol['q']
            if preamble:
                i, q = unturn(i, q, turns[index])
            events.append({'kind': 'ref', 'i': i, 'q': q,
                           'acq': int(acquired), 'first': int(position == 0),
                           'preamble': int(preamble), 'frame': frame,
                           'rok': symbol['rok'], 'cycle': symbol['cycle']})
        else:
            events.append({'kind': 'q', 'i': symbol['i'], 'q': symbol['q'],
                           'rok': symbol['rok'], 'cycle': symbol['cycle']})
        position = 0 if position == frame_slots - 1 else position + 1

    return events

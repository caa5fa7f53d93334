# ----------------------------------------------------------------------
# sync.py    Frame synchronizer and gate, reference model
# ----------------------------------------------------------------------

BLOCK_PAIRS = 256
PREAMBLE_REFS = 32
TRIGGER_OFFSET = 2 * PREAMBLE_REFS - 2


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


def settings(cfg):
    frame = cfg.get('FRAME', 0x203)
    corr = cfg.get('CORR', 0x80) & 0xFF
    preamble = ((cfg.get('PREAMBLE1', 0) & 0xFFFFFFFF) << 32) \
        | (cfg.get('PREAMBLE0', 0) & 0xFFFFFFFF)
    turns = [(preamble >> (2 * k)) & 3 for k in range(PREAMBLE_REFS)]
    frame_slots = 2 * BLOCK_PAIRS * ((frame & 0xF) + 1)
    miss_limit = ((frame >> 8) & 0xF) or 1
    return frame_slots, miss_limit, corr, turns


def detect(segment, start, corr, turns):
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
    return 8 * (c_i * c_i + c_q * c_q) > corr * energy


def sync(cfg, stream):
    frame_slots, miss_limit, corr, turns = settings(cfg)
    events = []
    locked = False
    position = 0
    misses = 0
    frame = 0
    segment = []

    for beat in stream:

        # End of segment
        if beat.get('eos'):
            if locked:
                events.append({'kind': 'frame_end'})
                events.append({'kind': 'event', 'name': 'gap'})
                frame = (frame + 1) & 0xFFF
                locked = False
            segment = []
            continue

        segment.append(beat)
        newest = len(segment) - 1
        if newest < TRIGGER_OFFSET:
            continue
        start = newest - TRIGGER_OFFSET
        found = detect(segment, start, corr, turns)
        symbol = segment[start]
        acquired = False

        # Search
        if not locked:
            if not found:
                continue
            if not segment[newest]['rok']:
                events.append({'kind': 'event', 'name': 'missed'})
                continue
            events.append({'kind': 'event', 'name': 'acquired'})
            locked = True
            acquired = True
            position = 0
            misses = 0

        # Preamble check of a continued frame
        elif position == 0:
            frame = (frame + 1) & 0xFFF
            if found:
                misses = 0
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

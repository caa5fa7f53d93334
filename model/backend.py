# ----------------------------------------------------------------------
# backend.py    Phase estimator, symbol store and derotator model
# ----------------------------------------------------------------------

BLOCK_REFS = 256
PREAMBLE_REFS = 32
RELEASE_DEPTH = 400

ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
          652, 326, 163, 81, 41, 20, 10, 5]
GAIN_INVERSE = 39797


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def compensate(value):
    return (value * GAIN_INVERSE + (1 << 17)) >> 18


# ----------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------

def vector(i, q):
    if i < 0:
        x, y, z = -4 * i, -4 * q, 0x80000
    else:
        x, y, z = 4 * i, 4 * q, 0
    for j, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> j), y - (x >> j), z + angle
        else:
            x, y, z = x - (y >> j), y + (x >> j), z - angle
        x = signed(x, 20)
        y = signed(y, 20)
        z &= 0xFFFFF
    phase = ((z + 8) >> 4) & 0xFFFF
    magnitude = min(65535, compensate(x))
    return phase, magnitude


def rotate(i, q, phase):
    if ((phase >> 15) ^ (phase >> 14)) & 1:
        x, y, z = -4 * i, -4 * q, signed(phase ^ 0x8000, 16) << 4
    else:
        x, y, z = 4 * i, 4 * q, signed(phase, 16) << 4
    for j, angle in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x + (y >> j), y - (x >> j), z - angle
        else:
            x, y, z = x - (y >> j), y + (x >> j), z + angle
        x = signed(x, 20)
        y = signed(y, 20)
        z = signed(z, 20)
    return saturate16(compensate(x)), saturate16(compensate(y))


# ----------------------------------------------------------------------
# Kalman passes
# ----------------------------------------------------------------------

def scaled(gain, value):
    return (value * gain + (1 << 15)) >> 16


def smooth(block, gain):
    forward = block['forward']
    last = len(forward) - 1
    state = forward[last]
    phases = [0] * len(forward)
    for k in range(last, -1, -1):
        difference = 0 if k == last else signed(state - forward[k], 18)
        state = (forward[k] + scaled(gain, difference)) & 0x3FFFF
        phases[k] = ((state + 2) >> 2) & 0xFFFF
    block['smoothed'] = phases


# ----------------------------------------------------------------------
# Block accounting
# ----------------------------------------------------------------------

def new_block(event):
    return {'forward': [], 'magnitude': [], 'frame': event['frame'] & 0xFFF,
            'first': event['first'], 'closed': False, 'tail_closed': False,
            'tail_symbol': 0, 'frame_last': 0, 'gap_end': 0}


def close_tail(block, symbol_seen, frame_last, gap_end):
    block['closed'] = True
    block['tail_closed'] = True
    block['tail_symbol'] = symbol_seen
    block['frame_last'] = frame_last
    block['gap_end'] = gap_end


def account(cfg, events):
    gain = cfg.get('GAIN', 0x70002000)
    forward_gain = gain & 0xFFFF
    floor = cfg.get('FLOOR', 0) & 0xFFFF
    blocks = []
    symbols = []
    flushed = 0
    current = None
    symbol_seen = 0
    load = True
    state = 0

    for event in events:
        kind = event.get('kind')
        if kind == 'ref':
            phase, magnitude = vector(event['i'], event['q'])
            if event['acq']:
                load = True
            if magnitude >= floor:
                if load:
                    state = phase << 2
                    load = False
                else:
                    innovation = signed((phase << 2) - state, 18)
                    state = (state + scaled(forward_gain, innovation)) & 0x3FFFF
            if current is None or current['closed']:
                if current is not None and not current['tail_closed']:
                    close_tail(current, symbol_seen, event['first'], 0)
                current = new_block(event)
                blocks.append(current)
            current['forward'].append(state)
            current['magnitude'].append(magnitude)
            if len(current['forward']) == BLOCK_REFS:
                current['closed'] = True
            symbol_seen = 0
        elif kind == 'q':
            if current is None or current['tail_closed']:
                raise ValueError('quantum symbol without a reference before it')
            if symbol_seen:
                raise ValueError('two quantum symbols without a reference between')
            symbols.append({'i': event['i'], 'q': event['q'], 'cycle': event['cycle'],
                            'block': len(blocks) - 1,
                            'k': len(current['forward']) - 1})
            symbol_seen = 1
        elif kind == 'frame_end':
            if current is not None and not current['tail_closed']:
                close_tail(current, symbol_seen, 1, 1)
            flushed = len(symbols)

    for block in blocks:
        if block['closed']:
            smooth(block, gain >> 16)
    return blocks, symbols, flushed


# ----------------------------------------------------------------------
# Release and derotation
# ----------------------------------------------------------------------

def released(blocks, symbols, flushed, n):
    symbol = symbols[n]
    index = symbol['block']
    block = blocks[index]
    k = symbol['k']
    length = len(block['forward'])
    if n + RELEASE_DEPTH >= len(symbols) and n >= flushed:
        return False
    if not block['closed']:
        return False
    if k >= length - 2 and not block['tail_closed']:
        return False
    if k == length - 1 and not block['gap_end']:
        if index + 1 >= len(blocks) or not blocks[index + 1]['closed']:
            return False
    return True


def derotate(blocks, symbol, floor):
    block = blocks[symbol['block']]
    k = symbol['k']
    length = len(block['forward'])
    count = length - 1 + block['tail_symbol']
    p0 = block['smoothed'][k]
    m0 = block['magnitude'][k]
    edge = k == length - 1 and block['gap_end']
    if edge:
        p1, m1 = p0, m0
    elif k < length - 1:
        p1, m1 = block['smoothed'][k + 1], block['magnitude'][k + 1]
    else:
        following = blocks[symbol['block'] + 1]
        p1, m1 = following['smoothed'][0], following['magnitude'][0]

    difference = signed(p1 - p0, 16)
    mean = (p0 + ((difference + 1) >> 1)) & 0xFFFF
    magnitude = (m0 + m1 + 1) >> 1
    i, q = rotate(symbol['i'], symbol['q'], mean)

    weak = int(m0 < floor or m1 < floor)
    preamble = int(block['first'] and k < PREAMBLE_REFS)
    first = int(block['first'] and k == 0)
    tdata = ((i & 0xFFFF) | (q & 0xFFFF) << 16 | magnitude << 32
             | block['frame'] << 48 | weak << 60 | int(edge) << 61
             | preamble << 62 | first << 63)
    tlast = int(block['frame_last'] and k == count - 1)
    return {'tdata': tdata, 'tlast': tlast, 'cycle': symbol['cycle']}


def backend(cfg, events):
    floor = cfg.get('FLOOR', 0) & 0xFFFF
    blocks, symbols, flushed = account(cfg, events)
    beats = []
    for n, symbol in enumerate(symbols):
        if not released(blocks, symbols, flushed, n):
            break
        beats.append(derotate(blocks, symbol, floor))
    return beats

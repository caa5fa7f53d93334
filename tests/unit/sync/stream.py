# ----------------------------------------------------------------------
# stream.py    Symbol streams for the synchronizer unit test
# ----------------------------------------------------------------------

import cmath
import math
import random

REFERENCE = 12000
QUANTUM = 500
NOISE = 300
FLUSH_SLOTS = 80
FILL_AHEAD = 5


def clip(x):
    return max(-32768, min(32767, int(round(x))))


class Source:

    def __init__(self, rng, turns, frame_blocks):
        self.rng = rng
        self.turns = turns
        self.frame_slots = 512 * frame_blocks
        self.phase = rng.uniform(0, 2 * math.pi)
        self.drift = rng.uniform(-2e-3, 2e-3)
        self.slots = []
        self.rok = 1

    def add(self, value):
        self.phase += self.drift
        value *= cmath.exp(1j * self.phase)
        value += complex(self.rng.gauss(0, NOISE), self.rng.gauss(0, NOISE))
        self.slots.append((clip(value.real), clip(value.imag), self.rok, 0))

    def noise(self, count):
        for _ in range(count):
            self.add(complex(self.rng.gauss(0, QUANTUM), self.rng.gauss(0, QUANTUM)))

    def frame(self, length=None, preamble=True):
        length = self.frame_slots if length is None else length
        for slot in range(length):
            if slot % 2 == 0:
                index = slot // 2
                turns = self.turns[index] if preamble and index < 32 else 0
                self.add(REFERENCE * 1j ** turns)
            else:
                self.add(complex(self.rng.gauss(0, QUANTUM), self.rng.gauss(0, QUANTUM)))

    def flush(self):
        # The last real symbols already carry fill, as the filters look ahead
        for k in range(max(0, len(self.slots) - FILL_AHEAD), len(self.slots)):
            if self.slots[k] != 'eos':
                self.slots[k] = self.slots[k][:3] + (1,)
        for _ in range(FLUSH_SLOTS):
            self.slots.append((0, 0, self.rok, 1))

    def eos(self):
        self.slots.append('eos')


def scenario(seed, frame_blocks, kind='frames'):
    rng = random.Random(seed)
    while True:
        turns = [rng.randrange(4) for _ in range(32)]
        plain = sum(1j ** -t for t in turns)
        if abs(plain) < 8:
            break
    source = Source(rng, turns, frame_blocks)
    length = source.frame_slots
    preamble = sum(t << (2 * k) for k, t in enumerate(turns))

    # Decisions on noise, most of them near the threshold
    if kind == 'noise':
        for rok in (0, 1, 0, 1):
            source.rok = rok
            source.noise(rng.randrange(800, 2000))
            source.eos()
        return source.slots, preamble

    # Acquisition, misses, loss and recovery of lock, then a gap
    source.noise(rng.randrange(20, 120))
    source.frame()
    source.frame()
    source.frame(preamble=False)
    source.frame()
    source.frame(preamble=False)
    source.frame(preamble=False)
    source.frame()
    source.frame(length=rng.randrange(70, length))
    source.flush()
    source.eos()

    # Restart gap: a preamble with rok low is missed
    source.rok = 0
    source.noise(rng.randrange(1, 40))
    source.frame()
    source.rok = 1
    source.frame()
    source.frame(length=rng.randrange(2, 200))
    source.flush()
    source.eos()

    # Segment too short to reach the gate
    source.noise(rng.randrange(1, 62))
    source.eos()

    # Frame from the first slot of a segment, cut inside its preamble
    source.frame()
    source.frame(length=rng.randrange(1, 64))
    source.flush()
    source.eos()
    return source.slots, preamble


def idle():
    return {'valid': 0, 'eos': 0, 'i': 0, 'q': 0, 'rok': 0, 'fill': 0}


def schedule(slots, seed, spacing):
    rng = random.Random(seed + 1)
    cycle = 0
    stream = []
    vectors = []
    last_valid = -10
    for slot in slots:
        if slot == 'eos':
            if rng.random() < 0.5 and vectors and vectors[-1]['valid']:
                vectors[-1]['eos'] = 1
                stream.append({'eos': True, 'cycle': cycle - 1})
            else:
                wait = rng.randrange(0, 6)
                for _ in range(wait):
                    vectors.append(idle())
                    cycle += 1
                vectors.append(dict(idle(), eos=1))
                stream.append({'eos': True, 'cycle': cycle})
                cycle += 1
            for _ in range(rng.choice([0, 1, 5, 40])):
                vectors.append(idle())
                cycle += 1
            continue
        if spacing == 'fast':
            gap = 2
        elif spacing == 'random':
            gap = rng.choice([2, 2, 3, 4, 5, 7])
        else:
            gap = 2 if rng.random() < 0.02 else 4
        while cycle - last_valid < gap:
            vectors.append(idle())
            cycle += 1
        i, q, rok, fill = slot
        vectors.append({'valid': 1, 'eos': 0, 'i': i, 'q': q, 'rok': rok, 'fill': fill})
        stream.append({'i': i, 'q': q, 'rok': rok, 'fill': fill, 'cycle': cycle})
        last_valid = cycle
        cycle += 1
    return stream, vectors


def vector_words(vectors, fwd_free_low=()):
    words = []
    for cycle, v in enumerate(vectors):
        free = 0 if cycle in fwd_free_low else 1
        word = (v['fill'] << 36) | (free << 35) | (v['rok'] << 34) | (v['eos'] << 33) \
            | (v['valid'] << 32) | ((v['q'] & 0xFFFF) << 16) | (v['i'] & 0xFFFF)
        words.append('%010x' % word)
    return words

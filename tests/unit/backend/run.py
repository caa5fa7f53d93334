#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Back-end unit bench against the model
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import backend as model  # noqa: E402
import ddc  # noqa: E402

BLOCK = model.BLOCK_REFS
LINE_DELAY = 250
DETECTION_GAP = 1400
FRONT_END_LATENCY = 60

# Earliest detection after a frame end that the restart tag allows. The
# frame end can come up to FLUSH_CYCLES + 1 - CLEAR_CYCLES cycles after the
# tag was cleared.
RESTART_GAP = (ddc.RESTART_CYCLES - (ddc.FLUSH_CYCLES + 1 - ddc.CLEAR_CYCLES)
               - FRONT_END_LATENCY)


# ======================================================================
# Event streams
# ======================================================================

class Stream:
    def __init__(self, rng, floor=0, weak_share=0.0, short_share=0.05):
        self.rng = rng
        self.events = []
        self.cycle = 20
        self.frame = 0
        self.theta = rng.random()
        self.amplitude = 20000
        self.floor = floor
        self.weak_share = weak_share
        self.short_share = short_share

    def reference(self, acq, first, preamble):
        rng = self.rng
        self.theta = (self.theta + rng.gauss(0.0, 0.002)) % 1.0
        amplitude = self.amplitude
        if self.weak_share and rng.random() < self.weak_share:
            amplitude = rng.randint(0, max(0, self.floor - 1))
        angle = 2 * math.pi * (self.theta + rng.gauss(0.0, 0.003))
        i = max(-32768, min(32767, round(amplitude * math.cos(angle) + rng.gauss(0, 50))))
        q = max(-32768, min(32767, round(amplitude * math.sin(angle) + rng.gauss(0, 50))))
        self.events.append({'kind': 'ref', 'i': i, 'q': q, 'acq': acq, 'first': first,
                            'preamble': preamble, 'frame': self.frame, 'cycle': self.cycle})

    def symbol(self, offset):
        rng = self.rng
        if rng.random() < 0.02:
            i, q = rng.choice((-32768, 32767)), rng.choice((-32768, 32767))
        else:
            i, q = rng.randint(-4000, 4000), rng.randint(-4000, 4000)
        self.events.append({'kind': 'q', 'i': i, 'q': q, 'cycle': self.cycle + offset})

    def frame_run(self, pairs, acq, last_symbol=True):
        """Pairs of one frame from its first reference."""
        self.amplitude = self.rng.randint(6000, 30000)
        for k in range(pairs):
            short = self.rng.random() < self.short_share
            self.reference(int(acq and k == 0), int(k == 0), int(k < model.PREAMBLE_REFS))
            if k < pairs - 1 or last_symbol:
                self.symbol(3 if short else 4)
            self.cycle += 6 if short else 8

    def paced_run(self, pairs, acq, last_symbol, even):
        """Pairs 6 to 9 cycles apart, so that references meet every phase
        of a backward pass, then frame_end one cycle after the last symbol."""
        self.amplitude = self.rng.randint(6000, 30000)
        for k in range(pairs):
            spacing = 8 if even else self.rng.choice((6, 7, 8, 9))
            self.reference(int(acq and k == 0), int(k == 0), int(k < model.PREAMBLE_REFS))
            if k < pairs - 1:
                self.symbol(self.rng.randint(2, spacing - 2))
                self.cycle += spacing
            elif last_symbol:
                self.symbol(2)
                self.cycle += 3
            else:
                self.cycle += 1
        self.events.append({'kind': 'frame_end', 'cycle': self.cycle})
        self.frame = (self.frame + 1) & 0xFFF
        self.cycle += DETECTION_GAP
        self.events.append({'kind': 'detect', 'cycle': self.cycle})
        self.cycle += LINE_DELAY

    def frame_end(self, delay=1, gap=None):
        """Frame end, then the next detection after gap cycles."""
        self.cycle += delay
        self.events.append({'kind': 'frame_end', 'cycle': self.cycle})
        self.frame = (self.frame + 1) & 0xFFF
        self.cycle += DETECTION_GAP if gap is None else gap
        self.events.append({'kind': 'detect', 'cycle': self.cycle})
        self.cycle += LINE_DELAY

    def reset(self, length):
        """Sample-domain reset in mid-traffic, then a new acquisition."""
        self.events.append({'kind': 'reset', 'cycle': self.cycle, 'length': length})
        self.cycle += length + self.rng.randint(1, 60)
        self.frame = (self.frame + 1) & 0xFFF

    def next_frame(self):
        self.frame = (self.frame + 1) & 0xFFF


def frames(stream, blocks, count, acq=True):
    for n in range(count):
        stream.frame_run(blocks * BLOCK, acq and n == 0)
        if n < count - 1:
            stream.next_frame()


# ======================================================================
# Cases
# ======================================================================

def make_cases(rng, quick, args_gap, even):
    cases = []

    # Continuous frames, then a partial frame ended by a gap
    s = Stream(rng)
    frames(s, 4, 1 if quick else 3)
    s.next_frame()
    s.frame_run(300, False)
    s.frame_end(delay=rng.randint(1, 300))
    cases.append(('steady', 0x70002000, 0, s))

    # A block ended early by a gap, then a restart at the shortest gap
    for tail in (10, 80):
        s = Stream(rng)
        frames(s, 2, 1)
        s.next_frame()
        s.frame_run(BLOCK + tail, False)
        s.frame_end(delay=5, gap=None)
        frames(s, 2, 1)
        s.frame_end(delay=5)
        cases.append(('gap_after_%d' % tail, 0x70002000, 0, s))

    # Block ends across the range, with and without the last symbol
    s = Stream(rng)
    lengths = [1, 2, 3, 5, 31, 32, 33, 100, 254, 255, 256, 257, 511, 512, 600]
    if quick:
        lengths = [1, 2, 255, 256, 257]
    for length in lengths:
        s.frame_run(length, True, last_symbol=rng.random() < 0.5)
        s.frame_end(delay=rng.randint(1, 40), gap=None)
    cases.append(('block_ends', 0x40004000, 0, s))

    # Odd frame length, continuous, then a loss of lock right after a full frame
    s = Stream(rng)
    frames(s, 3, 1 if quick else 2)
    s.frame_end(delay=2, gap=None)
    frames(s, 1, 2)
    s.frame_end(delay=1)
    cases.append(('odd_frames', 0x60001800, 0, s))

    # Weak references, with the floor between them and the strong ones
    s = Stream(rng, floor=3000, weak_share=0.1)
    s.frame_run(2 * BLOCK + 17, True)
    s.frame_end(delay=3, gap=None)
    s.frame_run(BLOCK, True)
    s.frame_end(delay=3)
    cases.append(('weak', 0x70002000, 3000, s))

    # Short blocks ended by gaps, restarted at the shortest detection gap
    s = Stream(rng, short_share=0.3)
    frames(s, 2, 1)
    tails = [1, 2, 7, 64, 150, 255] if quick else [1, 2, 3, 4, 7, 16, 64, 100, 150, 200, 250, 255]
    for tail in tails:
        s.frame_run(rng.choice((0, 1, 2)) * BLOCK + tail, False, last_symbol=rng.random() < 0.5)
        s.frame_end(delay=1, gap=args_gap)
        s.frame_run(rng.choice((1, 2)) * BLOCK, True)
        s.next_frame()
    s.frame_run(BLOCK + 1, False)
    s.frame_end(delay=1, gap=args_gap)
    frames(s, 1, 1)
    s.frame_end(delay=1)
    cases.append(('restart', 0x70002000, 0, s))

    # Resets in mid-traffic, during a flush and right after one
    s = Stream(rng)
    s.frame_run(BLOCK + 150, True)
    s.reset(4)
    s.frame_run(BLOCK + 20, True)
    s.cycle += 3
    s.events.append({'kind': 'frame_end', 'cycle': s.cycle})
    s.cycle += s.rng.randint(20, 600)
    s.reset(4)
    s.frame_run(2, True)
    s.reset(1)
    s.frame_run(BLOCK + 3, True)
    s.frame_end(delay=2)
    cases.append(('reset', 0x70002000, 0, s))

    # References at every phase of running backward passes, with rotating
    # passes on the CORDIC, and frame_end one cycle after the last symbol
    s = Stream(rng)
    s.paced_run(BLOCK + 37, True, False, even)
    s.paced_run(2 * BLOCK + 5, True, True, even)
    s.paced_run(3 * BLOCK + 1, True, False, even)
    cases.append(('pass_phases', 0x70002000, 0, s))

    # Extreme gains
    for gain in (0xFFFFFFFF, 0x00000000, 0x01008000):
        s = Stream(rng, short_share=0.2)
        s.frame_run(BLOCK + 40, True)
        s.frame_end(delay=2)
        cases.append(('gain_%08x' % gain, gain, 0, s))

    return cases


# ======================================================================
# Files
# ======================================================================

def write_events(path, stream):
    with open(path, 'w') as f:
        for e in stream.events:
            if e['kind'] == 'ref':
                f.write('R %d %d %d %d %d %d %d\n' % (e['cycle'], e['i'], e['q'], e['acq'],
                                                     e['first'], e['preamble'], e['frame']))
            elif e['kind'] == 'q':
                f.write('Q %d %d %d\n' % (e['cycle'], e['i'], e['q']))
            elif e['kind'] == 'frame_end':
                f.write('E %d\n' % e['cycle'])
            elif e['kind'] == 'reset':
                f.write('X %d %d\n' % (e['cycle'], e['length']))
            else:
                f.write('D %d\n' % e['cycle'])
        f.write('END %d\n' % (stream.cycle + 10))


def read_output(path):
    beats = []
    frees = []
    summary = None
    with open(path) as f:
        for line in f:
            parts = line.split()
            if parts[0] == 'B':
                beats.append((int(parts[1]), int(parts[2], 16), int(parts[3])))
            elif parts[0] == 'F':
                frees.append((int(parts[1]), int(parts[2])))
            elif parts[0] == 'X':
                beats = []
                frees = []
            elif parts[0] == 'C':
                summary = [int(x) for x in parts[1:]]
    return beats, frees, summary


# ======================================================================
# Compare
# ======================================================================

def compare(name, expected, beats, frees, summary):
    problems = []
    if summary is None:
        problems.append('no summary line, the simulation did not finish')
    elif summary[5] != 0:
        problems.append('%d errors in the testbench' % summary[5])
    if len(beats) != len(expected):
        problems.append('%d beats, %d expected' % (len(beats), len(expected)))
    for n, (want, got) in enumerate(zip(expected, beats)):
        if want['tdata'] != got[1] or want['tlast'] != got[2]:
            problems.append('beat %d: %016x/%d, expected %016x/%d'
                            % (n, got[1], got[2], want['tdata'], want['tlast']))
            if len(problems) > 8:
                break
    latency = [got[0] - want['cycle'] for want, got in zip(expected, beats)]
    figures = {
        'beats': len(beats),
        'latency_max': max(latency) if latency else 0,
        'latency_mean': round(sum(latency) / len(latency), 1) if latency else 0,
        'free_max': max((d for _, d in frees), default=0),
        'collisions': summary[6] if summary and len(summary) > 6 else 0,
        'phases': summary[7:11] if summary and len(summary) > 10 else [0, 0, 0, 0],
    }
    if name == 'pass_phases':
        if min(figures['phases']) == 0:
            problems.append('references met the backward pass at phases %s only'
                            % [p for p in range(4) if figures['phases'][p]])
        if figures['collisions'] == 0:
            problems.append('no reference was held back by a rotating pass')
    status = 'PASS' if not problems else 'FAIL'
    print('CASE %s %-18s beats %-6d latency max %-5d mean %-7s free after frame end max %-5d'
          ' held references %-3d pass phases %s'
          % (status, name, figures['beats'], figures['latency_max'], figures['latency_mean'],
             figures['free_max'], figures['collisions'],
             '/'.join(str(p) for p in figures['phases'])))
    for problem in problems:
        print('    ' + problem)
    return not problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--quick', action='store_true')
    parser.add_argument('--gap', type=int, default=RESTART_GAP,
                        help='frame end to detection in the restart case')
    parser.add_argument('--even', action='store_true',
                        help='pace the pass_phases case every 8 cycles, so its phase check must fail')
    parser.add_argument('--corrupt', action='store_true',
                        help='change one expected beat, so the compare must fail')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    rng = random.Random(args.seed)
    passed = 0
    failed = 0
    worst = {'latency_max': 0, 'free_max': 0}
    for name, gain, floor, stream in make_cases(rng, args.quick, args.gap, args.even):
        cfg = {'GAIN': gain, 'FLOOR': floor}
        after_reset = [n for n, e in enumerate(stream.events) if e['kind'] == 'reset']
        first = after_reset[-1] + 1 if after_reset else 0
        expected = model.backend(cfg, stream.events[first:])
        if args.corrupt and expected:
            expected[len(expected) // 2]['tdata'] ^= 1 << 17
        events = os.path.join(args.work, name + '.events')
        output = os.path.join(args.work, name + '.out')
        write_events(events, stream)
        subprocess.run([args.sim, '+input=' + events, '+output=' + output,
                        '+gain=%08x' % gain, '+floor=%04x' % floor],
                       check=False, stdout=subprocess.DEVNULL)
        beats, frees, summary = read_output(output)
        ok, figures = compare(name, expected, beats, frees, summary)
        passed += ok
        failed += not ok
        for key in worst:
            worst[key] = max(worst[key], figures[key])

    print('FIGURE backend_latency_cycles %d' % worst['latency_max'])
    print('FIGURE fwd_free_after_frame_end_cycles %d' % worst['free_max'])
    print('CASES %d run, %d failed' % (passed + failed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())

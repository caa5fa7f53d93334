#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Matched-filter unit bench against the model
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import rrc as model  # noqa: E402

LATENCY = 5


# ======================================================================
# Coefficient sets
# ======================================================================

def root_raised_cosine(taps, rolloff=0.25, samples_per_symbol=2):
    values = []
    middle = (taps - 1) / 2
    for k in range(taps):
        t = (k - middle) / samples_per_symbol
        if t == 0:
            value = 1 - rolloff + 4 * rolloff / math.pi
        elif abs(abs(4 * rolloff * t) - 1) < 1e-12:
            value = rolloff / math.sqrt(2) * (
                (1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
        else:
            value = (math.sin(math.pi * t * (1 - rolloff))
                     + 4 * rolloff * t * math.cos(math.pi * t * (1 + rolloff))) / (
                math.pi * t * (1 - (4 * rolloff * t) ** 2))
        values.append(value)
    scale = 0.9 / sum(abs(value) for value in values) * 2
    return [round(value * scale * 32768) & 0xFFFF for value in values]


# ======================================================================
# Streams, one line per cycle: valid, i, q, eos, rok, upstream busy
# ======================================================================

def idle(count, upstream=0):
    return [(0, 0, 0, 0, 0, upstream)] * count


def random_stream(rng, beats, full_scale=False, spacing=(2,)):
    lines = []
    for _ in range(beats):
        if full_scale:
            i = rng.choice((-32768, 32767))
            q = rng.choice((-32768, 32767))
        else:
            i = rng.randint(-32768, 32767)
            q = rng.randint(-32768, 32767)
        lines.append((1, i, q, 0, rng.getrandbits(1), 0))
        lines += idle(rng.choice(spacing) - 1, upstream=1)
    return lines


def end_segment(lines, rng):
    # eos with the last beat, or alone one or more cycles later
    if rng.random() < 0.5:
        valid, i, q, _, rok, upstream = lines[-1]
        if valid:
            lines[-1] = (valid, i, q, 1, rok, upstream)
            return lines
    return lines + idle(rng.choice((0, 1, 3)), upstream=1) + [(0, 0, 0, 1, 0, 0)]


def make_cases(rng, taps):
    cases = []

    coefficients = [rng.getrandbits(16) for _ in range(taps)]
    cases.append(('full_rate', coefficients,
                  random_stream(rng, 600) + idle(20)))

    lines = []
    for _ in range(12):
        lines += random_stream(rng, rng.randint(1, 60), spacing=(2, 2, 2, 3, 4, 7, 40))
        lines = end_segment(lines, rng)
        lines += idle(rng.choice((1, 2, 6, 30)))
    cases.append(('segments', [rng.getrandbits(16) for _ in range(taps)], lines + idle(20)))

    cases.append(('saturate_high', [0x8000] * taps,
                  random_stream(rng, 3 * taps, full_scale=True) + [(1, -32768, -32768, 0, 1, 0)] * 1
                  + idle(1) + random_stream(rng, 2 * taps) + idle(20)))

    lines = []
    for _ in range(2 * taps):
        lines += [(1, -32768, 32767, 0, 1, 0), (0, 0, 0, 0, 0, 1)]
    cases.append(('saturate_both', [0x8000] * taps, lines + idle(20)))

    lines = random_stream(rng, 200, spacing=(2, 2, 3)) + idle(20)
    cases.append(('rrc_shape', root_raised_cosine(taps), lines))

    # Reset in traffic, with an eos in flight, and while held
    lines = random_stream(rng, 3 * taps) + [None] * 2 + random_stream(rng, 2 * taps)
    lines = end_segment(lines, rng) + [None] + random_stream(rng, taps)
    lines += idle(30) + [None] * 3 + idle(2) + random_stream(rng, 2 * taps) + idle(20)
    cases.append(('reset', [rng.randint(-1024, 1024) & 0xFFFF for _ in range(taps)], lines))

    small = [rng.randint(-1024, 1024) & 0xFFFF for _ in range(taps)]
    cases.append(('unsaturated', small, random_stream(rng, 300) + idle(20)))

    # Ties at half an LSB, both signs
    ties = [1, 0x4000] + [0] * (taps - 2)
    lines = []
    for _ in range(150):
        i = rng.choice((16384, -16384, 16383, -16385, 32767, -32768, rng.randint(-4, 4)))
        q = rng.choice((16384, -16384, rng.randint(-4, 4), 1, -1))
        lines += [(1, i, q, 0, 1, 0), (0, 0, 0, 0, 0, 1)]
    cases.append(('rounding', ties, lines + idle(20)))

    return cases


# ======================================================================
# Compare
# ======================================================================

def fill_bit(cycle):
    # Independent of rok, so that a swap of the two tags is seen
    return (cycle * 40503 >> 5) & 1


def to_stream(lines, start, end):
    stream = []
    for cycle in range(start, end):
        valid, i, q, eos, rok, _ = lines[cycle]
        if valid:
            stream.append({'i': i, 'q': q, 'rok': rok, 'fill': fill_bit(cycle), 'cycle': cycle})
        if eos:
            stream.append({'eos': True, 'cycle': cycle})
    return stream


def expected_items(cfg, lines):
    # A None line is a reset cycle. Each stretch between resets starts the
    # model afresh, and a reset drops the beats still in the pipeline.
    items = []
    start = 0
    while start < len(lines):
        end = start
        while end < len(lines) and lines[end] is not None:
            end += 1
        for beat in model.rrc(cfg, to_stream(lines, start, end)):
            cycle = beat['cycle'] + LATENCY
            if end < len(lines) and cycle > end:
                continue
            if beat.get('eos'):
                items.append(('E', cycle))
            else:
                items.append(('B', cycle, beat['i'], beat['q'], beat['rok'], beat['fill']))
        start = end
        while start < len(lines) and lines[start] is None:
            start += 1
    return items


def simulated_items(path):
    items = []
    summary = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'B':
                cycle, i, q, rok, eos, fill = (int(value) for value in fields[1:])
                items.append(('B', cycle, i, q, rok, fill))
                if eos:
                    items.append(('E', cycle))
            elif fields[0] == 'E':
                items.append(('E', int(fields[1])))
            elif fields[0] == 'C':
                summary = tuple(int(value) for value in fields[1:])
    return items, summary


def compare(expected, simulated):
    for index, (want, got) in enumerate(zip(expected, simulated)):
        if want != got:
            return f'item {index}: expected {want}, simulated {got}'
    if len(expected) != len(simulated):
        return f'{len(expected)} items expected, {len(simulated)} simulated'
    return None


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True)
    parser.add_argument('--taps', type=int, required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--seeds', type=int, default=3)
    parser.add_argument('--corrupt', action='store_true',
                        help='change one expected beat, so that the compare must fail')
    parser.add_argument('--corrupt-fill', action='store_true',
                        help='change one expected fill bit')
    args = parser.parse_args()

    cases = 0
    failures = 0
    total_beats = 0
    total_eos = 0
    for seed in range(args.seeds):
        rng = random.Random(1000 * args.taps + seed)
        for name, coefficients, lines in make_cases(rng, args.taps):
            tag = f'{name}_{args.taps}_{seed}'
            cases += 1
            input_path = os.path.join(args.work, f'{tag}.in')
            coef_path = os.path.join(args.work, f'{tag}.coef')
            output_path = os.path.join(args.work, f'{tag}.out')
            with open(input_path, 'w') as handle:
                for cycle, line in enumerate(lines):
                    if line is None:
                        handle.write('1 1 1 1 1 1 1 1\n')
                    else:
                        valid, i, q, eos, rok, upstream = line
                        handle.write(f'{valid} {i & 0xFFFF} {q & 0xFFFF} {eos} {rok} {upstream} 0 '
                                     f'{fill_bit(cycle)}\n')
            with open(coef_path, 'w') as handle:
                handle.write(' '.join(str(word) for word in coefficients) + '\n')

            expected = expected_items({'COEF': coefficients}, lines)
            if args.corrupt and len(expected) > 10:
                kind, cycle, i, q, rok, fill = expected[10]
                expected[10] = (kind, cycle, i, q, rok ^ 1, fill)
            if args.corrupt_fill and len(expected) > 10:
                kind, cycle, i, q, rok, fill = expected[10]
                expected[10] = (kind, cycle, i, q, rok, fill ^ 1)

            result = subprocess.run(
                [args.sim, f'+input={input_path}', f'+output={output_path}', f'+coef={coef_path}'],
                capture_output=True, text=True)
            if result.returncode != 0:
                print(f'CASE FAIL {tag}: simulator exit {result.returncode}')
                print(result.stdout[-2000:], result.stderr[-2000:])
                failures += 1
                continue

            simulated, summary = simulated_items(output_path)
            problem = compare(expected, simulated)
            beats = [item for item in simulated if item[0] == 'B']
            clipped = sum(1 for item in beats if abs(item[2]) >= 32767 or abs(item[3]) >= 32767)
            segments = sum(1 for item in simulated if item[0] == 'E')
            cycles, edges, held = summary
            total_beats += len([item for item in simulated if item[0] == 'B'])
            total_eos += len([item for item in simulated if item[0] == 'E'])
            status = 'FAIL' if problem else 'PASS'
            print(f'CASE {status} {tag:20s} beats {len(beats):4d}  saturated {clipped:4d}  eos {segments:2d}  '
                  f'cycles {cycles:5d}  clock edges {edges:5d}  held {held:5d}')
            if problem:
                print(f'     {problem}')
                failures += 1

    print(f'{total_beats} beats and {total_eos} eos compared')
    print(f'CASES {cases} run, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

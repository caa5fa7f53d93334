#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Down-converter unit bench against the model
# ----------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import ddc as model  # noqa: E402

LATENCY = 7
FLUSH = model.FLUSH_CYCLES
RESTART = model.RESTART_CYCLES
CLEAR = model.CLEAR_CYCLES


# ======================================================================
# Cases
# ======================================================================

def random_samples(rng, count, full_scale=False):
    if full_scale:
        return [(1, rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(count)]
    return [(1, rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(count)]


def gap(count):
    return [(0, 0, 0)] * count


def trailer():
    return gap(FLUSH + 40)


def make_cases(rng):
    cases = []

    cases.append(('steady', 1, rng.getrandbits(32),
                  random_samples(rng, 1500) + trailer()))

    # Reset in traffic, in a flush and in the hold
    adc = random_samples(rng, 400) + [None] * 3 + random_samples(rng, 301)
    adc += gap(100) + [None] * 2 + random_samples(rng, 60) + gap(FLUSH + 20)
    adc += [None] * 4 + random_samples(rng, 200) + trailer()
    cases.append(('reset', 1, rng.getrandbits(32), adc))

    gaps = [1, 2, 3, 17, FLUSH - 2, FLUSH - 1, FLUSH, FLUSH + 1, FLUSH + 2, 400, 700, 1100, 1500]
    rng.shuffle(gaps)
    adc = []
    for length in gaps:
        adc += random_samples(rng, rng.choice((1, 2, 3, 5, 40, 41, 300, 301)))
        adc += gap(length)
    adc += random_samples(rng, 1300) + trailer()
    cases.append(('gaps', 1, rng.getrandbits(32), adc))

    # Restart tag counted from the eos, inside and across the hold
    adc = random_samples(rng, 50) + gap(FLUSH + 100)
    adc += random_samples(rng, 1200) + gap(FLUSH + RESTART + 30)
    adc += random_samples(rng, 20) + gap(FLUSH)
    adc += random_samples(rng, 7) + trailer()
    cases.append(('restart', 1, rng.getrandbits(32), adc))

    cases.append(('full_scale', 1, rng.choice((0, 1 << 31, 1 << 30)),
                  random_samples(rng, 600, full_scale=True) + trailer()))

    cases.append(('constant', 1, 0,
                  [(1, -2048, -2048)] * 200 + [(1, 2047, 2047)] * 200 + trailer()))

    cases.append(('run_off', 0, rng.getrandbits(32),
                  random_samples(rng, 500) + trailer()))

    cases.append(('single', 1, rng.getrandbits(32),
                  random_samples(rng, 1) + gap(FLUSH + 50) + random_samples(rng, 2) + trailer()))

    # Restart tag cleared by gaps that end no segment, then set again
    adc = random_samples(rng, 40)
    for length in (CLEAR - 1, CLEAR, CLEAR + 1, 276, FLUSH - 1):
        adc += gap(length) + random_samples(rng, rng.choice((30, 31)))
    adc += random_samples(rng, RESTART) + trailer()
    cases.append(('clear', 1, rng.getrandbits(32), adc))

    return cases


# ======================================================================
# Compare
# ======================================================================

def expected_items(cfg, adc):
    # A None entry is a reset cycle. Each stretch between resets starts the
    # model afresh, and a reset drops the beats still in the pipeline.
    items = []
    start = 0
    while start < len(adc):
        end = start
        while end < len(adc) and adc[end] is not None:
            end += 1
        for beat in model.ddc(cfg, adc[start:end]):
            cycle = start + beat['cycle'] + LATENCY
            if end < len(adc) and cycle > end:
                continue
            if beat.get('eos'):
                items.append(('E', cycle))
            else:
                items.append(('B', cycle, beat['i'], beat['q'], beat['rok'], beat['fill']))
        start = end
        while start < len(adc) and adc[start] is None:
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
    parser.add_argument('--work', required=True)
    parser.add_argument('--seeds', type=int, default=3)
    parser.add_argument('--corrupt', action='store_true',
                        help='change one expected beat, so that the compare must fail')
    parser.add_argument('--corrupt-fill', action='store_true',
                        help='clear the fill bit of the first expected fill beat')
    args = parser.parse_args()

    cases = 0
    failures = 0
    total_beats = 0
    total_eos = 0
    total_fill = 0
    total_cleared = 0
    for seed in range(args.seeds):
        rng = random.Random(seed)
        for name, run, frequency, adc in make_cases(rng):
            tag = f'{name}_{seed}'
            cases += 1
            input_path = os.path.join(args.work, f'{tag}.in')
            output_path = os.path.join(args.work, f'{tag}.out')
            with open(input_path, 'w') as handle:
                for entry in adc:
                    if entry is None:
                        handle.write('1 0 0 1\n')
                    else:
                        valid, data0, data1 = entry
                        handle.write(f'{valid} {data0 & 0xFFF} {data1 & 0xFFF} 0\n')

            cfg = {'CTRL': run, 'NCO_FREQ': frequency}
            expected = expected_items(cfg, adc)
            if args.corrupt and len(expected) > 10:
                kind, cycle, i, q, rok, fill = expected[10]
                expected[10] = (kind, cycle, i ^ 1, q, rok, fill)
            if args.corrupt_fill:
                for index, item in enumerate(expected):
                    if item[0] == 'B' and item[5]:
                        expected[index] = item[:5] + (0,)
                        break

            result = subprocess.run(
                [args.sim, f'+input={input_path}', f'+output={output_path}',
                 f'+run={run}', f'+freq={frequency:08x}'],
                capture_output=True, text=True)
            if result.returncode != 0:
                print(f'CASE FAIL {tag}: simulator exit {result.returncode}')
                print(result.stdout[-2000:], result.stderr[-2000:])
                failures += 1
                continue

            simulated, summary = simulated_items(output_path)
            problem = compare(expected, simulated)
            beats = sum(1 for item in simulated if item[0] == 'B')
            segments = sum(1 for item in simulated if item[0] == 'E')
            cycles, edges, held = summary
            total_beats += len([item for item in simulated if item[0] == 'B'])
            total_eos += len([item for item in simulated if item[0] == 'E'])
            total_fill += len([item for item in simulated if item[0] == 'B' and item[5]])
            total_cleared += len([item for item in simulated if item[0] == 'B' and not item[4]])
            status = 'FAIL' if problem else 'PASS'
            print(f'CASE {status} {tag:16s} beats {beats:5d}  eos {segments:2d}  '
                  f'cycles {cycles:6d}  clock edges {edges:6d}  held {held:6d}')
            if problem:
                print(f'     {problem}')
                failures += 1

    print(f'{total_beats} beats ({total_fill} with fill, {total_cleared} without rok) '
          f'and {total_eos} eos compared, {failures} failing cases')
    cases += 1
    if total_fill == 0:
        print('CASE FAIL fill_cover: no beat with fill')
        failures += 1
    else:
        print('CASE PASS fill_cover')
    print(f'CASES {cases} run, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Timing unit bench against the bit-exact model
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, HERE)

import timing as model
import stimulus

RESET_TIMING = 0x00400E14
LATENCY      = (8, 9)
LOCK_SYMBOLS = 300
LOCK_ERROR   = 0.05

RTL = ['prfe_timing_interp.sv', 'prfe_timing_loop.sv', 'prfe_timing_start.sv', 'prfe_timing.sv']


def fill_bit(case, cycle):
    # Independent of rok, so that a swap of the two tags is seen. Cases of
    # one burst have no fill, as a burst has none before its flush, and
    # the start case sets it on chosen stretches.
    if 'fill_cycles' in case:
        return int(cycle in case['fill_cycles'])
    if case.get('lock'):
        return 0
    return (cycle * 40503 >> 5) & 1


# ======================================================================
# Cases
# ======================================================================

def paced(samples, spacing=lambda k: 2, rok=lambda k: 1):
    cycles = []
    for k, (i, q) in enumerate(samples):
        cycles.append((1, i, q, 0, rok(k)))
        for _ in range(spacing(k) - 1):
            cycles.append((0, 0, 0, 0, 0))
    return cycles


def end_segment(cycles, delay):
    if delay == 0:
        valid, i, q, _, rok = cycles[-1]
        cycles[-1] = (valid, i, q, 1, rok)
    else:
        cycles.extend([(0, 0, 0, 0, 0)] * (delay - 1))
        cycles.append((0, 0, 0, 1, 0))


def signal_case(name, count, offset, ppm, amplitude=8192.0, seed=1, timing=RESET_TIMING):
    samples = stimulus.samples(count, amplitude=amplitude, offset=offset, ppm=ppm, seed=seed)
    cycles = paced(samples)
    end_segment(cycles, 0)
    return {'name': name, 'timing': timing, 'cycles': cycles,
            'lock': (offset, ppm), 'ppm': ppm, 'count': count}


def segments_case():
    rng = random.Random(7)
    cycles = []
    plan = [(3000, 0.30, 150, 0, 40), (2500, 0.48, 150, 3, 5),
            (2000, 0.10, -150, 1, 700), (1500, 0.75, -150, 0, 1)]
    for index, (count, offset, ppm, eos_delay, gap) in enumerate(plan):
        samples = stimulus.samples(count, offset=offset, ppm=ppm, seed=20 + index)
        cycles.extend(paced(samples, rok=lambda k: 1 if k > 100 or index == 0 else rng.randint(0, 1)))
        end_segment(cycles, eos_delay)
        cycles.extend([(0, 0, 0, 0, 0)] * gap)
    return {'name': 'segments', 'timing': RESET_TIMING, 'cycles': cycles}


def pacing_case():
    rng = random.Random(11)
    samples = stimulus.samples(6000, offset=0.2, ppm=200, seed=5)

    def spacing(k):
        if k % 997 == 0:
            return 150
        return rng.choice((2, 2, 2, 3, 4, 7))

    cycles = paced(samples, spacing=spacing, rok=lambda k: (k // 300) % 2)
    end_segment(cycles, 2)
    return {'name': 'pacing', 'timing': RESET_TIMING, 'cycles': cycles}


def full_scale_case(name, timing, seed):
    rng = random.Random(seed)
    samples = []
    for k in range(4000):
        if (k // 500) % 2 == 0:
            samples.append((rng.choice((-32768, 32767)), rng.choice((-32768, 32767))))
        else:
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    cycles = paced(samples, rok=lambda k: rng.randint(0, 1))
    end_segment(cycles, 0)
    # No fill, so that the start estimate takes full-scale samples
    return {'name': name, 'timing': timing, 'cycles': cycles, 'saturates': True,
            'fill_cycles': set()}


def eos_case():
    rng = random.Random(41)
    cycles = []
    for segment in range(400):
        for k in range(rng.randint(3, 40)):
            if rng.random() < 0.5:
                samples = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
            else:
                samples = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            cycles.append((1, samples[0], samples[1], 0, rng.randint(0, 1)))
            cycles.extend([(0, 0, 0, 0, 0)] * rng.choice((1, 1, 2)))
        delay = rng.choice((0, 0, 1, 2, 3))
        while cycles[-1][0] == 0:
            cycles.pop()
        end_segment(cycles, delay)
        cycles.extend([(0, 0, 0, 0, 0)] * rng.choice((1, 1, 5, 30)))
    return {'name': 'eos_mix', 'timing': 0x00000000, 'cycles': cycles, 'eos_cover': True}


def starts_case():
    # Segments around the start line's length and the estimate's window,
    # each at its own timing, some begun right after the previous eos
    # A lead of weak noise ahead of some bursts, and a short stretch of
    # fill inside or after the estimate's window in others
    rng = random.Random(53)
    lengths = [0, 1, 7, 8, 9, 23, 24, 25, 31, 32, 33, 34, 40, 64, 120, 400]
    cycles = []
    fill_cycles = set()
    for index in range(96):
        count = lengths[index % len(lengths)] if index < 64 else rng.randint(20, 300)
        offset = 2.0 * rng.random()
        ppm = rng.choice((-200.0, 0.0, 200.0))
        samples = stimulus.samples(count, offset=offset, ppm=ppm, seed=300 + index) if count else []
        if index % 3 == 1:
            lead = rng.choice((4, 16, 40))
            samples = [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(lead)] + samples
        first = len(cycles)
        cycles.extend(paced(samples, rok=lambda k: rng.randint(0, 1)))
        if index % 4 == 2 and len(samples) > 40:
            start = first + 2 * rng.randint(2, 36)
            fill_cycles.update(range(start, start + 2 * rng.randint(1, 4)))
        delay = rng.choice((0, 0, 1, 2, 3)) if count else 1
        while count and cycles[-1][0] == 0:
            cycles.pop()
        end_segment(cycles, delay)
        cycles.extend([(0, 0, 0, 0, 0)] * rng.choice((0, 0, 1, 3, 40)))
    return {'name': 'starts', 'timing': RESET_TIMING, 'cycles': cycles, 'fill_cycles': fill_cycles,
            'start_cover': True}


def corners_case():
    # Full-scale samples in one quarter-rate phase at a time, so that C and
    # S reach both signs at their largest, and segments of zeros (C = S = 0)
    rng = random.Random(61)
    cycles = []
    for phase in (0, 1, 2, 3, None, 0, 2):
        samples = []
        for k in range(60):
            if phase is not None and k % 4 == phase:
                samples.append((rng.choice((-32768, 32767)), rng.choice((-32768, 32767))))
            elif phase is not None:
                samples.append((rng.randint(-200, 200), rng.randint(-200, 200)))
            else:
                samples.append((0, 0))
        cycles.extend(paced(samples))
        end_segment(cycles, 1)
        cycles.extend([(0, 0, 0, 0, 0)] * 3)
    return {'name': 'start_corners', 'timing': 0x00000E14, 'cycles': cycles,
            'fill_cycles': set(), 'start_cover': True, 'loads': 7}


def cases():
    return [
        signal_case('nominal', 8000, 0.30, 0.0),
        signal_case('plus200', 20000, 0.45, 200.0, seed=2),
        signal_case('minus200', 20000, 0.10, -200.0, seed=3),
        signal_case('halfsymbol', 8000, 0.50, 0.0, seed=4),
        signal_case('amplitude16k', 8000, 0.25, 100.0, amplitude=16384.0, seed=6,
                    timing=0x00001016),
        segments_case(),
        pacing_case(),
        full_scale_case('fullscale_strong', 0x00000000, 31),
        full_scale_case('fullscale_weak', 0x00001F1F, 32),
        eos_case(),
        starts_case(),
        corners_case(),
    ]


# ======================================================================
# Simulation
# ======================================================================

def build(work, rtl):
    sources = [os.path.join(rtl, name) for name in RTL]
    sources.append(os.path.join(HERE, 'tb_timing.sv'))
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4',
               '--timescale', '1ns/1ps', '-Wno-fatal', '--top-module', 'tb_timing',
               '--Mdir', os.path.join(work, 'obj')] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(work, 'obj', 'Vtb_timing')


def simulate(binary, work, case):
    vectors = os.path.join(work, case['name'] + '.in')
    beats = os.path.join(work, case['name'] + '.out')
    with open(vectors, 'w') as handle:
        handle.write('%08x\n' % case['timing'])
        for cycle, (valid, i, q, eos, rok) in enumerate(case['cycles']):
            handle.write('%d %d %d %d %d %d\n' % (valid, i & 0xFFFF, q & 0xFFFF, eos, rok,
                                                 fill_bit(case, cycle) if valid else 0))
    result = subprocess.run([binary, '+in=' + vectors, '+out=' + beats],
                            capture_output=True, text=True)
    if result.returncode != 0 or '%Error' in result.stdout + result.stderr:
        return None, result.stdout + result.stderr
    out = []
    with open(beats) as handle:
        for line in handle:
            cycle, valid, i, q, eos, rok, fill = (int(field) for field in line.split())
            if valid:
                out.append({'i': i, 'q': q, 'rok': rok, 'fill': fill, 'cycle': cycle})
            if eos:
                out.append({'eos': True, 'cycle': cycle})
    return out, ''


# ======================================================================
# Checks
# ======================================================================

def model_run(case):
    stream = []
    for cycle, (valid, i, q, eos, rok) in enumerate(case['cycles']):
        if valid:
            stream.append({'i': i, 'q': q, 'rok': rok, 'fill': fill_bit(case, cycle), 'cycle': cycle})
        if eos:
            stream.append({'eos': True, 'cycle': cycle})
    trace = []
    expected = model.timing({'TIMING': case['timing']}, stream, trace)
    return expected, trace, stream


def model_loop(case, stream):
    """The model's loop over the stream, with what each arrival interpolated"""
    loop = model.TimingLoop({'TIMING': case['timing']})
    arrivals = []
    for beat in stream:
        if beat.get('eos'):
            loop.segment_end()
            arrivals.append(beat)
            continue
        loop.take(beat['i'], beat['q'], (beat['rok'], beat['fill'], beat['cycle']))
        arrivals.append(dict(beat, interpolants=loop.interpolants))
    return loop, arrivals


def eos_cover(case, stream):
    """Pairs (interpolants at the last arrival, cycles from it to eos) seen."""
    seen = set()
    last = None
    for beat in model_loop(case, stream)[1]:
        if beat.get('eos'):
            if last is not None:
                seen.add((last[0], min(beat['cycle'] - last[1], 2)))
            continue
        last = (beat['interpolants'], beat['cycle'])
    return seen


def compare(expected, actual):
    if len(expected) != len(actual):
        return 'beat count: model %d, RTL %d' % (len(expected), len(actual))
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want.get('eos') != got.get('eos'):
            return 'beat %d: eos differs (model %s, RTL %s)' % (index, want, got)
        if want.get('eos'):
            continue
        for key in ('i', 'q', 'rok', 'fill'):
            if want[key] != got[key]:
                return 'beat %d: %s differs (model %s, RTL %s)' % (index, key, want, got)
        if got['cycle'] - want['issue'] not in LATENCY:
            return 'beat %d: latency %d cycles' % (index, got['cycle'] - want['issue'])
    return None


def lock_figures(case, trace):
    offset, ppm = case['lock']
    period = 1.0 / (1.0 + ppm * 1e-6)
    errors = []
    for entry in trace:
        position = (entry['sample'] - 2) + entry['mu'] / 4096.0
        symbols = (position / 2.0 - offset) / period
        errors.append((symbols - round(symbols)) * period * 2.0)
    lock = None
    for k in range(len(errors)):
        if all(abs(e) < LOCK_ERROR for e in errors[k:]):
            lock = k
            break
    tail = errors[len(errors) // 2:]
    mean = sum(tail) / len(tail)
    rms = math.sqrt(sum((e - mean) ** 2 for e in tail) / len(tail))
    # The last samples of the segment stay in the start line
    expected_symbols = (case['count'] - model.LINE_SAMPLES) / 2.0 * (1.0 + ppm * 1e-6)
    return lock, mean, rms, len(trace), expected_symbols


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'unit', 'timing'))
    parser.add_argument('--only', default=None)
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'), help='folder of the RTL under test')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rtl)

    passed = 0
    failed = 0
    for case in cases():
        if args.only and case['name'] != args.only:
            continue
        expected, trace, stream = model_run(case)
        actual, log = simulate(binary, args.work, case)
        problems = []
        if actual is None:
            problems.append('simulation failed: ' + log.strip()[-400:])
        else:
            difference = compare(expected, actual)
            if difference:
                problems.append(difference)
        symbols = sum(1 for beat in expected if not beat.get('eos'))
        detail = '%d symbols' % symbols

        if 'lock' in case:
            lock, mean, rms, count, wanted = lock_figures(case, trace)
            detail += ', lock after %s symbols, mean %.4f, rms %.4f samples' % (lock, mean, rms)
            if lock is None or lock > LOCK_SYMBOLS:
                problems.append('no lock within %d symbols' % LOCK_SYMBOLS)
            if abs(count - wanted) > 3:
                problems.append('%d symbols for %.1f sent' % (count, wanted))

        if case.get('saturates'):
            clipped = sum(1 for beat in expected if not beat.get('eos')
                          and (abs(beat['i']) >= 32767 or abs(beat['q']) >= 32767))
            detail += ', %d saturated' % clipped
            if clipped == 0:
                problems.append('no saturated output')

        if case.get('eos_cover'):
            seen = eos_cover(case, stream)
            wanted = {(count, delay) for count in (0, 1, 2) for delay in (0, 1, 2)}
            detail += ', eos cover %d of %d' % (len(seen & wanted), len(wanted))
            if wanted - seen:
                problems.append('eos cases not reached: %s' % sorted(wanted - seen))

        if case.get('start_cover'):
            loop = model_loop(case, stream)[0]
            leads = sum(1 for start in loop.starts if start['trigger'] > 0)
            detail += ', %d loads (%d after a lead), %d cancels' % (len(loop.starts), leads, loop.cancels)
            if 'loads' in case:
                if len(loop.starts) != case['loads']:
                    problems.append('%d loads for %d segments' % (len(loop.starts), case['loads']))
            elif len(loop.starts) < 40 or leads < 10 or loop.cancels < 3:
                problems.append('too few loads, leads or cancels')

        if problems:
            failed += 1
            print('CASE FAIL %-18s %s: %s' % (case['name'], detail, '; '.join(problems)))
        else:
            passed += 1
            print('CASE PASS %-18s %s' % (case['name'], detail))

    print('CASES %d run, %d failed' % (passed + failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Synchronizer unit test, RTL against the model
# ----------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

# The sync model may come from another folder, so that the new cases can
# be run against an earlier design
parser = argparse.ArgumentParser()
parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'unit', 'sync'))
parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'),
                    help='folder of the RTL under test')
parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                    help='folder of the sync model')
parser.add_argument('--fwd-free-low', action='store_true',
                    help='hold fwd_free low at the first acquisition, which must fail')
parser.add_argument('cases', nargs='*')
ARGS = parser.parse_args()

sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, HERE)

import burst  # noqa: E402
import stream as streams  # noqa: E402

sys.path.insert(0, ARGS.model)
sys.modules.pop('sync', None)
from sync import sync  # noqa: E402

SOURCES = ['rtl/prfe_pkg.sv', 'rtl/prfe_sync_level.sv', 'rtl/prfe_sync_tree.sv',
           'rtl/prfe_sync_energy.sv', 'rtl/prfe_sync_gate.sv', 'rtl/prfe_sync.sv']

# Seed, FRAME_BLOCKS, MISS_LIMIT, CORR, spacing, scenario
CASES = {
    'nominal':    (1, 1, 2, 0x80, 'nominal', 'frames'),
    'fast':       (2, 1, 2, 0x80, 'fast', 'frames'),
    'random':     (3, 2, 2, 0x80, 'random', 'frames'),
    'one_miss':   (4, 1, 1, 0x60, 'random', 'frames'),
    'long_frame': (5, 3, 3, 0xa0, 'nominal', 'frames'),
    'threshold':  (6, 1, 2, 0x08, 'random', 'noise'),
    'zero_corr':  (7, 1, 0, 0x00, 'fast', 'noise'),
}

REQUIRED = ('acquired', 'missed', 'preamble_miss', 'lock_lost', 'gap')

# Mean reference power over mean quantum power that every gated frame of
# an acquisition case must exceed. Swapped frames give less than 0.2.
POWER_RATIO = 4.0


def build(work, rtl, taps=17):
    folder = os.path.join(work, 'obj%d' % taps)
    binary = os.path.join(folder, 'Vtb_prfe_sync')
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal',
               '-Wno-UNUSEDSIGNAL', '-Wno-UNUSEDPARAM', '--top-module', 'tb_prfe_sync',
               '-GRRC_TAPS=%d' % taps, '-Mdir', folder, '-j', '4']
    command += [os.path.join(rtl, os.path.basename(s)) for s in SOURCES]
    command.append(os.path.join(HERE, 'tb_prfe_sync.sv'))
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def expected_lines(events):
    lines = []
    for e in events:
        if e['kind'] == 'event':
            lines.append('event %s' % e['name'])
        elif e['kind'] == 'frame_end':
            lines.append('frame_end')
        elif e['kind'] == 'ref':
            lines.append('ref %d %d acq=%d first=%d preamble=%d frame=%d'
                         % (e['i'], e['q'], e['acq'], e['first'], e['preamble'], e['frame']))
        else:
            lines.append('q %d %d' % (e['i'], e['q']))
    return lines


def simulate(binary, work, name, cfg, vectors, low=()):
    vector_file = os.path.join(work, name + '.hex')
    log_file = os.path.join(work, name + '.log')
    preamble = (cfg['PREAMBLE1'] << 32) | cfg['PREAMBLE0']
    with open(vector_file, 'w') as f:
        f.write('\n'.join(streams.vector_words(vectors, low)) + '\n')
    result = subprocess.run([binary, '+vectors=' + vector_file, '+log=' + log_file,
                             '+cycles=%d' % len(vectors), '+frame=%x' % cfg['FRAME'],
                             '+corr=%x' % cfg['CORR'], '+preamble=%x' % preamble],
                            capture_output=True, text=True)
    if result.returncode != 0:
        tail = result.stdout.splitlines()[-5:] + result.stderr.splitlines()[-5:]
        return None, ['simulation exit %d' % result.returncode] + tail

    got = []
    errors = []
    with open(log_file) as f:
        for line in f:
            line = line.strip()
            if line.startswith('end'):
                if line != 'end busy=0':
                    errors.append(line)
                continue
            if 'error' in line:
                errors.append(line)
                continue
            got.append(line.split(' ', 1)[1])
    return got, errors


def compare(name, want, got, errors):
    passed = not errors and got == want
    if not passed:
        for k, (a, b) in enumerate(zip(want, got)):
            if a != b:
                print('%s: line %d expected "%s", got "%s"' % (name, k, a, b))
                break
        else:
            print('%s: %d lines expected, %d got' % (name, len(want), len(got)))
        for e in errors[:5]:
            print('%s: %s' % (name, e))
    return passed


def run_case(binary, work, name, fwd_free_low=False):
    seed, blocks, limit, corr, spacing, kind = CASES[name]
    slots, preamble = streams.scenario(seed, blocks, kind)
    stream, vectors = streams.schedule(slots, seed, spacing)
    cfg = {'FRAME': (limit << 8) | (blocks - 1), 'CORR': corr,
           'PREAMBLE0': preamble & 0xFFFFFFFF, 'PREAMBLE1': preamble >> 32}
    events = sync(cfg, stream)

    low = ()
    if fwd_free_low:
        first = next(e for e in events if e['kind'] == 'ref' and e['acq'])
        low = range(first['cycle'], first['cycle'] + 400)

    got, errors = simulate(binary, work, name, cfg, vectors, low)
    if got is None:
        print('CASE FAIL %s: %s' % (name, '; '.join(errors)))
        return False
    passed = compare(name, expected_lines(events), got, errors)

    names = [e['name'] for e in events if e['kind'] == 'event']
    counts = {n: names.count(n) for n in REQUIRED}
    refs = sum(1 for e in events if e['kind'] == 'ref')
    quanta = sum(1 for e in events if e['kind'] == 'q')
    missing = [n for n in REQUIRED if counts[n] == 0]
    if name == 'nominal' and missing:
        print('%s: scenario lacks %s' % (name, ', '.join(missing)))
        passed = False
    print('CASE %s %s: %d cycles, %d refs, %d quantum, %s'
          % ('PASS' if passed else 'FAIL', name, len(vectors), refs, quanta,
             ' '.join('%s=%d' % kv for kv in counts.items())))
    return passed


# ======================================================================
# Bursts through the front-end models
# ======================================================================

# Valid end after the last symbol centre, in symbols, of the burst_end case
BURST_TAILS = (0.5, 0.75, 1.0, 1.25, 1.5)


def chain_cases():
    cases = []
    for ppm in (-200, 0, 200):
        for k in range(40):
            cases.append(('acquire_%d_80_%02d' % (ppm, k), 'acquire', 17,
                          ppm, 0.0125 + 0.025 * k, 0x80, 0.5))
    for k in range(10):
        cases.append(('acquire_0_c8_%02d' % k, 'acquire', 17, 0, 0.05 + 0.1 * k, 0xC8, 0.5))
    for taps, ppms, offsets in ((17, (-200, 0, 200), (0.1, 0.3, 0.5, 0.7, 0.9)),
                                (13, (0,), (0.3, 0.7)), (25, (0,), (0.3, 0.7))):
        for ppm in ppms:
            for k, offset in enumerate(offsets):
                for kind in ('frame_end', 'mid_gap'):
                    cases.append(('%s_%d_%d_%d' % (kind, taps, ppm, k), kind, taps,
                                  ppm, offset, 0x80, 0.5))
    for k in range(20):
        cases.append(('miss_hold_%02d' % k, 'miss_hold', 17, 0, 0.025 + 0.05 * k, 0x80, 0.5))
    for taps, ppms in ((17, (-200, 0, 200)), (13, (0,))):
        for ppm in ppms:
            for k, offset in enumerate((0.1, 0.7)):
                for j, tail in enumerate(BURST_TAILS):
                    cases.append(('burst_end_%d_%d_%d_%d' % (taps, ppm, k, j), 'burst_end',
                                  taps, ppm, offset, 0x80, tail))
    return cases


def chain_stimulus(kind, taps, ppm, offset, corr, seed, tail):
    rng = random.Random(seed)
    turns = [rng.randrange(4) for _ in range(32)]
    preamble = sum(t << (2 * k) for k, t in enumerate(turns))
    blocks = 2 if kind == 'frame_end' else 1
    limit = 1 if kind == 'burst_end' else 2
    length = {'acquire': 3 * 512, 'frame_end': 1024, 'mid_gap': 512 + 301,
              'miss_hold': 2 * 512, 'burst_end': 2 * 512}[kind]
    symbols = burst.frame_symbols(rng, turns, 512 * blocks, length)
    adc = []
    if kind == 'miss_hold':
        # A short segment first, so that the burst starts in the restart window
        adc += [(1, rng.randint(-20, 20), rng.randint(-20, 20)) for _ in range(100)]
        adc += [(0, 0, 0)] * 400
    adc += burst.adc_burst(symbols, offset, ppm, seed, gap_cycles=800, tail=tail)
    cfg, stream = burst.front_end(adc, taps=taps)
    cfg.update({'FRAME': (limit << 8) | (blocks - 1), 'CORR': corr,
                'PREAMBLE0': preamble & 0xFFFFFFFF, 'PREAMBLE1': preamble >> 32})
    return cfg, stream, length


def stream_vectors(stream):
    # Symbols at their ADC cycle, at least two cycles apart
    vectors = []
    last_valid = -2
    for beat in stream:
        if beat.get('eos'):
            if vectors and vectors[-1]['valid'] and not vectors[-1]['eos']:
                vectors[-1]['eos'] = 1
            else:
                vectors.append(dict(streams.idle(), eos=1))
            continue
        while len(vectors) < max(beat['cycle'], last_valid + 2):
            vectors.append(streams.idle())
        last_valid = len(vectors)
        vectors.append({'valid': 1, 'eos': 0, 'i': beat['i'], 'q': beat['q'],
                        'rok': beat['rok'], 'fill': beat['fill']})
    return vectors + [streams.idle()] * 20


def frames_of(lines):
    frames = []
    for line in lines:
        fields = line.split()
        if fields[0] == 'ref' and 'first=1' in fields:
            frames.append({'ref': [], 'q': [], 'index': set()})
        if fields[0] in ('ref', 'q') and frames:
            frames[-1][fields[0]].append(int(fields[1]) ** 2 + int(fields[2]) ** 2)
            if fields[0] == 'ref':
                frames[-1]['index'].add(fields[-1])
    return frames


def chain_checks(kind, lines, length):
    problems = []
    events = [line.split()[1] for line in lines if line.startswith('event')]
    frames = frames_of(lines)
    data = [line for line in lines if line.split()[0] in ('ref', 'q')]
    detail = '%d frames' % len(frames)

    ratios = [(sum(f['ref']) / max(1, len(f['ref'])))
              / (sum(f['q']) / max(1, len(f['q'])) + 1.0) for f in frames]
    detail += ', power ratios ' + ' '.join('%.1f' % r for r in ratios)
    if any(r < POWER_RATIO for r in ratios):
        problems.append('a frame with references not above quantum symbols')

    if kind == 'acquire' and not frames:
        problems.append('nothing acquired')

    if kind in ('frame_end', 'mid_gap', 'burst_end'):
        detail += ', %d of %d slots gated' % (len(data), length)
        if events.count('acquired') != 1:
            problems.append('%d acquisitions' % events.count('acquired'))
        if len(data) != length:
            problems.append('%d slots gated for %d sent' % (len(data), length))
        if 'preamble_miss' in events:
            problems.append('preamble miss')
        if any(index != {'frame=%d' % k} for k, index in enumerate(f['index'] for f in frames)):
            problems.append('frame index beyond the burst')
        if events.count('gap') != 1 or lines.count('frame_end') != 1:
            problems.append('frame not ended once by the gap')
        if 'lock_lost' in events:
            problems.append('lock lost')

    if kind == 'miss_hold':
        detail += ', missed=%d acquired=%d' % (events.count('missed'), events.count('acquired'))
        if events.count('missed') != 1:
            problems.append('%d misses for one preamble' % events.count('missed'))
        if events.count('acquired') != 1:
            problems.append('%d acquisitions' % events.count('acquired'))

    return problems, detail


def run_chain(binaries, work, case):
    name, kind, taps, ppm, offset, corr, tail = case
    seed = 1000 + sum(map(ord, name))
    cfg, stream, length = chain_stimulus(kind, taps, ppm, offset, corr, seed, tail)
    events = sync(cfg, stream)
    vectors = stream_vectors(stream)
    got, errors = simulate(binaries[taps], work, name, cfg, vectors)
    if got is None:
        print('CASE FAIL %s: %s' % (name, '; '.join(errors)))
        return False
    passed = compare(name, expected_lines(events), got, errors)
    problems, detail = chain_checks(kind, got, length)
    for problem in problems:
        print('%s: %s' % (name, problem))
    passed = passed and not problems
    print('CASE %s %s: %d taps, %+d ppm, offset %.2f, tail %.2f, %s'
          % ('PASS' if passed else 'FAIL', name, taps, ppm, offset, tail, detail))
    return passed


def main():
    os.makedirs(ARGS.work, exist_ok=True)
    chains = [c for c in chain_cases() if not ARGS.cases or c[0] in ARGS.cases
              or c[1] in ARGS.cases]
    names = [n for n in CASES if not ARGS.cases or n in ARGS.cases]
    taps = sorted({17} | {c[2] for c in chains})
    binaries = {t: build(ARGS.work, ARGS.rtl, t) for t in taps}
    results = [run_case(binaries[17], ARGS.work, n, ARGS.fwd_free_low) for n in names]
    results += [run_chain(binaries, ARGS.work, c) for c in chains]
    print('CASES %d run, %d failed' % (len(results), len(results) - sum(results)))
    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()

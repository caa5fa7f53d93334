#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run.py    Synchronizer unit test, RTL against the model
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, HERE)

import stream as streams  # noqa: E402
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


def build(work, rtl):
    binary = os.path.join(work, 'obj', 'Vtb_prfe_sync')
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal',
               '-Wno-UNUSEDSIGNAL', '-Wno-UNUSEDPARAM', '--top-module', 'tb_prfe_sync',
               '-Mdir', os.path.join(work, 'obj'), '-j', '4']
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

    vector_file = os.path.join(work, name + '.hex')
    log_file = os.path.join(work, name + '.log')
    with open(vector_file, 'w') as f:
        f.write('\n'.join(streams.vector_words(vectors, low)) + '\n')
    result = subprocess.run([binary, '+vectors=' + vector_file, '+log=' + log_file,
                             '+cycles=%d' % len(vectors), '+frame=%x' % cfg['FRAME'],
                             '+corr=%x' % corr, '+preamble=%x' % preamble],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print('%s: FAIL, simulation exit %d' % (name, result.returncode))
        print('\n'.join(result.stdout.splitlines()[-5:] + result.stderr.splitlines()[-5:]))
        return False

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

    want = expected_lines(events)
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

    names = [e['name'] for e in events if e['kind'] == 'event']
    counts = {n: names.count(n) for n in REQUIRED}
    refs = sum(1 for e in events if e['kind'] == 'ref')
    quanta = sum(1 for e in events if e['kind'] == 'q')
    missing = [n for n in REQUIRED if counts[n] == 0]
    if name == 'nominal' and missing:
        print('%s: scenario lacks %s' % (name, ', '.join(missing)))
        passed = False
    print('%s: %s, %d cycles, %d refs, %d quantum, %s'
          % (name, 'PASS' if passed else 'FAIL', len(vectors), refs, quanta,
             ' '.join('%s=%d' % kv for kv in counts.items())))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'unit', 'sync'))
    parser.add_argument('--rtl', default=os.path.join(ROOT, 'rtl'),
                        help='folder of the RTL under test')
    parser.add_argument('--fwd-free-low', action='store_true',
                        help='hold fwd_free low at the first acquisition, which must fail')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    binary = build(args.work, args.rtl)
    names = args.cases or list(CASES)
    results = [run_case(binary, args.work, n, args.fwd_free_low) for n in names]
    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()

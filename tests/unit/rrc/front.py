#!/usr/bin/env python3
# ----------------------------------------------------------------------
# front.py    Down-converter and matched filter against the chained models
# ----------------------------------------------------------------------

import argparse
import importlib.util
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import ddc  # noqa: E402
import rrc  # noqa: E402


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


ddc_bench = load('ddc_bench', os.path.join(HERE, '..', 'ddc', 'run.py'))
rrc_bench = load('rrc_bench', os.path.join(HERE, 'run.py'))

# Down-converter pipeline plus filter pipeline
LATENCY = 7 + 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True)
    parser.add_argument('--taps', type=int, required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--seeds', type=int, default=2)
    args = parser.parse_args()

    cases = 0
    failures = 0
    total_beats = 0
    for seed in range(args.seeds):
        rng = random.Random(seed)
        coefficients = rrc_bench.root_raised_cosine(args.taps)
        for name, run, frequency, adc in ddc_bench.make_cases(rng):
            if not run or None in adc:
                continue
            tag = f'front_{name}_{args.taps}_{seed}'
            cases += 1
            input_path = os.path.join(args.work, f'{tag}.in')
            coef_path = os.path.join(args.work, f'{tag}.coef')
            output_path = os.path.join(args.work, f'{tag}.out')
            with open(input_path, 'w') as handle:
                for valid, data0, data1 in adc:
                    handle.write(f'{valid} {data0 & 0xFFF} {data1 & 0xFFF}\n')
            with open(coef_path, 'w') as handle:
                handle.write(' '.join(str(word) for word in coefficients) + '\n')

            cfg = {'CTRL': 1, 'NCO_FREQ': frequency, 'COEF': coefficients}
            stream = rrc.rrc(cfg, ddc.ddc(cfg, adc))
            expected = []
            for beat in stream:
                if beat.get('eos'):
                    expected.append(('E', beat['cycle'] + LATENCY))
                else:
                    expected.append(('B', beat['cycle'] + LATENCY, beat['i'], beat['q'], beat['rok'],
                                     beat['fill']))

            result = subprocess.run(
                [args.sim, f'+input={input_path}', f'+output={output_path}',
                 f'+coef={coef_path}', f'+freq={frequency:08x}'],
                capture_output=True, text=True)
            if result.returncode != 0:
                print(f'CASE FAIL {tag}: simulator exit {result.returncode}')
                print(result.stdout[-2000:], result.stderr[-2000:])
                failures += 1
                continue

            simulated, summary = rrc_bench.simulated_items(output_path)
            problem = rrc_bench.compare(expected, simulated)
            beats = sum(1 for item in simulated if item[0] == 'B')
            total_beats += beats
            status = 'FAIL' if problem else 'PASS'
            print(f'CASE {status} {tag:28s} beats {beats:5d}  held {summary[2]:6d}')
            if problem:
                print(f'     {problem}')
                failures += 1

    print(f'{total_beats} beats compared')
    print(f'CASES {cases} run, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

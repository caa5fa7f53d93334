#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cordic.py    CORDIC error bounds of the back-end model
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import backend as model  # noqa: E402

# Lowest magnitude of a range and its phase bound in LSB of 2**-16 turn
PHASE_BOUNDS = [(1000, 12.0), (2000, 6.0), (4000, 3.5), (8000, 2.0), (16000, 1.5)]
MAGNITUDE_BOUND = 2.5
ROTATION_BOUND = 3.5


def phase_bound(magnitude):
    bound = None
    for low, limit in PHASE_BOUNDS:
        if magnitude >= low:
            bound = limit
    return bound


def wrong_vector(i, q):
    """Vectoring with the half-plane offset left out."""
    phase, magnitude = model.vector(i, q)
    return (phase - 0x8000) & 0xFFFF if i < 0 else phase, magnitude


def points(rng, count):
    corners = [(32767, 0), (-32768, 0), (0, 32767), (0, -32768), (-32768, -32768),
               (32767, 32767), (-32768, 32767), (32767, -32768), (1000, 0), (-1000, 1)]
    yield from corners
    for _ in range(count):
        yield rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--count', type=int, default=100000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--wrong', action='store_true',
                        help='check a vectoring pass without the half-plane offset')
    args = parser.parse_args()

    vector = wrong_vector if args.wrong else model.vector
    rng = random.Random(args.seed)
    passed = 0
    failed = 0

    # Vectoring against the exact angle and length
    worst_phase = {low: 0.0 for low, _ in PHASE_BOUNDS}
    worst_magnitude = 0.0
    for i, q in points(rng, args.count):
        length = math.hypot(i, q)
        bound = phase_bound(length)
        if bound is None:
            continue
        phase, magnitude = vector(i, q)
        exact = (math.atan2(q, i) / (2 * math.pi)) % 1.0 * 65536
        error = abs((phase - exact + 32768) % 65536 - 32768)
        low = max(b for b, _ in PHASE_BOUNDS if length >= b)
        worst_phase[low] = max(worst_phase[low], error)
        worst_magnitude = max(worst_magnitude, abs(magnitude - length))
        if error > bound or abs(magnitude - length) > MAGNITUDE_BOUND:
            failed += 1
        else:
            passed += 1

    # Rotation against the exact turn, saturated
    worst_rotation = 0.0
    for i, q in points(rng, args.count):
        phase = rng.randint(0, 65535)
        angle = -2 * math.pi * phase / 65536
        exact_i = max(-32768.0, min(32767.0, i * math.cos(angle) - q * math.sin(angle)))
        exact_q = max(-32768.0, min(32767.0, i * math.sin(angle) + q * math.cos(angle)))
        rotated_i, rotated_q = model.rotate(i, q, phase)
        error = max(abs(rotated_i - exact_i), abs(rotated_q - exact_q))
        worst_rotation = max(worst_rotation, error)
        if error > ROTATION_BOUND:
            failed += 1
        else:
            passed += 1

    for low, _ in PHASE_BOUNDS:
        print('phase error from magnitude %-6d worst %.2f LSB' % (low, worst_phase[low]))
    print('magnitude error worst %.2f LSB' % worst_magnitude)
    print('rotation error worst %.2f LSB' % worst_rotation)
    print('%d points passed, %d failed' % (passed, failed))
    print('CASE %s cordic' % ('PASS' if failed == 0 else 'FAIL'))
    print('CASES 1 run, %d failed' % (failed != 0))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_table.py    Sine table of the RTL against its formula
# ----------------------------------------------------------------------

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', '..', 'model'))

import ddc as model  # noqa: E402


def main():
    entries = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s*7'd(\d+)\s*:\s*pair\s*=\s*\{11'd(\d+)\s*,\s*11'd(\d+)\};", line)
            if match:
                row = int(match.group(1))
                entries[row] = int(match.group(2))
                entries[255 - row] = int(match.group(3))

    errors = 0
    for address, value in enumerate(model.QUARTER):
        if entries.get(address) != value:
            print(f'address {address}: RTL {entries.get(address)}, formula {value}')
            errors += 1
    if len(entries) != len(model.QUARTER):
        print(f'{len(entries)} entries in the RTL, {len(model.QUARTER)} expected')
        errors += 1

    print(f'sine table: {len(entries)} entries, {errors} errors')
    print(f'CASE {"FAIL" if errors else "PASS"} sine_table')
    print(f'CASES 1 run, {int(errors != 0)} failed')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())

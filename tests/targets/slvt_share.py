#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESULTS = ROOT / 'build/flow/results/asap7'
LEVELS = {
    'kpm_tile': RESULTS / 'kpm_tile/eco/6_final.v',
    'kpm_top': RESULTS / 'kpm_top/eco/6_final.v',
}
MACROS = {'kpm_tile', 'fakeram7_256x256'}
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'tri0', 'tri1', 'supply0',
            'supply1'}
LIMIT_PCT = 35.0


def count_cells(path, module):
    text = path.read_text()
    match = re.search(r'\bmodule\s+' + re.escape(module) + r'\b(.*?)\bendmodule', text, re.S)
    if not match:
        raise ValueError(f'{path}: no module {module}')
    flavors = {'SL': 0, 'L': 0, 'R': 0}
    macros = 0
    # Take each statement's first word; an instance is a cell name and an instance name
    for statement in match.group(1).split(';')[1:]:
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        cell = words[0]
        flavor = re.fullmatch(r'\w+_ASAP7_75t_(SL|L|R)', cell)
        if flavor:
            flavors[flavor.group(1)] += 1
        elif cell in MACROS:
            macros += 1
        else:
            raise ValueError(f'{path}: unknown cell {cell}')
    return flavors, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlists', nargs='*', metavar='LEVEL=NETLIST',
                        help='final netlist of a level (default: both levels of the build)')
    args = parser.parse_args()
    levels = dict(entry.split('=', 1) for entry in args.netlists) if args.netlists else LEVELS

    failures = 0
    for level, path in levels.items():
        path = Path(path)
        try:
            flavors, macros = count_cells(path, level)
        except (OSError, ValueError) as error:
            print(f'slvt share: FAIL  {level}: {error}')
            failures += 1
            continue
        cells = sum(flavors.values())
        if cells == 0:
            print(f'slvt share: FAIL  {level}: no standard cells in {path}')
            failures += 1
            continue
        share = 100.0 * flavors['SL'] / cells
        verdict = 'ok  ' if share <= LIMIT_PCT else 'FAIL'
        failures += verdict == 'FAIL'
        print(f'slvt share: {verdict}  {level}: {flavors["SL"]} SLVT of {cells} cells, {share:.1f}% '
              f'(LVT {flavors["L"]}, RVT {flavors["R"]}, {macros} macros), target at most {LIMIT_PCT:.0f}%')

    print('slvt share: ' + ('PASS' if failures == 0 else f'FAIL, {failures} of {len(levels)} levels'))
    return 0 if failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())

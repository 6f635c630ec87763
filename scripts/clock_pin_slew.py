#!/usr/bin/env python3
"""Slew of a buffer's output at a given load, from its Liberty tables.

The tile's timing model is written for the clock edge that the top gives
its clock pin: a buffer of its own beside the pin (flow/scripts/cts_post.tcl
at the top). This prints the worse of that buffer's rise and fall output
transition, in the library's time unit, interpolated in its tables at the
given input slew and load. Any missing cell, pin or table is an error.
"""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def group(text, header):
    """The body of the first group whose header matches, braces balanced."""
    match = re.search(header, text)
    if not match:
        return None
    start = text.index('{', match.end() - 1)
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError(f'unbalanced group after {header}')


def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def interpolate(axis, value):
    """Index below and share towards the next point, extrapolating at the ends."""
    if len(axis) < 2:
        raise ValueError('a table axis needs two points')
    below = 0
    while below < len(axis) - 2 and value > axis[below + 1]:
        below += 1
    share = (value - axis[below]) / (axis[below + 1] - axis[below])
    return below, share


def lookup(table, template_axes, slew, load):
    index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
    index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
    axis_1 = numbers(index_1.group(1)) if index_1 else template_axes[0]
    axis_2 = numbers(index_2.group(1)) if index_2 else template_axes[1]
    values_text = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
    if not values_text or not axis_1 or not axis_2:
        raise ValueError('a transition table lacks its index or values')
    values = numbers(values_text.group(1))
    if len(values) != len(axis_1) * len(axis_2):
        raise ValueError(f'{len(values)} values for a {len(axis_1)} x {len(axis_2)} table')
    row, row_share = interpolate(axis_1, slew)
    column, column_share = interpolate(axis_2, load)

    def at(i, j):
        return values[i * len(axis_2) + j]
    low = at(row, column) + column_share * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_share * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_share * (high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lib', required=True, nargs='+', help='Liberty files; the first that holds the cell is read')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--pin', default='Y')
    parser.add_argument('--input-slew', type=float, required=True, help='in the library time unit')
    parser.add_argument('--load', type=float, required=True, help='in the library capacitance unit')
    arguments = parser.parse_args()

    for path in arguments.lib:
        text = read(path)
        cell = group(text, r'cell\s*\(\s*"?' + re.escape(arguments.cell) + r'"?\s*\)\s*\{')
        if cell is not None:
            break
    else:
        sys.exit(f'clock_pin_slew: no cell {arguments.cell} in {" ".join(arguments.lib)}')

    pin = group(cell, r'pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{')
    if pin is None:
        sys.exit(f'clock_pin_slew: {arguments.cell} has no pin {arguments.pin}')
    results = []
    for kind in ('rise_transition', 'fall_transition'):
        table_match = re.search(kind + r'\s*\(\s*"?([\w]+)"?\s*\)\s*\{', pin)
        if not table_match:
            sys.exit(f'clock_pin_slew: {arguments.cell}/{arguments.pin} has no {kind}')
        table = group(pin, kind + r'\s*\(')
        template = group(text, r'lu_table_template\s*\(\s*"?' + re.escape(table_match.group(1)) + r'"?\s*\)\s*\{')
        axes = [[], []]
        if template is not None:
            for number, key in enumerate(('index_1', 'index_2')):
                found = re.search(key + r'\s*\(\s*"([^"]*)"', template)
                axes[number] = numbers(found.group(1)) if found else []
        results.append(lookup(table, axes, arguments.input_slew, arguments.load))
    print(f'{max(results):.2f}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# Setup and hold tables from scalar timing models

import argparse
import math
import pathlib
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)
CHECKS = ('setup_rising', 'hold_rising')
CONSTRAINTS = ('rise_constraint', 'fall_constraint')

# Figures below these differences are equal, in ps and fF
DELAY_TOLERANCE = 0.01
CAPACITANCE_TOLERANCE = 0.0001


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, start):
        self.kind = kind
        self.names = names
        self.start = start
        self.end = None
        self.attributes = {}
        self.attribute_spans = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise LibertyError(f'unreadable text at offset {position}: {text[position:position + 40]!r}')
        comment, string, mark, continuation, word = match.groups()
        start = match.start(match.lastindex)
        position = match.end()
        if comment or continuation:
            continue
        if string is not None:
            yield ('word', string[1:-1], start, position)
        elif mark is not None:
            yield ('mark', mark, start, position)
        else:
            yield ('word', word, start, position)


def parse(text, path):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f'{path}: text ends inside a group')
        token = stream[index]
        index += 1
        return token

    def peek(kind, value):
        return index < len(stream) and stream[index][0] == kind and stream[index][1] == value

    def statement(parent):
        kind, name, start, _ = take()
        if kind != 'word':
            raise LibertyError(f'{path}: expected a name at offset {start}, found {name!r}')
        mark = take()
        if mark[:2] == ('mark', ':'):
            value = []
            while not peek('mark', ';'):
                value.append(take()[1])
            end = take()[3]
            parent.attributes[name] = ' '.join(value)
            parent.attribute_spans[name] = (start, end)
            return
        if mark[:2] != ('mark', '('):
            raise LibertyError(f'{path}: expected ( or : after {name} at offset {start}')
        arguments = []
        while not peek('mark', ')'):
            token = take()
            if token[:2] != ('mark', ','):
                arguments.append(token[1])
        take()
        if peek('mark', '{'):
            take()
            group = Group(name, arguments, start)
            while not peek('mark', '}'):
                statement(group)
            group.end = take()[3]
            parent.groups.append(group)
        else:
            if peek('mark', ';'):
                take()
            parent.complex.setdefault(name, []).append(arguments)

    root = Group('root', [], 0)
    while index < len(stream):
        statement(root)
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError(f'{path}: expected one library group, found {len(libraries)}')
    return libraries[0]


def numbers(arguments):
    values = []
    for argument in arguments:
        try:
            values.extend(float(value) for value in argument.replace(',', ' ').split())
        except ValueError:
            raise LibertyError(f'unreadable number in {argument!r}')
    return values


def read_library(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error.strerror}')
    library = parse(text, path)
    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError(f'{path}: expected one cell, found {len(cells)}')
    return text, library, cells[0]


def cell_pins(cell):
    pins = list(cell.children('pin'))
    for bus in cell.children('bus'):
        pins.extend(bus.children('pin'))
    return pins


def scalar(group, path, pin):
    values = numbers(group.complex.get('values', [[]])[0])
    if group.names != ['scalar'] or len(values) != 1:
        raise LibertyError(f'{path}: {group.kind} of pin {pin} is not one scalar value')
    return values[0]


def arcs(cell, path):
    """Constraint values and the other timing groups of every pin."""
    checks = {}
    others = {}
    for pin in cell_pins(cell):
        name = pin.names[0]
        for timing in pin.children('timing'):
            kind = timing.attributes.get('timing_type')
            related = timing.attributes.get('related_pin', '')
            if kind in CHECKS:
                for constraint in CONSTRAINTS:
                    for group in timing.children(constraint):
                        key = (name, related, kind, constraint)
                        if key in checks:
                            raise LibertyError(f'{path}: pin {name} has two {kind} {constraint} arcs')
                        checks[key] = (scalar(group, path, name), group)
            else:
                figures = []
                for group in timing.groups:
                    for attribute in ('index_1', 'index_2', 'values'):
                        for arguments in group.complex.get(attribute, []):
                            figures.extend(numbers(arguments))
                others[(name, related, kind)] = figures
    return checks, others


def read_manifest(path):
    manifest = {'points': [], 'capacitance': {}}
    folder = pathlib.Path(path).parent
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise LibertyError(f'cannot read {path}: {error.strerror}')
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        keyword = fields[0]
        try:
            if keyword == 'corner' and len(fields) == 2:
                manifest['corner'] = fields[1]
            elif keyword == 'nominal_clock_slew' and len(fields) == 2:
                manifest['nominal'] = float(fields[1])
            elif keyword in ('clock_slews', 'data_slews') and len(fields) > 1:
                manifest[keyword] = [float(field) for field in fields[1:]]
            elif keyword == 'point' and len(fields) == 4:
                manifest['points'].append((float(fields[1]), float(fields[2]), folder / fields[3]))
            elif keyword == 'capacitance' and len(fields) == 4:
                if fields[1] in manifest['capacitance']:
                    raise LibertyError(f'{path}:{number}: second capacitance of {fields[1]}')
                manifest['capacitance'][fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise LibertyError(f'{path}:{number}: unreadable line {line.strip()!r}')
        except ValueError:
            raise LibertyError(f'{path}:{number}: unreadable number in {line.strip()!r}')
    for keyword in ('corner', 'nominal', 'clock_slews', 'data_slews'):
        if keyword not in manifest:
            raise LibertyError(f'{path}: no {keyword.replace("nominal", "nominal_clock_slew")} line')
    return manifest


def check_index(name, values):
    if len(values) < 2:
        raise LibertyError(f'{name} has {len(values)} point, a table needs two or more')
    if values[0] < 0:
        raise LibertyError(f'{name} start below 0 ps: {values[0]:g}')
    for low, high in zip(values, values[1:]):
        if not high > low:
            raise LibertyError(f'{name} do not increase: {low:g} then {high:g}')


def grid_position(values, value):
    for position, point in enumerate(values):
        if math.isclose(point, value, abs_tol=1e-6):
            return position
    return None


def find_grid(manifest, path):
    """Each grid point's model, every point present exactly once."""
    clock_slews = manifest['clock_slews']
    data_slews = manifest['data_slews']
    check_index('clock slews', clock_slews)
    check_index('data slews', data_slews)
    if grid_position(clock_slews, manifest['nominal']) is None:
        raise LibertyError(f'nominal clock slew {manifest["nominal"]:g} ps is not a clock slew of the grid')
    grid = {}
    for clock, data, model in manifest['points']:
        position = (grid_position(clock_slews, clock), grid_position(data_slews, data))
        if None in position:
            raise LibertyError(f'{path}: model {model.name} at clock {clock:g} ps, data {data:g} ps is off the grid')
        if position in grid:
            raise LibertyError(f'{path}: two models at clock {clock:g} ps, data {data:g} ps')
        grid[position] = model
    for i, clock in enumerate(clock_slews):
        for j, data in enumerate(data_slews):
            if (i, j) not in grid:
                raise LibertyError(f'{path}: no model at clock {clock:g} ps, data {data:g} ps')
    return grid


def header(library):
    return {name: library.attributes.get(name) for name in ('nom_process', 'nom_voltage', 'nom_temperature')}


def read_points(manifest, grid, base_library, base_cell, base_checks, base_others):
    """Constraint values of every arc at every grid point."""
    clock_slews = manifest['clock_slews']
    nominal = grid_position(clock_slews, manifest['nominal'])
    tables = {key: {} for key in base_checks}
    for (i, j), model in sorted(grid.items()):
        _, library, cell = read_library(model)
        where = f'{model.name} (clock {clock_slews[i]:g} ps, data {manifest["data_slews"][j]:g} ps)'
        if library.names != base_library.names or cell.names != base_cell.names:
            raise LibertyError(f'{where}: library {library.names} cell {cell.names}, '
                               f'the base has {base_library.names} {base_cell.names}')
        if header(library) != header(base_library):
            raise LibertyError(f'{where}: written at {header(library)}, the base at {header(base_library)}')
        checks, others = arcs(cell, model)
        missing = sorted(set(base_checks) - set(checks))
        if missing:
            pin, related, kind, constraint = missing[0]
            raise LibertyError(f'{where}: no {kind} {constraint} arc of pin {pin} to {related}, which the base has')
        extra = sorted(set(checks) - set(base_checks))
        if extra:
            pin, related, kind, constraint = extra[0]
            raise LibertyError(f'{where}: {kind} {constraint} arc of pin {pin} to {related} is not in the base')
        for key, (value, _) in checks.items():
            tables[key][(i, j)] = value

        # The models at the base's own clock slew must give its other arcs
        if i != nominal:
            continue
        if set(others) != set(base_others):
            odd = sorted(set(others) ^ set(base_others))[0]
            raise LibertyError(f'{where}: {odd[2]} arc of pin {odd[0]} is in only one of model and base')
        for key, figures in others.items():
            expected = base_others[key]
            if len(figures) != len(expected) or any(abs(a - b) > DELAY_TOLERANCE for a, b in zip(figures, expected)):
                raise LibertyError(f'{where}: {key[2]} arc of pin {key[0]} differs from the base at the '
                                   f'nominal clock slew')
    return tables


def table_text(indent, kind, template, clock_slews, data_slews, values):
    pad = ' ' * indent
    rows = [', '.join(f'{values[(i, j)]:.5f}' for i in range(len(clock_slews))) for j in range(len(data_slews))]
    joiner = '", \\\n' + pad + '         "'
    return (f'{kind}({template}) {{\n'
            f'{pad}  index_1("{", ".join(f"{slew:.5f}" for slew in data_slews)}");\n'
            f'{pad}  index_2("{", ".join(f"{slew:.5f}" for slew in clock_slews)}");\n'
            f'{pad}  values("{joiner.join(rows)}");\n'
            f'{pad}}}')


def column(text, position):
    return position - (text.rfind('\n', 0, position) + 1)


def merge(base_text, base_library, base_cell, base_checks, tables, manifest, template):
    clock_slews = manifest['clock_slews']
    data_slews = manifest['data_slews']
    edits = []

    # Declare the template after the last one of the base
    templates = base_library.children('lu_table_template')
    anchor = templates[-1].end if templates else base_library.children('cell')[0].start
    declaration = (f'\n  lu_table_template({template}) {{\n'
                   f'    variable_1 : constrained_pin_transition;\n'
                   f'    variable_2 : related_pin_transition;\n'
                   f'    index_1("{", ".join(f"{slew:.5f}" for slew in data_slews)}");\n'
                   f'    index_2("{", ".join(f"{slew:.5f}" for slew in clock_slews)}");\n'
                   f'  }}')
    edits.append((anchor, anchor, declaration))

    # Replace each scalar constraint with its table
    for key, values in tables.items():
        group = base_checks[key][1]
        edits.append((group.start, group.end,
                      table_text(column(base_text, group.start), key[3], template, clock_slews, data_slews, values)))

    # Give each input its early and late load
    loads = manifest['capacitance']
    inputs = [pin for pin in cell_pins(base_cell) if pin.attributes.get('direction') == 'input']
    names = {pin.names[0] for pin in inputs}
    unknown = sorted(set(loads) - names)
    if unknown:
        raise LibertyError(f'capacitance of {unknown[0]}, which is no input of the base')
    for pin in inputs:
        name = pin.names[0]
        if name not in loads:
            raise LibertyError(f'no capacitance of input {name}')
        early, late = loads[name]
        if not 0 < early <= late:
            raise LibertyError(f'input {name}: early load {early:g} fF is not between 0 and the late {late:g} fF')
        if 'capacitance' not in pin.attributes:
            raise LibertyError(f'input {name} has no capacitance in the base')
        stated = float(pin.attributes['capacitance'])
        if abs(stated - late) > CAPACITANCE_TOLERANCE:
            raise LibertyError(f'input {name}: late load {late:g} fF, the base states {stated:g} fF')
        end = pin.attribute_spans['capacitance'][1]
        pad = '\n' + ' ' * column(base_text, pin.attribute_spans['capacitance'][0])
        edits.append((end, end, f'{pad}rise_capacitance_range ({early:.4f}, {late:.4f});'
                                f'{pad}fall_capacitance_range ({early:.4f}, {late:.4f});'))

    text = base_text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, len(tables), len(inputs)


def main():
    parser = argparse.ArgumentParser(description='Merge scalar timing models at a grid of slews into tables')
    parser.add_argument('--base', required=True, help='scalar model whose setup and hold arcs become tables')
    parser.add_argument('--manifest', required=True, help='grid, models and input loads')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    try:
        base_text, base_library, base_cell = read_library(arguments.base)
        manifest = read_manifest(arguments.manifest)
        corner = manifest['corner']
        if not base_library.names or not base_library.names[0].endswith(f'_{corner}'):
            raise LibertyError(f'{arguments.base}: library {base_library.names} is not of corner {corner}')
        grid = find_grid(manifest, arguments.manifest)
        print(f'liberty tables: {corner}, {len(manifest["clock_slews"])} clock slews x '
              f'{len(manifest["data_slews"])} data slews, base {arguments.base}')
        base_checks, base_others = arcs(base_cell, arguments.base)
        if not base_checks:
            raise LibertyError(f'{arguments.base}: no setup or hold arcs')
        tables = read_points(manifest, grid, base_library, base_cell, base_checks, base_others)
        template = f'constraint_template_{len(manifest["data_slews"])}x{len(manifest["clock_slews"])}'
        text, arc_count, input_count = merge(base_text, base_library, base_cell, base_checks, tables, manifest, template)

        # Read the result back, every constraint a table
        cell = parse(text, arguments.output).children('cell')[0]
        written = [group for pin in cell_pins(cell) for timing in pin.children('timing')
                   for constraint in CONSTRAINTS for group in timing.children(constraint)]
        if len(written) != arc_count or any(group.names != [template] for group in written):
            raise LibertyError(f'{len(written)} constraint groups written where {arc_count} tables were merged')
    except LibertyError as error:
        print(f'liberty tables: FAIL, {error}')
        return 1

    note = (f'/* Generated by scripts/liberty_tables.py from {pathlib.Path(arguments.base).name} and '
            f'{len(grid)} models of the same corner */\n')
    pathlib.Path(arguments.output).write_text(note + text)
    print(f'liberty tables: {arc_count} setup and hold constraints as tables, '
          f'{input_count} inputs with early and late loads')
    print(f'liberty tables: wrote {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

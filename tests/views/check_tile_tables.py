#!/usr/bin/env python3
# Tile setup and hold tables against flat timing

import argparse
import os
import pathlib
import subprocess
import sys

import liberty

PORTS = 'scan_en test_mode scan_in[*] rst_n ctrl_clear bcast_data[0] lane_data[0]'


def table_grid(library):
    """Data and clock slews of the model's setup and hold tables."""
    for template in library.children('lu_table_template'):
        variables = (template.attributes.get('variable_1'), template.attributes.get('variable_2'))
        if variables == ('constrained_pin_transition', 'related_pin_transition'):
            return liberty.numbers(template.complex['index_1'][0]), liberty.numbers(template.complex['index_2'][0])
    raise ValueError('the model has no table over constrained and related pin slews')


def midpoints(values):
    return [(low + high) / 2 for low, high in zip(values, values[1:])]


def wrapper(cell):
    """A module with the cell's inputs as its ports, wired to one instance."""
    widths = {}
    for bus in cell.children('bus'):
        if bus.attributes.get('direction') == 'input':
            bits = [int(pin.names[0].split('[')[1].rstrip(']')) for pin in bus.children('pin')]
            widths[bus.names[0]] = (max(bits), min(bits))
    singles = [pin.names[0] for pin in cell.children('pin') if pin.attributes.get('direction') == 'input']
    names = singles + sorted(widths)
    lines = [f'module tile_wrapper ({", ".join(names)});']
    lines += [f'  input {name};' for name in singles]
    lines += [f'  input [{high}:{low}] {name};' for name, (high, low) in sorted(widths.items())]
    lines.append(f'  {cell.names[0]} u_tile ({", ".join(f".{name}({name})" for name in names)});')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def run_timing(source, environment, work, log):
    environment = dict(environment, KPM_TABLE_SOURCE=source, KPM_TABLE_OUT=str(work / f'{source}.txt'))
    with open(work / f'{source}.log', 'w') as handle:
        result = subprocess.run(['timeout', '1800', 'sta', '-no_init', '-no_splash', '-threads',
                                 os.environ.get('VIEWS_THREADS', '2'), '-exit', str(log)],
                                env=environment, cwd=pathlib.Path(__file__).resolve().parents[2],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f'{source} timing exited {result.returncode}, log in {work / f"{source}.log"}')
    margins = {}
    for line in open(work / f'{source}.txt'):
        if line.startswith('#'):
            continue
        check, port, rf, clock, data, value = line.split()
        margins[(check, port, rf, float(clock), float(data))] = float(value)
    if not margins:
        raise RuntimeError(f'{source} timing found no paths')
    return margins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True, help="the tile's model with setup and hold tables")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference allowed, ps')
    parser.add_argument('--ports', default=PORTS)
    arguments = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parents[2]
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    print(f'tile tables check: {arguments.liberty} against flat timing at {arguments.corner}')
    try:
        library = liberty.parse(open(arguments.liberty).read())
        data_slews, clock_slews = table_grid(library)
        cell = library.children('cell')[0]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'tile tables check: FAIL, {error}')
        return 1

    # Take every grid point, the middle of every grid cell, and the data
    # midpoints at each clock slew of the grid
    on_grid = {(clock, data) for clock in clock_slews for data in data_slews}
    between = {(clock, data) for clock in midpoints(clock_slews) for data in midpoints(data_slews)}
    between |= {(clock, data) for clock in clock_slews for data in midpoints(data_slews)}
    pairs = sorted(on_grid | between)
    (work / 'pairs.txt').write_text(''.join(f'{clock:.3f} {data:.3f}\n' for clock, data in pairs))
    (work / 'tile_wrapper.v').write_text(wrapper(cell))
    print(f'tile tables check: {len(on_grid)} grid points and {len(between)} points between them')

    environment = dict(os.environ, KPM_CORNER=arguments.corner, KPM_TABLE_PAIRS=str(work / 'pairs.txt'),
                       KPM_TABLE_PORTS=arguments.ports, KPM_TILE_NETLIST=arguments.netlist,
                       KPM_TILE_SPEF=arguments.spef, KPM_TILE_LIBERTY=arguments.liberty,
                       KPM_WRAPPER=str(work / 'tile_wrapper.v'))
    script = root / 'tests' / 'views' / 'tile_table_timing.tcl'
    try:
        flat = run_timing('flat', environment, work, script)
        model = run_timing('model', environment, work, script)
    except (OSError, RuntimeError, ValueError) as error:
        print(f'tile tables check: FAIL, {error}')
        return 1

    failures = []
    for key in sorted(set(flat) ^ set(model)):
        side = 'flat timing' if key in flat else 'the model'
        failures.append(f'{" ".join(key[:3])} at clock {key[3]:g} ps, data {key[4]:g} ps only in {side}')
    worst = {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        place = 'on the grid' if key[3:] in on_grid else 'between grid points'
        group = (key[0], place)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key)
        if abs(difference) > arguments.tolerance:
            failures.append(f'{" ".join(key[:3])} at clock {key[3]:g} ps, data {key[4]:g} ps: model {model[key]:.1f} ps, '
                            f'flat {flat[key]:.1f} ps, difference {difference:+.2f} ps')

    compared = len(set(flat) & set(model))
    print(f'tile tables check: {compared} margins compared')
    for (check, place), (difference, key) in sorted(worst.items()):
        print(f'tile tables check: worst {check} difference {place} {difference:+.2f} ps at {" ".join(key[1:3])}, '
              f'clock {key[3]:g} ps, data {key[4]:g} ps')
    for failure in failures:
        print(f'tile tables check: {failure}')
    if failures or compared == 0:
        print(f'tile tables check: FAIL, {len(failures)} margins outside {arguments.tolerance} ps')
        return 1
    print(f'tile tables check: PASS, every margin within {arguments.tolerance} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())

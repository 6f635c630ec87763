#!/usr/bin/env python3
# Table merge on small models and on bad inputs

import os
import pathlib
import re
import shutil
import string
import subprocess
import sys

import liberty

root = pathlib.Path(__file__).resolve().parents[2]
cases = root / 'tests' / 'cases' / 'liberty_tables'
work = pathlib.Path(os.environ.get('KPM_WORK', root / 'build' / 'tests' / 'liberty_tables')).resolve()
merge = root / 'scripts' / 'liberty_tables.py'
PINS = {'en': 1, 'd[1]': 2, 'd[0]': 3}
NOMINAL = 10.0


def expected(check, rf, k, clock, data):
    if check == 'setup':
        return 100 * k + (10 if rf == 'fall' else 0) + clock + data / 4
    return 50 * k + (5 if rf == 'fall' else 0) - clock / 2 + data / 8


def grid():
    fields = {}
    for line in (cases / 'manifest.txt').read_text().splitlines():
        words = line.split()
        if words and words[0] in ('clock_slews', 'data_slews'):
            fields[words[0]] = [float(word) for word in words[1:]]
    return fields['clock_slews'], fields['data_slews']


def number(value):
    return f'{value:g}'


# Write the good inputs: the base, the manifest and one model a grid point
def write_inputs(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(cases / 'base.lib', folder)
    shutil.copy(cases / 'manifest.txt', folder)
    template = string.Template((cases / 'model.lib.in').read_text())
    clock_slews, data_slews = grid()
    for clock in clock_slews:
        for data in data_slews:
            shift = clock / 2 - NOMINAL / 2
            fields = {'min_rise': 40 + shift, 'min_fall': 41 + shift, 'max_rise': 50 + shift, 'max_fall': 51 + shift}
            fields['q_rise'] = f'{100 + shift:.5f},{110 + shift:.5f}'
            fields['q_fall'] = f'{101 + shift:.5f},{111 + shift:.5f}'
            for pin, k in PINS.items():
                name = pin.replace('[', '').replace(']', '')
                for check in ('setup', 'hold'):
                    for rf in ('rise', 'fall'):
                        fields[f'{check}_{rf}_{name}'] = expected(check, rf, k, clock, data)
            fields = {key: value if isinstance(value, str) else f'{value:.5f}' for key, value in fields.items()}
            (folder / f'clock_{number(clock)}_data_{number(data)}.lib').write_text(template.substitute(fields))


def run_merge(folder):
    return subprocess.run([sys.executable, str(merge), '--base', str(folder / 'base.lib'),
                           '--manifest', str(folder / 'manifest.txt'), '--output', str(folder / 'tables.lib')],
                          capture_output=True, text=True)


# Check every table of the merged model against the figures it was made from
def check_tables(path):
    problems = []
    library = liberty.parse(path.read_text())
    base = liberty.parse((cases / 'base.lib').read_text())
    cell = library.children('cell')[0]
    clock_slews, data_slews = grid()
    loads = {}
    for line in (cases / 'manifest.txt').read_text().splitlines():
        words = line.split()
        if words and words[0] == 'capacitance':
            loads[words[1]] = (float(words[2]), float(words[3]))
    tables = 0
    for pin in liberty.cell_pins(cell):
        name = pin.names[0]
        if name in loads:
            for rf in ('rise', 'fall'):
                found = pin.complex.get(f'{rf}_capacitance_range')
                if not found or liberty.numbers(found[0]) != list(loads[name]):
                    problems.append(f'{name}: {rf}_capacitance_range {found} where the manifest gives {loads[name]}')
        for timing in pin.children('timing'):
            check = timing.attributes.get('timing_type', '').split('_')[0]
            if check not in ('setup', 'hold'):
                continue
            for rf in ('rise', 'fall'):
                group = timing.children(f'{rf}_constraint')[0]
                rows = liberty.numbers(group.complex['index_1'][0])
                columns = liberty.numbers(group.complex['index_2'][0])
                values = liberty.numbers(group.complex['values'][0])
                if rows != data_slews or columns != clock_slews or len(values) != len(rows) * len(columns):
                    problems.append(f'{name} {check} {rf}: index {rows} by {columns} with {len(values)} values')
                    continue
                tables += 1
                for i, data in enumerate(rows):
                    for j, clock in enumerate(columns):
                        want = expected(check, rf, PINS[name], clock, data)
                        if abs(values[i * len(columns) + j] - want) > 1e-4:
                            problems.append(f'{name} {check} {rf} at clock {clock:g}, data {data:g}: '
                                            f'{values[i * len(columns) + j]} where {want} was given')
    if tables != 2 * 2 * len(PINS):
        problems.append(f'{tables} tables where {4 * len(PINS)} were expected')

    # The output arc and insertion arcs stay the base's
    def others(group):
        arcs = []
        for pin in liberty.cell_pins(group.children('cell')[0]):
            for timing in pin.children('timing'):
                if timing.attributes.get('timing_type') not in ('setup_rising', 'hold_rising'):
                    arcs.append((pin.names[0], timing.attributes.get('timing_type'),
                                 [(table.kind, table.complex.get('values')) for table in timing.groups]))
        return arcs

    if others(library) != others(base):
        problems.append('the clock-to-output or insertion arcs differ from the base')
    return problems, tables


# Time the merged model in OpenSTA between the grid points
def check_timer(folder):
    if not shutil.which('sta'):
        return ['sta not found']
    (folder / 'wrapper.v').write_text('module wrapper (clk, en, d);\n  input clk;\n  input en;\n  input [1:0] d;\n'
                                      '  block u_block (.clk(clk), .en(en), .d(d));\nendmodule\n')
    clock, data = 15.0, 50.0
    script = f'''read_liberty {folder / "tables.lib"}
read_verilog {folder / "wrapper.v"}
link_design wrapper
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition {clock} [get_ports clk]
set_input_transition {data} [get_ports {{en d[*]}}]
set_input_delay 0 -clock clk [get_ports {{en d[*]}}]
foreach port {{en d[1] d[0]}} {{
  foreach {{rf option}} {{rise -rise_from fall -fall_from}} {{
    set path [find_timing_paths $option [get_ports $port] -path_delay max]
    puts [format "margin setup %s %s %.4f" $port $rf [expr {{1000 - [get_property $path slack]}}]]
    set path [find_timing_paths $option [get_ports $port] -path_delay min]
    puts [format "margin hold %s %s %.4f" $port $rf [expr {{-[get_property $path slack]}}]]
  }}
}}
report_net clk
'''
    (folder / 'timer.tcl').write_text(script)
    result = subprocess.run(['timeout', '120', 'sta', '-no_init', '-no_splash', '-exit', str(folder / 'timer.tcl')],
                            capture_output=True, text=True)
    (folder / 'timer.log').write_text(result.stdout + result.stderr)
    problems = []
    margins = re.findall(r'^margin (\S+) (\S+) (\S+) (\S+)$', result.stdout, re.M)
    if result.returncode != 0 or len(margins) != 4 * len(PINS):
        return [f'OpenSTA did not time the merged model (log in {folder / "timer.log"})']
    for check, pin, rf, value in margins:
        want = expected(check, rf, PINS[pin], clock, data)
        if abs(float(value) - want) > 0.01:
            problems.append(f'OpenSTA reads {check} {pin} {rf} at clock {clock:g}, data {data:g} as {value}, '
                            f'where {want} was given')
    if not re.search(r'Pin capacitance: 1\.50-2\.00', result.stdout):
        problems.append('OpenSTA does not read the early and late load of clk')
    return problems


def read_case(path):
    fields = {}
    for line in path.read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        key, _, value = line.partition(':')
        fields[key.strip()] = value[1:] if value.startswith(' ') else value
    for key in ('file', 'find', 'replace', 'expect'):
        if key not in fields:
            raise ValueError(f'{path.name} has no {key}')
    return fields


def edit(text, pattern, replacement):
    shift = re.search(r'SHIFT\(([-0-9.]+)\)', replacement)

    def replace(match):
        if shift:
            return match.expand(replacement[:shift.start()]) + f'{float(match.group(2)) + float(shift.group(1)):.5f}'
        return match.expand(replacement)

    return re.subn(pattern, replace, text, count=1)


def run_case(path):
    case = read_case(path)
    folder = work / path.stem
    write_inputs(folder)
    target = folder / case['file']
    if not target.exists():
        print(f'table case {path.stem}: FAIL, no input {case["file"]}')
        return False
    text, count = edit(target.read_text(), case['find'], case['replace'])
    if count != 1:
        print(f'table case {path.stem}: FAIL, the edit does not apply to {case["file"]}')
        return False
    target.write_text(text)
    result = run_merge(folder)
    (folder / 'merge.log').write_text(result.stdout + result.stderr)
    named = [line for line in result.stdout.splitlines() if 'FAIL' in line and re.search(case['expect'], line)]
    for line in named[:1]:
        print(f'  {line}')
    if result.returncode != 0 and named:
        print(f'table case {path.stem}: the merge fails as it must')
        return True
    if result.returncode != 0:
        print(f'table case {path.stem}: FAIL, the merge failed without naming the edit (log in {folder / "merge.log"})')
    else:
        print(f'table case {path.stem}: FAIL, the merge passed')
    return False


def main():
    # Merge the good models and check the tables
    folder = work / 'good'
    write_inputs(folder)
    result = run_merge(folder)
    (folder / 'merge.log').write_text(result.stdout + result.stderr)
    print(result.stdout, end='')
    good = result.returncode == 0
    if good:
        problems, tables = check_tables(folder / 'tables.lib')
        problems += check_timer(folder)
        for problem in problems:
            print(f'table cases: {problem}')
        good = not problems
        if good:
            print(f'table cases: {tables} tables as given, and OpenSTA reads them between the grid points')
    print(f'table cases: the good models {"merge as they must" if good else "FAIL"}')

    # See the merge fail on each bad input
    paths = sorted(cases.glob('*.case'))
    if not paths:
        print(f'table cases: FAIL, no cases in {cases}')
        return 1
    results = [run_case(path) for path in paths]
    print(f'table cases: {sum(results)} of {len(results)} bad inputs detected')
    passed = good and all(results)
    print('TABLE CASES PASS' if passed else 'TABLE CASES FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())

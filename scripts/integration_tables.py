#!/usr/bin/env python3
"""Tables of the integration notes from a run's own-check reports.

    scripts/integration_tables.py CHECKS

CHECKS is a run's build/checks folder. The script prints three
reStructuredText tables to standard output: the clock arrivals (from
clock_tree_{slow,typical,fast}_func.log and the mean arrivals of
interface/check_interface.rpt), the interface comparison and the raw
resets' slack (both from interface/check_interface.rpt). The integration
notes take the tables as printed. A missing report, a line that the
script cannot read or a missing corner, mode or port group stops it with
an error and prints nothing.
"""
import os
import re
import sys

CORNERS = [('ss', 'slow', 'SS'), ('tt', 'typical', 'TT'), ('ff', 'fast', 'FF')]
MODES = ['func', 'shift']
GROUPS = [('row', 'row stream'), ('cost', 'cost stream'),
          ('register', 'register port'), ('scan', 'scan')]
CHECKS = ['setup', 'hold']

NUM = r'(-?\d+(?:\.\d+)?)'
CLK = re.compile(r'^\w+ func clk: insertion ' + NUM + r' ps at \S+, least ' + NUM +
                 r' ps at \S+, skew ' + NUM + r' ps over \d+ sinks')
CFG = re.compile(r'^\w+ func cfg_clk: insertion ' + NUM + r' ps at \S+, least ' + NUM +
                 r' ps, skew ' + NUM + r' ps, \d+ sinks')
MEAN = re.compile(r'^(func|shift)\s+(ss|tt|ff)\s+(clk|cfg_clk)\s+' + NUM + r'\s+' + NUM +
                  r'\s+' + NUM + r'\s+\S+$')
ROW = re.compile(r'^(func|shift)\s+(ss|tt|ff)\s+(row|cost|register|scan)\s+(setup|hold)\s+(\d+)\s+' +
                 NUM + r'\s+' + NUM + r'\s+([+-]\d+(?:\.\d+)?)\s+(\S+)$')
RESET = re.compile(r'^func\s+(ss|tt|ff)\s+(rst_n|cfg_rst_n)\s+setup\s+' + NUM + r'\s+no arc in the model$')


def fail(message):
    sys.exit(f'integration_tables: {message}')


def read(path):
    if not os.path.isfile(path):
        fail(f'no report {path}')
    with open(path) as handle:
        return handle.read().splitlines()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    if len(sys.argv) != 2:
        fail('usage: integration_tables.py CHECKS')
    checks = sys.argv[1]
    interface = read(os.path.join(checks, 'interface', 'check_interface.rpt'))

    means = {}
    rows = {}
    resets = {}
    section = None
    for line in interface:
        if line.startswith('mode  co clock'):
            section = 'mean'
            continue
        if line.startswith('mode  co group'):
            section = 'ports'
            continue
        if line.startswith('mode  co port'):
            section = 'resets'
            continue
        if not line.strip() or section is None:
            section = None if not line.strip() else section
            continue
        if section == 'mean':
            match = MEAN.match(line)
            if not match:
                fail(f'unread line in the mean arrivals: {line!r}')
            means[(match[1], match[2], match[3])] = float(match[4])
        elif section == 'ports':
            match = ROW.match(line)
            if not match:
                fail(f'unread line in the port comparison: {line!r}')
            rows[(match[1], match[2], match[3], match[4])] = (match[6], match[7], match[8], match[9])
        elif section == 'resets':
            if line.startswith('Raw resets'):
                continue
            match = RESET.match(line)
            if not match:
                fail(f'unread line in the raw resets: {line!r}')
            resets[(match[1], match[2])] = float(match[3])

    clock_rows = []
    for clock in ['clk', 'cfg_clk']:
        for short, name, label in CORNERS:
            log = read(os.path.join(checks, f'clock_tree_{name}_func.log'))
            pattern = CLK if clock == 'clk' else CFG
            hits = [pattern.match(line) for line in log if pattern.match(line)]
            if len(hits) != 1:
                fail(f'{len(hits)} lines of {clock} in clock_tree_{name}_func.log, one expected')
            latest, earliest, skew = (float(hits[0][i]) for i in (1, 2, 3))
            if (('func', short, clock)) not in means:
                fail(f'no mean arrival of {clock} at {label} in func')
            clock_rows.append([clock, label, f'{latest:.1f}', f'{earliest:.1f}', f'{skew:.1f}',
                               f'{means[("func", short, clock)]:.1f}'])

    port_rows = []
    for mode in MODES:
        for short, _, label in CORNERS:
            for group, group_name in GROUPS:
                for check in CHECKS:
                    key = (mode, short, group, check)
                    if key not in rows:
                        fail(f'no row for {" ".join(key)}')
                    flat, model, largest, port = rows[key]
                    port_rows.append([mode, label, group_name, check, flat, model, largest, f'``{port}``'])
    if len(rows) != len(port_rows):
        fail(f'{len(rows) - len(port_rows)} rows of the report outside the expected groups')

    reset_rows = []
    for short, _, label in CORNERS:
        for port in ['rst_n', 'cfg_rst_n']:
            if (short, port) not in resets:
                fail(f'no raw reset slack of {port} at {label}')
            reset_rows.append([f'``{port}``', label, f'{resets[(short, port)]:.1f}'])

    print(table(["clock", "corner", "latest (ps)", "earliest (ps)", "skew (ps)", "mean arrival (ps)"], clock_rows))
    print()
    print(table(['mode', 'corner', 'ports', 'check', 'flat (ps)', 'model (ps)', 'largest', 'at'], port_rows))
    print()
    print(table(['port', 'corner', 'slack (ps)'], reset_rows))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Integration SDC of one mode, and its comparison with the mode's own constraints."""

import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r'^\s*source\s+/opt/signoff/sdc\.tcl\s*$')
REFERENCE = re.compile(r'^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
DELAY = re.compile(r'^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.*)$')
GENERATED = re.compile(r'^\s*create_generated_clock\s+-name\s+(\w+)')
FOREIGN = re.compile(r'at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$|clock_arrival')

# The binding check of each corner, as compared
BINDING = {'SS': 'max', 'FF': 'min'}
TOLERANCE_PS = 0.5


def fail(text):
    print(f'views_sdc: FAIL: {text}')
    sys.exit(1)


def read_figures(path):
    """References {clock: {side: ps}}, means {clock: ps} and slack {(port, side): ps} of a session."""
    references, means, slacks = {}, {}, {}
    sources = {}
    if not Path(path).is_file():
        fail(f'{path} does not exist')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'reference' and len(fields) == 5:
                references.setdefault(fields[1], {})[fields[3]] = float(fields[4])
            elif fields[0] == 'source' and len(fields) == 4:
                sources.setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif fields[0] == 'mean' and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == 'slack' and len(fields) == 4:
                slacks[(fields[1], fields[2])] = float(fields[3])
            else:
                fail(f'{path}:{number}: cannot read {line!r}')
        except ValueError:
            fail(f'{path}:{number}: cannot read {line!r}')
    for clock, sides in sources.items():
        for side, time in sides.items():
            references.setdefault(clock, {})[f'source_{side}'] = time
    return references, means, slacks


def arrival(references, clock, side, path):
    if clock not in references or side not in references[clock]:
        fail(f'{path}: no {side} arrival at the reference register of {clock}')
    return references[clock][side]


def write(options):
    slow, slow_means, _ = read_figures(options.slow)
    fast, fast_means, _ = read_figures(options.fast)
    mode = Path(options.sdc).stem
    clocks = {}
    lines = []
    propagated = False
    generated = set()
    for number, line in enumerate(Path(options.sdc).read_text().splitlines(), 1):
        if HELPER.match(line):
            continue
        if line.startswith('# Port budgets'):
            lines.append('# Port budgets, as delays on the clock edge at the clk pin')
            continue
        if line.startswith('# Control port'):
            lines += [line,
                      '# The output masks (ctl_out_enable, ctl_data_enable) are clk registers that switch',
                      '# on the clk edge between two ctl_clk edges, so a control output has one clk cycle',
                      '# to its ctl_clk edge. Time these outputs as written, with no multicycle.']
            continue
        match = GENERATED.match(line)
        if match:
            generated.add(match.group(1))
        match = REFERENCE.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue
        match = DELAY.match(line)
        if match:
            head, direction, variable, side, value, ports = match.groups()
            if variable not in clocks:
                fail(f'{options.sdc}:{number}: ${variable} is no at_mean_arrival clock')
            clock = clocks[variable]

            # An input arrives its delay after the reference register's clock; an output's
            # delay is taken off that clock's arrival. Maximum delays bind at the slow corner
            # and minimum delays at the fast one, with the late and the early arrival as
            # sign-off's timer takes them. A generated clock's delays already count from its
            # arrival at its own source pin, which is taken off.
            figures, path = (slow, options.slow) if side == 'max' else (fast, options.fast)
            reference = arrival(figures, clock, side, path)
            if clock in generated:
                reference -= arrival(figures, clock, f'source_{side}', path)
            delay = float(value) + reference if direction == 'input' else float(value) - reference
            lines.append(f'{head}-clock {clock} -{side} {delay:.1f} {ports}')
            continue
        if line.startswith('set_clock_uncertainty') and not propagated:
            # Sign-off's helper propagates the clocks once the tree is built; the plain
            # file must say it itself.
            lines += ['# The block\'s clock tree is built', 'set_propagated_clock [all_clocks]', '']
            propagated = True
        if FOREIGN.search(line):
            fail(f'{options.sdc}:{number}: cannot write {line.strip()!r} as plain SDC')
        lines.append(line)

    if not clocks:
        fail(f'{options.sdc}: no at_mean_arrival reference')
    if not propagated:
        fail(f'{options.sdc}: no set_clock_uncertainty line to put set_propagated_clock before')
    if lines and lines[0].startswith('# rxf_unit'):
        lines.pop(0)
    while lines and not lines[0].strip():
        lines.pop(0)
    summary = []
    for clock in sorted(set(clocks.values())):
        text = (f'#   {clock}: {arrival(slow, clock, "max", options.slow):.1f} ps late at SS, '
                f'{arrival(fast, clock, "min", options.fast):.1f} ps early at FF')
        if clock in generated:
            text += (f', less its arrival at its source pin, {arrival(slow, clock, "source_max", options.slow):.1f} '
                     f'and {arrival(fast, clock, "source_min", options.fast):.1f} ps')
        summary.append(text)
    header = [f'# rxf_unit, {mode} mode, for integration (ps, fF)',
              f'# Generated by scripts/views_sdc.py (make views) from sdc/{mode}.sdc and the final',
              '# layout\'s clock arrivals; do not edit.',
              '#',
              '# Port delays count from the clock edge at the clk pin, or for a generated clock at',
              '# its source pin. Each budget counts from the clock arrival at a register near the',
              '# mean, so that arrival is added to input delays and taken off output delays: the',
              '# late arrival at the slow corner for -max, the early one at the fast corner for -min.',
              '# Arrivals at the reference register:'] + summary + ['']
    Path(options.out).write_text('\n'.join(header + lines) + '\n')
    print(f'views_sdc: {options.out}')


def compare(directory):
    """Port slack under the integration SDC against the mode's own, at each binding corner."""
    worst = 0.0
    misses = []
    for mode in ('func', 'shift'):
        for corner, side in BINDING.items():
            _, _, own = read_figures(Path(directory) / f'timing_{mode}_{corner}.tsv')
            _, _, plain = read_figures(Path(directory) / f'check_{mode}_{corner}.tsv')
            ports = {port for port, kind in own if kind == side}
            if not ports:
                fail(f'timing_{mode}_{corner}.tsv: no {side} port slack')
            # An unread input has no path; the mode's own constraints leave its slack
            # infinite, while the plain delay gives it a number. Only the own ports count.
            lost = ports - {port for port, kind in plain if kind == side}
            if lost:
                misses.append(f'{mode} {corner}: no {side} slack under the integration SDC at {sorted(lost)[0]}'
                              f' and {len(lost) - 1} more')
                continue
            for port in sorted(ports):
                difference = plain[(port, side)] - own[(port, side)]
                worst = max(worst, abs(difference))
                if abs(difference) > TOLERANCE_PS:
                    misses.append(f'{mode} {corner} {side} {port}: {plain[(port, side)]:.1f} ps against '
                                  f'{own[(port, side)]:.1f} ps')
            print(f'{mode} {corner}: {side} slack of {len(ports)} ports compared')
    for text in misses[:20]:
        print(f'FAIL: {text}')
    verdict = 'FAIL' if misses else 'PASS'
    print(f'integration SDC against the modes\' own port slack: largest difference {worst:.2f} ps, '
          f'{len(misses)} over {TOLERANCE_PS} ps: {verdict}')
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sdc')
    parser.add_argument('--slow')
    parser.add_argument('--fast')
    parser.add_argument('--out')
    parser.add_argument('--compare')
    options = parser.parse_args()
    if options.compare:
        compare(options.compare)
    elif options.sdc and options.slow and options.fast and options.out:
        write(options)
    else:
        parser.error('give --sdc, --slow, --fast and --out, or --compare')


if __name__ == '__main__':
    main()

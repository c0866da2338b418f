#!/usr/bin/env python3
"""Finishes a Liberty view from write_timing_model for hand-off (run by flow/views.tcl)."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_text  # noqa: E402

CHECK = re.compile(r'^make_timing_model: (\S+) ([\^v]) (setup|hold) -> clock (\S+) ([\^v]) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$')


def fail(text):
    print(f'views_liberty: FAIL: {text}')
    sys.exit(1)


def read_checks(path):
    """{(port, clock, check): {rise|fall: worst margin}} from the model's debug lines."""
    checks = defaultdict(dict)
    lines = 0
    for line in Path(path).read_text().splitlines():
        if '-> clock' not in line or not line.startswith('make_timing_model:'):
            continue
        match = CHECK.match(line.strip())
        if not match:
            fail(f'{path}: cannot read {line!r}')
        port, data_edge, check, clock, _, margin = match.groups()
        port = port.replace('\\', '')
        edge = 'rise' if data_edge == '^' else 'fall'
        worst = checks[(port, clock, check)]
        worst[edge] = max(float(margin), worst.get(edge, float('-inf')))
        lines += 1
    if not lines:
        fail(f'{path}: no setup or hold line from write_timing_model')
    return checks


def arc_text(related, check, margins, indent):
    pad = ' ' * indent
    lines = [f'{pad}timing() {{', f'{pad}  related_pin : "{related}";',
             f'{pad}  timing_type : {check}_rising;']
    for edge in ('rise', 'fall'):
        if edge in margins:
            lines += [f'{pad}  {edge}_constraint(scalar) {{', f'{pad}    values("{margins[edge]:.5f}");', f'{pad}  }}']
    lines.append(f'{pad}}}')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', required=True)
    parser.add_argument('--checks', required=True)
    parser.add_argument('--area', type=float, required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    text = Path(options.raw).read_text()

    # Outline area
    # The model gives the cells' area, and its area line has no semicolon.
    text, count = re.subn(r'(\n\s*area\s*:\s*)[0-9.]+\s*;?', rf'\g<1>{options.area:.3f};', text, count=1)
    if count != 1:
        fail(f'{options.raw}: no area line')

    try:
        library = liberty_text.parse(text)
    except liberty_text.LibertyError as error:
        fail(f'{options.raw}: {error}')
    cells = library.find('cell')
    if len(cells) != 1:
        fail(f'{options.raw}: {len(cells)} cells')
    pins = liberty_text.expand_pins(cells[0])
    port_clocks = [name for name, pin in pins.items() if pin.get('clock') == 'true']
    if len(port_clocks) != 1:
        fail(f'{options.raw}: clock ports {port_clocks}, expected one')
    port_clock = port_clocks[0]

    # The model's own arcs must equal its debug lines, or the lines are not read right
    checks = read_checks(options.checks)
    compared = 0
    for (port, clock, check), margins in checks.items():
        if clock != port_clock:
            continue
        if port not in pins:
            fail(f'{port} has checks in {options.checks} but no pin in {options.raw}')
        arcs = [arc for arc in pins[port].find('timing') if arc.get('timing_type') == f'{check}_rising']
        if len(arcs) != 1:
            fail(f'{port}: {len(arcs)} {check} arcs to {clock} in {options.raw}')
        for edge, margin in margins.items():
            table = arcs[0].find(f'{edge}_constraint')
            if len(table) != 1 or abs(liberty_text.values(table[0])[0] - margin) > 0.01:
                fail(f'{port}: {check} {edge} in {options.raw} differs from {margin} in {options.checks}')
            compared += 1
    if not compared:
        fail(f'no check to {port_clock} to compare in {options.checks}')

    # Checks to clocks defined inside the block
    # Only a divided clock of the clock port is expected here. Its edges are edges of the
    # port's clock, so each check becomes an arc to the port's rising edge.
    added = defaultdict(dict)
    for (port, clock, check), margins in checks.items():
        if clock == port_clock:
            continue
        if port not in pins:
            fail(f'{port} has checks to {clock} but no pin in {options.raw}')
        if pins[port].find('timing'):
            fail(f'{port} has arcs of its own besides the checks to {clock}')
        added[port][check] = margins
    for port, by_check in added.items():
        member = re.escape(port)
        match = re.search(rf'\n(\s*)pin\("?{member}"?\)\s*\{{\n.*?\n\1\}}\n', text, re.S)
        if not match:
            fail(f'{options.raw}: pin group of {port} not found')
        indent = len(match.group(1)) + 2
        arcs = ''.join(arc_text(port_clock, check, by_check[check], indent) for check in ('hold', 'setup')
                       if check in by_check)
        end = match.end() - len(match.group(1)) - 2
        text = text[:end] + arcs + text[end:]

    header = (f'/* Generated by flow/views.tcl and scripts/views_liberty.py (make views) from the final\n'
              f'   database at {options.corner}, with sign-off\'s parasitics; do not edit. The control\n'
              f'   port\'s inputs are checked at ctl_clk edges, which are every second rising edge of\n'
              f'   {port_clock}, the ones that end a cycle with ctl_phase high. */\n')
    try:
        liberty_text.parse(text)
    except liberty_text.LibertyError as error:
        fail(f'finished view: {error}')
    Path(options.out).write_text(header + text)
    print(f'views_liberty: {options.out}: {compared} check values equal the debug lines, '
          f'{sum(len(by_check) for by_check in added.values())} check arcs added on {len(added)} pins')


if __name__ == '__main__':
    main()

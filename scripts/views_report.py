#!/usr/bin/env python3
"""What the hand-off views give: pins by edge, clock latency and port timing against the budgets."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_text  # noqa: E402

DESIGN = 'rxf_unit'
CORNERS = ('SS', 'TT', 'FF')


class Miss(Exception):
    pass


def read(path):
    if not Path(path).is_file():
        raise Miss(f'{path} does not exist')
    return Path(path).read_text()


# LEF

def read_lef(path):
    """Outline, signal pins {name: (direction, layer, edge)} and supply pins {name: (layer, [x or y])}."""
    text = read(path)
    size = re.search(r'^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;', text, re.M)
    if not size:
        raise Miss(f'{path}: no SIZE')
    width, height = float(size.group(1)), float(size.group(2))
    pins, supplies = {}, {}
    blocks = re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S)
    if not blocks:
        raise Miss(f'{path}: no PIN')
    if len(blocks) != len(re.findall(r'^\s*PIN\s', text, re.M)):
        raise Miss(f'{path}: a PIN without its END')
    for name, body in blocks:
        direction = re.search(r'DIRECTION\s+(\w+)\s*;', body)
        use = re.search(r'USE\s+(\w+)\s*;', body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(';', ' ').split()
            if not words or words[0] in ('DIRECTION', 'USE', 'PORT', 'END', 'SHAPE'):
                continue
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and layer and len(words) == 5:
                shapes.append((layer, *map(float, words[1:])))
            else:
                raise Miss(f'{path}: pin {name}: cannot read {line.strip()!r}')
        if not direction or not use or not shapes:
            raise Miss(f'{path}: pin {name} has no direction, use or shape')
        if use.group(1) in ('POWER', 'GROUND'):
            layers = {shape[0] for shape in shapes}
            vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
            positions = sorted(shape[1] if vertical else shape[2] for shape in shapes)
            supplies[name] = (','.join(sorted(layers)), 'vertical' if vertical else 'horizontal', positions,
                              shapes[0][3] - shapes[0][1] if vertical else shapes[0][4] - shapes[0][2])
            continue
        edges = set()
        for layer_name, x1, y1, x2, y2 in shapes:
            if x1 <= 0:
                edges.add('west')
            if x2 >= width:
                edges.add('east')
            if y1 <= 0:
                edges.add('south')
            if y2 >= height:
                edges.add('north')
        if len(edges) != 1:
            raise Miss(f'{path}: pin {name} touches edges {sorted(edges) or "none"}')
        pins[name] = (direction.group(1).lower(), ','.join(sorted({shape[0] for shape in shapes})), edges.pop(),
                      shapes[0][1], shapes[0][2])
    return width, height, pins, supplies


def bus(name):
    return re.sub(r'\[\d+\]$', '[*]', name)


# SDC budgets

# The clock of the views' port arcs
ARC_CLOCK = 'clk'

def read_budgets(path):
    """Clocks {name: (period, port clock)}, uncertainty and budget lines in sdc/func.sdc."""
    text = read(path)
    clocks = {}
    for match in re.finditer(r'^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)', text, re.M):
        clocks[match.group(1)] = float(match.group(2))
    for match in re.finditer(r'^create_generated_clock\s+-name\s+(\w+)\s+-source\s+\[get_ports\s+(\w+)\]\s+'
                             r'-divide_by\s+(\d+)', text, re.M):
        master = next((name for name in clocks if name == match.group(2)), None)
        if master is None:
            raise Miss(f'{path}: {match.group(1)} is divided from {match.group(2)}, which has no clock')
        clocks[match.group(1)] = clocks[master] * int(match.group(3))
    if not clocks:
        raise Miss(f'{path}: no clock')
    uncertainty = {}
    for match in re.finditer(r'^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[all_clocks\]', text, re.M):
        uncertainty[match.group(1)] = float(match.group(2))
    if set(uncertainty) != {'setup', 'hold'}:
        raise Miss(f'{path}: no setup and hold uncertainty on all clocks')
    references = dict(re.findall(r'^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]', text, re.M))
    variables = {}
    for match in re.finditer(r'^set\s+(\w+)\s+(\[(?:get_ports|concat).*)$', text, re.M):
        variables[match.group(1)] = match.group(2)
    budgets = []
    for number, line in enumerate(text.splitlines(), 1):
        if not re.match(r'\s*set_(input|output)_delay\b', line):
            continue
        match = re.match(r'\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([0-9.]+)\s+(.+?)\s*$', line)
        if not match or match.group(2) not in references:
            raise Miss(f'{path}:{number}: cannot read {line.strip()!r}')
        direction, variable, side, value, ports = match.groups()
        budgets.append({'direction': direction, 'clock': references[variable], 'side': side,
                        'value': float(value), 'ports': ports, 'line': number})
    if not budgets:
        raise Miss(f'{path}: no port delay')
    return clocks, uncertainty, variables, budgets


def select(expression, variables, pins, path):
    """Port names that an SDC port expression gives, with the LEF's pins and directions."""
    expression = expression.strip()
    variable = re.fullmatch(r'\$(\w+)', expression)
    if variable:
        if variable.group(1) not in variables:
            raise Miss(f'{path}: ${variable.group(1)} is not set')
        return select(variables[variable.group(1)], variables, pins, path)
    concat = re.fullmatch(r'\[concat\s+(.*)\]', expression)
    if concat:
        parts = re.findall(r'\[get_ports[^\]]*(?:\][^\]\s]*)*\]', concat.group(1))
        return [name for part in parts for name in select(part, variables, pins, path)]
    query = re.fullmatch(r'\[get_ports\s+(?:-filter\s+"direction == (input|output)"\s+)?(\{[^}]*\}|\S+)\]', expression)
    if not query:
        raise Miss(f'{path}: cannot read the ports {expression!r}')
    direction, patterns = query.groups()
    found = []
    for pattern in patterns.strip('{}').split():
        # Brackets are bus bits here, not character classes
        regex = re.compile(re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.'))
        matched = [name for name in pins if regex.fullmatch(name)
                   and (direction is None or pins[name][0] == direction)]
        if not matched:
            raise Miss(f'{path}: {pattern} matches no pin of the LEF')
        found += matched
    return found


# Liberty

def read_liberty(path):
    """{pin: {'setup'|'hold'|'output': value}} and the clock port's tree latency {min|max: ps}."""
    try:
        library = liberty_text.parse(read(path))
    except liberty_text.LibertyError as error:
        raise Miss(f'{path}: {error}')
    cells = library.find('cell')
    if len(cells) != 1 or cells[0].name() != DESIGN:
        raise Miss(f'{path}: no cell {DESIGN}')
    load_unit = library.complex.get('capacitive_load_unit')
    time_unit = library.get('time_unit')
    if load_unit != [['1', 'fF']] or time_unit != '1ps':
        raise Miss(f'{path}: units {load_unit} {time_unit}, expected fF and ps')
    pins = liberty_text.expand_pins(cells[0])
    figures = {}
    latency = {}
    for name, pin in pins.items():
        values = {}
        for arc in pin.find('timing'):
            kind = arc.get('timing_type')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                rise = arc.find('cell_rise')
                if len(rise) != 1:
                    raise Miss(f'{path}: {name} {kind} has no cell_rise')
                latency[kind[:3]] = liberty_text.values(rise[0])[0]
            elif kind in ('setup_rising', 'hold_rising'):
                numbers = [liberty_text.values(table)[0] for edge in ('rise', 'fall')
                           for table in arc.find(f'{edge}_constraint')]
                if not numbers:
                    raise Miss(f'{path}: {name} {kind} has no constraint')
                values[kind.split('_')[0]] = max(numbers)
            elif kind == 'rising_edge':
                values['output'] = arc
            else:
                raise Miss(f'{path}: {name} has an arc of type {kind}')
        figures[name] = values
    if set(latency) != {'min', 'max'}:
        raise Miss(f'{path}: no clock tree latency on the clock pin')
    return figures, latency


def delay_at(arc, load, path):
    """Latest clock-to-output of an output arc at a load, read from its tables."""
    worst = None
    for kind in ('cell_rise', 'cell_fall'):
        for table in arc.find(kind):
            index = table.complex.get('index_1')
            numbers = liberty_text.values(table)
            if not index:
                value = numbers[0]
            else:
                loads = [float(item) for item in index[0][0].replace(',', ' ').split()]
                if len(loads) != len(numbers) or not loads[0] <= load <= loads[-1]:
                    raise Miss(f'{path}: table at line {table.line} does not span {load} fF')
                for step in range(len(loads) - 1):
                    if loads[step] <= load <= loads[step + 1]:
                        share = (load - loads[step]) / (loads[step + 1] - loads[step])
                        value = numbers[step] + share * (numbers[step + 1] - numbers[step])
                        break
            worst = value if worst is None else max(worst, value)
    if worst is None:
        raise Miss(f'{path}: an output arc has no cell_rise or cell_fall')
    return worst


# Clock report and session figures

def read_clock_report(path):
    text = read(path)
    figures = {}
    for corner in CORNERS:
        row = re.search(rf'^{corner}\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s', text, re.M)
        line = re.search(rf'^figures {corner} insertion_ps ([0-9.]+) skew_ps ([0-9.]+) ctl_clk_ps ([0-9.]+)', text, re.M)
        if not row or not line:
            raise Miss(f'{path}: no figures for {corner}')
        figures[corner] = {'min': float(row.group(2)), 'max': float(row.group(3)),
                           'ctl_clk': float(line.group(3))}
    return figures


def read_drop(path):
    """{net: (percent, limit, mV)} from the ir check of sign-off's report.json."""
    import json
    try:
        items = json.loads(read(path))['checks']['ir']['items']
    except (KeyError, TypeError, ValueError) as error:
        raise Miss(f'{path}: no ir check ({error})')
    drops = {}
    for item in items:
        match = re.fullmatch(r'drop/(\w+)', item.get('name', ''))
        text = re.match(r'([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV', item.get('text', ''))
        if not match or not text:
            raise Miss(f'{path}: cannot read the ir item {item}')
        drops[match.group(1)] = tuple(float(value) for value in text.groups())
    if not drops:
        raise Miss(f'{path}: the ir check has no drop')
    return drops


def read_session(path):
    means, slacks = {}, defaultdict(dict)
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'mean' and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == 'slack' and len(fields) == 4:
                slacks[fields[1]][fields[2]] = float(fields[3])
            elif fields[0] not in ('reference', 'source'):
                raise ValueError
        except ValueError:
            raise Miss(f'{path}:{number}: cannot read {line!r}')
    if not means or not slacks:
        raise Miss(f'{path}: no clock arrival or port slack')
    return means, slacks


# Report

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--views', required=True, help='folder of rxf_unit_CORNER.lib')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--clock-report', required=True)
    parser.add_argument('--timing', required=True, help='folder of the sessions\' timing_func_CORNER.tsv')
    parser.add_argument('--load', type=float, default=10.0, help='output load in fF, as the SDC sets it')
    parser.add_argument('--signoff-report', help='sign-off\'s report.json, for the static drop')
    parser.add_argument('--report')
    parser.add_argument('--rst')
    parser.add_argument('--run', default='the last run')
    options = parser.parse_args()

    try:
        width, height, pins, supplies = read_lef(options.lef)
        clocks, uncertainty, variables, budgets = read_budgets(options.sdc)
        tree = read_clock_report(options.clock_report)
        drops = read_drop(options.signoff_report) if options.signoff_report else {}
        liberty, latency, sessions = {}, {}, {}
        for corner in CORNERS:
            liberty[corner], latency[corner] = read_liberty(Path(options.views) / f'{DESIGN}_{corner}.lib')
            sessions[corner] = read_session(Path(options.timing) / f'timing_func_{corner}.tsv')
            if set(liberty[corner]) - set(supplies) != set(pins):
                missing = sorted(set(pins) ^ set(liberty[corner]))
                raise Miss(f'{corner}: the LEF and the Liberty differ in pins, first {missing[:3]}')
            for clock in clocks:
                if clock not in sessions[corner][0]:
                    raise Miss(f'timing_func_{corner}.tsv: no mean arrival of {clock}')
        groups = []
        for budget in budgets:
            budget['names'] = select(budget['ports'], variables, pins, options.sdc)
            groups.append(budget)
    except (Miss, liberty_text.LibertyError) as error:
        print(f'views_report: FAIL: {error}')
        sys.exit(1)

    lines = [f'{DESIGN} views: outline {width:g} x {height:g} um', '']

    # Pins by edge
    lines.append('signal pins by edge and layer')
    by_edge = Counter((pin[2], pin[1]) for pin in pins.values())
    edge_groups = defaultdict(Counter)
    for name, pin in pins.items():
        edge_groups[(pin[2], pin[1])][bus(name)] += 1
    pin_rows = []
    for (edge, layer), count in sorted(by_edge.items()):
        names = ', '.join(f'{name} ({number})' if number > 1 else name
                          for name, number in sorted(edge_groups[(edge, layer)].items()))
        lines.append(f'  {edge:6s} {layer:4s} {count:4d}  {names}')
        pin_rows.append((edge, layer, count, names))
    lines.append(f'  total {len(pins)}')
    clock_pin = pins.get('clk')
    if clock_pin:
        lines.append(f'  clk on {clock_pin[2]} {clock_pin[1]} at ({clock_pin[3]:g}, {clock_pin[4]:g}) um')
    supply_rows = []
    for name, (layer, direction, positions, strap) in sorted(supplies.items()):
        pitch = positions[1] - positions[0] if len(positions) > 1 else 0.0
        lines.append(f'  {name}: {len(positions)} {direction} straps on {layer}, {strap:g} um wide, '
                     f'{pitch:g} um apart, first at {positions[0]:g} um')
        supply_rows.append((name, layer, direction, len(positions), strap, pitch, positions[0]))
    drop_rows = []
    for net, (percent, limit, millivolts) in sorted(drops.items()):
        lines.append(f'  {net}: static drop {percent:.2f} % ({millivolts:g} mV) of the {limit:g} % limit, '
                     f'{limit - percent:.2f} % left to the top')
        drop_rows.append((net, percent, millivolts, limit - percent))
    lines.append('')

    # Clock latency
    lines.append('clock latency of clk (ps): the Liberty\'s clock tree paths, the clock report\'s late arrivals'
                 ' (registers and macros) and the mean arrival at the registers')
    lines.append(f'  {"corner":6s} {"lib min":>8s} {"lib max":>8s} {"tree min":>8s} {"tree max":>8s} '
                 f'{"max diff":>8s} {"mean clk":>8s} {"ctl_clk":>8s}')
    clock_rows = []
    for corner in CORNERS:
        means = sessions[corner][0]
        row = (corner, latency[corner]['min'], latency[corner]['max'], tree[corner]['min'], tree[corner]['max'],
               latency[corner]['max'] - tree[corner]['max'], means['clk'], means.get('ctl_clk', float('nan')))
        lines.append('  {:6s} {:8.1f} {:8.1f} {:8.1f} {:8.1f} {:+8.1f} {:8.1f} {:8.1f}'.format(*row))
        clock_rows.append(row)
    lines.append('')

    # Port budgets
    lines.append(f'port groups against their budgets, from the Liberty at {options.load:g} fF '
                 f'(setup {uncertainty["setup"]:g} ps and hold {uncertainty["hold"]:g} ps of uncertainty,'
                 f' budgets from the mean arrival);')
    lines.append('  margin: what is left of the cycle (setup, clock-to-output) or of the hold window; '
                 'slack: the worst port slack of the mode\'s own SDC, derated')
    lines.append(f'  {"ports":34s} {"dir":3s} {"clock":7s} {"budget":>6s} {"corner":6s} {"figure":14s} '
                 f'{"value":>7s} {"margin":>7s} {"slack":>7s}')
    budget_rows = []
    short = 0
    for group in groups:
        if group['side'] != 'max':
            continue
        hold_budget = next((other['value'] for other in groups if other['ports'] == group['ports']
                            and other['direction'] == group['direction'] and other['side'] == 'min'), None)
        clock = group['clock']
        # An input is captured only on its budget clock's edges. An output arc is related
        # to clk, and the control outputs also change on the clk edge between two ctl_clk
        # edges (the output masks are clk registers), so an output has one clk cycle.
        cycle = clocks[clock] if group['direction'] == 'input' else clocks[ARC_CLOCK]
        label = group['ports'].replace('[get_ports ', '').rstrip(']').strip('{}$')
        for corner in CORNERS:
            mean = sessions[corner][0][clock]
            slacks = sessions[corner][1]
            names = group['names']
            if group['direction'] == 'input':
                kinds = ('setup', 'hold')
            else:
                kinds = ('output',)
            for kind in kinds:
                values = [liberty[corner][name][kind] for name in names if kind in liberty[corner][name]]
                if not values:
                    lines.append(f'  {label:34s} {group["direction"][:3]:3s} {clock:7s} {group["value"]:6g} '
                                 f'{corner:6s} {kind:14s}    none')
                    budget_rows.append((label, corner, kind, None, None, None, None, None, None))
                    continue
                if kind == 'output':
                    value = max(delay_at(arc, options.load, options.views) for arc in values)
                    margin = cycle - uncertainty['setup'] + mean - group['value'] - value
                    figure = 'clock-to-out'
                    side = 'max'
                elif kind == 'setup':
                    value = max(values)
                    margin = cycle - uncertainty['setup'] - (mean + group['value'] + value)
                    figure = 'setup'
                    side = 'max'
                else:
                    value = max(values)
                    margin = mean + (hold_budget or 0.0) - value - uncertainty['hold']
                    figure = 'hold'
                    side = 'min'
                # Ports without an arc in the Liberty (unread inputs, inputs held by case
                # analysis) have no path, and their port slack means nothing
                port_slacks = [slacks[name][side] for name in names
                               if side in slacks.get(name, {}) and kind in liberty[corner][name]]
                slack = min(port_slacks) if port_slacks else float('nan')
                short += margin < 0
                lines.append(f'  {label:34s} {group["direction"][:3]:3s} {clock:7s} {group["value"]:6g} {corner:6s} '
                             f'{figure:14s} {value:7.1f} {margin:7.1f} {slack:7.1f}{"  short" if margin < 0 else ""}')
                budget_rows.append((label, corner, figure, value, margin, slack, group['value'], clock, cycle))
    lines.append('')
    lines.append(f'{short} figures short of their budget')

    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if options.report:
        Path(options.report).write_text(text)
    if options.rst:
        write_rst(options, width, height, pin_rows, supply_rows, drop_rows, clock_rows, budget_rows)


def table(header, rows):
    out = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        out.append('   * - ' + str(row[0]))
        out += [f'     - {item}' for item in row[1:]]
    return out + ['']


def write_rst(options, width, height, pin_rows, supply_rows, drop_rows, clock_rows, budget_rows):
    out = [f'.. Generated by scripts/views_report.py (make integration-figures) from the views of {options.run};',
           '   do not edit.', '']
    out.append(f'Figures of {options.run}. The outline is {width:g} x {height:g} um.')
    out.append('')
    out += table(['edge', 'layer', 'pins', 'ports'],
                 [[edge, layer, count, re.sub(r'([A-Za-z_][\w\[\]*]*)', r'``\1``', names)]
                  for edge, layer, count, names in pin_rows])
    out += table(['supply', 'layer', 'straps', 'width (um)', 'pitch (um)', 'first at (um)'],
                 [[name, f'{layer}, {direction}', count, f'{strap:g}', f'{pitch:g}', f'{first:g}']
                  for name, layer, direction, count, strap, pitch, first in supply_rows])
    if drop_rows:
        out += table(['rail', 'static drop in the block', 'left to the top of the 3 %'],
                     [[net, f'{percent:.2f} % ({millivolts:g} mV)', f'{left:.2f} %']
                      for net, percent, millivolts, left in drop_rows])
    out += table(['corner', 'mean arrival, clk (ps)', 'mean arrival, ctl_clk (ps)', 'latest sink (ps)',
                  'Liberty clock tree path, min and max (ps)'],
                 [[row[0], f'{row[6]:.1f}', f'{row[7]:.1f}', f'{row[4]:.1f}', f'{row[1]:.1f}, {row[2]:.1f}']
                  for row in clock_rows])
    rows = []
    for label, corner, figure, value, margin, slack, *rest in budget_rows:
        # Setup and clock-to-output bind at SS, hold at FF
        if value is None or corner != ('FF' if figure == 'hold' else 'SS'):
            continue
        rows.append([f'``{label}``', f'{rest[0]:g} ({rest[1]})', f'{rest[2]:g}', corner, figure, f'{value:.1f}',
                     f'{margin:.1f}', f'{slack:.1f}'])
    out.append('In the port table, the Liberty figure is the largest arc of the group at '
               f'{options.load:g} fF, counted from the ``{ARC_CLOCK}`` pin, without derate. '
               'The cycle runs from the launching edge to the capturing edge. An input is '
               'launched by the top level on an edge of its budget clock. An output is launched '
               f'by any ``{ARC_CLOCK}`` edge, since its arc is related to ``{ARC_CLOCK}`` and the '
               'control outputs are also switched by the output masks on the ``clk`` edge between '
               'two ``ctl_clk`` edges. The margin is the cycle less the setup uncertainty (the '
               'hold uncertainty for hold), plus the mean clock arrival of the budget clock, less '
               'the budget and the Liberty figure, without derate. The STA slack is the worst port '
               'slack of the block\'s own constraints on sign-off\'s parasitics at that corner, '
               'with the 5 % derate (10 % on the macros) and the actual clock arrival at each '
               'register, so it stands below the margin by the derate and by the spread of the '
               'arrivals around their mean.')
    out.append('')
    out += table(['ports', 'budget outside (ps)', 'cycle (ps)', 'corner', 'figure', 'Liberty (ps)',
                  'margin (ps)', 'STA slack (ps)'], rows)
    Path(options.rst).write_text('\n'.join(out))


if __name__ == '__main__':
    main()

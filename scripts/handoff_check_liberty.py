#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){}:;,]|[^\s(){}:;,"]+|\s+', re.S)

# Timer rows and the Liberty groups that state the same figure
KINDS = {
    'setup': ('setup_rising', False, {'rise': 'rise_constraint', 'fall': 'fall_constraint'}),
    'hold': ('hold_rising', False, {'rise': 'rise_constraint', 'fall': 'fall_constraint'}),
    'late': ('rising_edge', False, {'rise': 'cell_rise', 'fall': 'cell_fall'}),
    'early': ('rising_edge', True, {'rise': 'cell_rise', 'fall': 'cell_fall'}),
    'period': ('minimum_period', False, {'rise': 'rise_constraint'}),
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f'unreadable text at offset {position}')
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith('/*') or token == '\\\n':
            continue
        yield token
    if position != len(text):
        raise LibertyError(f'unreadable text at offset {position}')


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError('file ends inside a group')
        token = stream[index]
        if expected is not None and token != expected:
            raise LibertyError(f'expected {expected!r}, found {token!r} (token {index})')
        index += 1
        return token

    def body(group):
        nonlocal index
        while True:
            if index >= len(stream):
                raise LibertyError(f'group {group.kind} is not closed')
            if stream[index] == '}':
                index += 1
                return
            name = take()
            if stream[index] == ':':
                take(':')
                value = []
                while stream[index] != ';':
                    value.append(take())
                take(';')
                group.attributes[name] = ' '.join(value).strip('"')
            elif stream[index] == '(':
                take('(')
                args = []
                while stream[index] != ')':
                    token = take()
                    if token != ',':
                        args.append(token.strip('"'))
                take(')')
                if index < len(stream) and stream[index] == '{':
                    take('{')
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index] == ';':
                        take(';')
                    group.attributes[name] = args
            else:
                raise LibertyError(f'unexpected {stream[index]!r} after {name!r}')

    root = Group('file', [])
    while index < len(stream):
        name = take()
        take('(')
        args = []
        while stream[index] != ')':
            token = take()
            if token != ',':
                args.append(token.strip('"'))
        take(')')
        take('{')
        group = Group(name, args)
        body(group)
        root.groups.append(group)
    return root


def numbers(values):
    return [float(item) for item in ','.join(values).replace(' ', '').split(',') if item != '']


class Table:
    def __init__(self, group, templates):
        template_name = group.args[0] if group.args else 'scalar'
        template = templates.get(template_name)
        if template is None and template_name != 'scalar':
            raise LibertyError(f'table template {template_name} is not defined')
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f'variable_{axis}') if template else None
            if variable is None:
                break
            source = group if f'index_{axis}' in group.attributes else template
            self.variables.append(variable)
            self.indices.append(numbers(source.attributes[f'index_{axis}']))
        rows = group.attributes.get('values')
        if rows is None:
            raise LibertyError(f'table {group.kind} has no values')
        if len(self.variables) == 2:
            self.values = [numbers([row]) for row in rows]
            if len(self.values) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in self.values):
                raise LibertyError(f'table {group.kind} does not match its template {template_name}')
        else:
            self.values = numbers(rows)

    def lookup(self, point):
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f'no value for the table variable {variable}')
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        first, second = self.indices
        column = [interpolate(second, row, point[self.variables[1]]) for row in self.values]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_model(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = root.children('library')
    if len(libraries) != 1:
        raise LibertyError('the file must hold exactly one library')
    library = libraries[0]
    templates = {group.args[0]: group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise LibertyError('the model must hold exactly one cell')
    pins = {}
    for group in cells[0].groups:
        members = group.children('pin') if group.kind == 'bus' else [group] if group.kind == 'pin' else []
        for pin in members:
            pins[pin.args[0]] = pin
    arcs = {}
    unchecked = []
    clock_arcs = 0
    for name, pin in pins.items():
        clock = pin.attributes.get('clock') == 'true'
        capacitance = float(pin.attributes.get('capacitance', '0'))
        for timing in pin.children('timing'):
            timing_type = timing.attributes.get('timing_type', 'combinational')
            early = 'sdf_cond' in timing.attributes
            # Pulse width and insertion of the clock pin are not compared.
            if clock and timing_type != 'minimum_period':
                clock_arcs += 1
                continue
            matched = [kind for kind, (wanted, wants_early, _) in KINDS.items()
                       if wanted == timing_type and wants_early == early]
            if len(matched) != 1:
                unchecked.append(f'{name} {timing_type}')
                continue
            kind = matched[0]
            for edge, table_kind in KINDS[kind][2].items():
                tables = timing.children(table_kind)
                if len(tables) != 1:
                    raise LibertyError(f'{name} {timing_type} has {len(tables)} {table_kind} tables')
                key = (kind, name, edge)
                if key in arcs:
                    raise LibertyError(f'{name} has two {kind} arcs')
                arcs[key] = (Table(tables[0], templates), capacitance)
    return arcs, unchecked, clock_arcs


def read_timer(path):
    rows = {}
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) == 2 and fields[0] in ('corner', 'database', 'parasitics'):
                header[fields[0]] = fields[1]
                continue
            if len(fields) != 8 or fields[0] not in KINDS or fields[2] not in ('rise', 'fall'):
                raise LibertyError(f'{path} line {number} is not a timer row: {line.strip()}')
            kind, port, edge, clock_slew, data_slew, load, value, origin = fields
            key = (kind, port, edge, float(clock_slew), float(data_slew))
            rows[key] = (None if load == '-' else float(load), float(value), origin)
    for key in ('corner', 'database', 'parasitics'):
        if key not in header:
            raise LibertyError(f'{path} has no {key} line')
    return header, rows


def compare(arcs, rows):
    differences = []
    timer_arcs = {key[:3] for key in rows}
    for (kind, port, edge, clock_slew, data_slew), (load, value, origin) in sorted(rows.items()):
        if (kind, port, edge) not in arcs:
            continue
        table, capacitance = arcs[(kind, port, edge)]
        point = {'related_pin_transition': clock_slew, 'constrained_pin_transition': data_slew,
                 'input_net_transition': clock_slew}
        if load is not None:
            # The model's load axis counts the output pin's own capacitance.
            point['total_output_net_capacitance'] = load + capacitance
        model = table.lookup(point)
        differences.append((model - value, kind, port, edge, f'{clock_slew:g}/{data_slew:g}', model, value, origin))
    missing_in_model = sorted(timer_arcs - set(arcs))
    missing_in_timer = sorted(set(arcs) - timer_arcs)
    return differences, missing_in_model, missing_in_timer


def main():
    parser = argparse.ArgumentParser(
        description="Compare a block's Liberty timing model with the timer's figures at the block's own ports.")
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--timer', required=True, help='rows written by the port timing session')
    parser.add_argument('--tolerance', type=float, required=True, help='largest difference allowed, in ps')
    parser.add_argument('--memory-ports', help='file to list the ports whose figures rest on a memory')
    options = parser.parse_args()

    try:
        arcs, unchecked, clock_arcs = read_model(options.liberty)
        header, rows = read_timer(options.timer)
    except (OSError, LibertyError, ValueError, IndexError, KeyError) as error:
        print(f'failed unreadable_input {error}')
        return 1
    differences, missing_in_model, missing_in_timer = compare(arcs, rows)

    print(f"corner {header['corner']}")
    print(f'liberty {options.liberty}')
    print(f"database {header['database']}")
    print(f"parasitics {header['parasitics']}")
    print(f'compared_figures {len(differences)}')
    worst = None
    for kind in KINDS:
        chosen = [entry for entry in differences if entry[1] == kind]
        if not chosen:
            print(f'worst_{kind}_ps none')
            continue
        entry = max(chosen, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in chosen) / len(chosen)
        print(f'worst_{kind}_ps {entry[0]:+.3f} port {entry[2]} {entry[3]} slews_ps {entry[4]} '
              f'liberty_ps {entry[5]:.3f} timer_ps {entry[6]:.3f} mean_ps {mean:+.3f}')
        if worst is None or abs(entry[0]) > abs(worst[0]):
            worst = entry
    memory_ports = sorted({entry[2] for entry in differences if entry[7] == 'memory'})
    print(f'ports_through_memory {len(memory_ports)}')
    if options.memory_ports:
        with open(options.memory_ports, 'w') as handle:
            handle.writelines(f'{port}\n' for port in memory_ports)

    failures = []
    print(f'arcs_missing_in_liberty {len(missing_in_model)}')
    for kind, port, edge in missing_in_model[:10]:
        print(f'missing_in_liberty {kind} {port} {edge}')
    print(f'arcs_missing_in_timer {len(missing_in_timer)}')
    for kind, port, edge in missing_in_timer[:10]:
        print(f'missing_in_timer {kind} {port} {edge}')
    print(f'clock_arcs_not_compared {clock_arcs}')
    print(f'arcs_unchecked {len(unchecked)}')
    for arc in unchecked[:10]:
        print(f'unchecked {arc}')
    if not differences:
        failures.append('no_figures')
    if missing_in_model:
        failures.append('arcs_missing_in_liberty')
    if missing_in_timer:
        failures.append('arcs_missing_in_timer')
    if unchecked:
        failures.append('arcs_unchecked')
    worst_value = abs(worst[0]) if worst else 0.0
    print(f'worst_ps {worst_value:.3f}')
    print(f'tolerance_ps {options.tolerance:g}')
    if worst_value > options.tolerance:
        failures.append('worst_over_tolerance')
    if failures:
        print('failed ' + ' '.join(failures))
        return 1
    print('passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

CORNERS = ('SS', 'TT', 'FF')

# Timing is read off each table at 20 ps on every transition and 5 fF of
# load, the load that the constraints put on every output.
REFERENCE = {
    'related_pin_transition': 20.0,
    'constrained_pin_transition': 20.0,
    'input_net_transition': 20.0,
    'total_output_net_capacitance': 5.0,
}

ARC_KINDS = (
    ('setup', 'setup'),
    ('hold', 'hold'),
    ('clock to output, late', 'late'),
    ('clock to output, early', 'early'),
)


class ReadError(Exception):
    pass


# lef

def read_lef(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}')
    text = re.sub(r'#.*', '', text)
    tokens = text.replace(';', ' ; ').split()
    macro = None
    position = 0
    while position < len(tokens):
        if tokens[position] == 'MACRO' and tokens[position + 1] == name:
            macro = {'size': None, 'class': None, 'pins': {}}
            position += 2
            break
        position += 1
    if macro is None:
        raise ReadError(f'{path}: no MACRO {name}')

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ';':
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    while position < len(tokens):
        word = tokens[position]
        if word == 'END' and tokens[position + 1] == name:
            return macro
        if word == 'SIZE':
            words = statement()
            macro['size'] = (float(words[1]), float(words[3]))
        elif word == 'CLASS':
            macro['class'] = ' '.join(statement()[1:])
        elif word == 'PIN':
            pin_name = tokens[position + 1]
            position += 2
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
            layer = None
            while not (tokens[position] == 'END' and tokens[position + 1] == pin_name):
                key = tokens[position]
                if key in ('PORT', 'END'):
                    position += 1
                    continue
                words = statement()
                if key == 'DIRECTION':
                    pin['direction'] = ' '.join(words[1:])
                elif key == 'USE':
                    pin['use'] = words[1]
                elif key == 'LAYER':
                    layer = words[1]
                elif key in ('RECT', 'POLYGON'):
                    coordinates = tuple(round(float(value), 4) for value in words[1:] if value != 'MASK')
                    pin['shapes'].add((layer, key, coordinates))
            position += 2
            macro['pins'][pin_name] = pin
        elif word == 'OBS':
            while tokens[position] != 'END':
                position += 1
            position += 1
        else:
            statement()
    raise ReadError(f'{path}: MACRO {name} has no END')


def compare_lef(base, new, name):
    failures = []
    for key in ('size', 'class'):
        if base[key] != new[key]:
            failures.append(f'lef: macro {key} {base[key]} against {new[key]}')
    for pin in sorted(set(base['pins']) - set(new['pins'])):
        failures.append(f'lef: pin {pin} only in the base')
    for pin in sorted(set(new['pins']) - set(base['pins'])):
        failures.append(f'lef: pin {pin} only in the new revision')
    for pin in sorted(set(base['pins']) & set(new['pins'])):
        old, now = base['pins'][pin], new['pins'][pin]
        for key in ('direction', 'use'):
            if old[key] != now[key]:
                failures.append(f'lef: pin {pin} {key} {old[key]} against {now[key]}')
        if old['shapes'] != now['shapes']:
            lost = sorted(old['shapes'] - now['shapes'])
            added = sorted(now['shapes'] - old['shapes'])
            shown = ', '.join(f'{layer} {coordinates}' for layer, _, coordinates in lost[:2])
            moved = ', '.join(f'{layer} {coordinates}' for layer, _, coordinates in added[:2])
            failures.append(f'lef: pin {pin} shapes differ: {len(lost)} only in the base ({shown}), '
                            f'{len(added)} only in the new revision ({moved})')
    return failures


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}')
    tokens = tokenize(text)
    position = 0
    root = Group('file', [])
    stack = [root]
    try:
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                stack.pop()
                position += 1
                continue
            if token == ';':
                position += 1
                continue
            following = tokens[position + 1]
            if following == ':':
                end = tokens.index(';', position)
                stack[-1].attributes[token] = ' '.join(unquote(value) for value in tokens[position + 2:end])
                position = end + 1
            elif following == '(':
                end = tokens.index(')', position)
                arguments = [unquote(value) for value in tokens[position + 2:end] if value != ',']
                position = end + 1
                if position < len(tokens) and tokens[position] == '{':
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes.setdefault(token, arguments)
            else:
                raise ReadError(f'{path}: unexpected {token!r} after {following!r}')
    except (IndexError, ValueError):
        raise ReadError(f'{path}: ends inside a group')
    if len(stack) != 1:
        raise ReadError(f'{path}: {len(stack) - 1} groups left open')
    libraries = root.children('library')
    if not libraries:
        raise ReadError(f'{path}: no library group')
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', ' ').replace(',', ' ').split()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def table_value(table, templates):
    if table.arguments and table.arguments[0] == 'scalar':
        return numbers(table.attributes['values'][0])[0]
    template = templates[table.arguments[0]]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f'variable_{number}')
        if variable is None:
            break
        index = table.attributes.get(f'index_{number}') or template.attributes[f'index_{number}']
        axes.append((numbers(index[0]), REFERENCE[variable]))
    rows = [numbers(row) for row in table.attributes['values']]
    if len(axes) == 1:
        axis, point = axes[0]
        low, high, share = interpolate(axis, point)
        row = rows[0] if len(rows) == 1 else [values[0] for values in rows]
        return row[low] + share * (row[high] - row[low])
    (first_axis, first_point), (second_axis, second_point) = axes
    low, high, share = interpolate(first_axis, first_point)
    left, right, portion = interpolate(second_axis, second_point)

    def across(row):
        return row[left] + portion * (row[right] - row[left])
    return across(rows[low]) + share * (across(rows[high]) - across(rows[low]))


def arc_kind(timing):
    kind = timing.attributes.get('timing_type', 'combinational')
    if kind.startswith('setup'):
        return 'setup'
    if kind.startswith('hold'):
        return 'hold'
    if kind in ('rising_edge', 'falling_edge'):
        return 'early' if 'sdf_cond' in timing.attributes else 'late'
    if kind == 'max_clock_tree_path':
        return 'latency'
    return None


def read_liberty(path, name):
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.children('lu_table_template')}
    cells = [cell for cell in library.children('cell') if cell.arguments and cell.arguments[0] == name]
    if not cells:
        raise ReadError(f'{path}: no cell {name}')
    cell = cells[0]
    pins = {}
    timing = {}

    def add_pin(group, direction):
        pin = group.arguments[0]
        pins[pin] = group.attributes.get('direction', direction)
        for arc in group.children('timing'):
            kind = arc_kind(arc)
            if kind is None:
                continue
            tables = [table for table in arc.groups
                      if table.kind in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall')]
            if not tables:
                continue
            values = [table_value(table, templates) for table in tables]
            value = min(values) if kind == 'early' else max(values)
            key = (pin, arc.attributes.get('related_pin', ''), kind)
            timing[key] = value if key not in timing else (
                min(timing[key], value) if kind == 'early' else max(timing[key], value))

    for group in cell.children('pin'):
        add_pin(group, None)
    for bus in cell.children('bus'):
        for group in bus.children('pin'):
            add_pin(group, bus.attributes.get('direction'))
    for group in cell.children('pg_pin'):
        pins[group.arguments[0]] = group.attributes.get('pg_type', 'supply')
    return pins, timing


def bus_name(pin):
    return re.sub(r'\[\d+\]$', '', pin)


def timing_rows(base, new):
    buses = {}
    for key in set(base) | set(new):
        pin, _, kind = key
        entry = buses.setdefault(bus_name(pin), {'pins': set()})
        entry['pins'].add(pin)
        if key in base and key in new:
            change = new[key] - base[key]
            worst = entry.get(kind)
            if worst is None or abs(change) > abs(worst[2]):
                entry[kind] = (base[key], new[key], change)
    return buses


def format_timing(corner, buses):
    header = f'{"bus":<22} {"pins":>5}' + ''.join(f'  {label:>29}' for label, _ in ARC_KINDS)
    subheader = f'{"":<22} {"":>5}' + ''.join(f'  {"base":>9}{"new":>9}{"change":>11}' for _ in ARC_KINDS)
    lines = [f'timing at {corner}, ps, at the largest change in each bus', header, subheader]
    for bus in sorted(buses):
        entry = buses[bus]
        cells = []
        for _, kind in ARC_KINDS:
            if kind in entry:
                old, now, change = entry[kind]
                cells.append(f'  {old:9.1f}{now:9.1f}{change:+11.1f}')
            else:
                cells.append(f'  {"-":>29}')
        lines.append(f'{bus:<22} {len(entry["pins"]):>5}' + ''.join(cells))
    for bus in sorted(buses):
        if 'latency' in buses[bus]:
            old, now, change = buses[bus]['latency']
            lines.append(f'clock latency at {bus}: {old:.1f} and {now:.1f} ps, change {change:+.1f} ps')
    largest = {label: max((abs(entry[kind][2]) for entry in buses.values() if kind in entry), default=0.0)
               for label, kind in ARC_KINDS}
    lines.append('largest change: ' + ', '.join(f'{label} {value:.1f} ps' for label, value in largest.items()))
    return lines


def compare_pins(corner, base, new):
    failures = []
    for pin in sorted(set(base) - set(new)):
        failures.append(f'liberty {corner}: pin {pin} only in the base')
    for pin in sorted(set(new) - set(base)):
        failures.append(f'liberty {corner}: pin {pin} only in the new revision')
    for pin in sorted(set(base) & set(new)):
        if base[pin] != new[pin]:
            failures.append(f'liberty {corner}: pin {pin} direction {base[pin]} against {new[pin]}')
    return failures


def main():
    parser = argparse.ArgumentParser(description='Compare two views folders of one block pin for pin.')
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('--name', default='lsu_slice')
    parser.add_argument('--report')
    options = parser.parse_args()

    failures = []
    lines = [f'compare_abstracts: {options.name}, base {options.base}, new {options.new}', '']
    try:
        base_lef = read_lef(os.path.join(options.base, options.name + '.lef'), options.name)
        new_lef = read_lef(os.path.join(options.new, options.name + '.lef'), options.name)
        failures += compare_lef(base_lef, new_lef, options.name)
        lines.append(f'lef: size {base_lef["size"][0]} x {base_lef["size"][1]} um, class {base_lef["class"]}, '
                     f'{len(base_lef["pins"])} and {len(new_lef["pins"])} pins')
        tables = []
        for corner in CORNERS:
            base_pins, base_timing = read_liberty(os.path.join(options.base, f'{options.name}_{corner}.lib'), options.name)
            new_pins, new_timing = read_liberty(os.path.join(options.new, f'{options.name}_{corner}.lib'), options.name)
            failures += compare_pins(corner, base_pins, new_pins)
            lines.append(f'liberty {corner}: {len(base_pins)} and {len(new_pins)} pins, '
                         f'{len(base_timing)} and {len(new_timing)} timing arcs')
            tables += [''] + format_timing(corner, timing_rows(base_timing, new_timing))
    except ReadError as error:
        failures.append(f'cannot read {error}')
        tables = []

    lines += [''] + (failures or ['no pin difference']) + tables
    verdict = f'compare_abstracts: {"FAIL, " + str(len(failures)) + " differences" if failures else "PASS"}'
    lines += ['', verdict]
    text = '\n'.join(lines) + '\n'
    if options.report:
        os.makedirs(os.path.dirname(options.report) or '.', exist_ok=True)
        with open(options.report, 'w') as report:
            report.write(text)
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f'... {len(failures) - 20} more')
    print(verdict)
    sys.exit(1 if failures else 0)


main()

#!/usr/bin/env python3
"""Compare the timing of the cells that two Liberty files share."""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []
        self.used = False


token_pattern = re.compile(r'''
    (?P<space>(?:[ \t\r\f]|\\[ \t]*\r?\n)+)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>(?:[^\s(){}:;,"/\\]|/(?!\*)|\\(?![ \t]*\r?\n))+)
  | (?P<bad>/\*|"|.)
''', re.VERBOSE | re.DOTALL)

delay_tables = ('cell_rise', 'cell_fall')
transition_tables = ('rise_transition', 'fall_transition')
constraint_tables = ('rise_constraint', 'fall_constraint')
compared_tables = delay_tables + transition_tables + constraint_tables

timing_kinds = {
    'timing', 'min_pulse_width', 'minimum_period',
    'rise_propagation', 'fall_propagation',
    'retaining_rise', 'retaining_fall', 'retain_rise_slew', 'retain_fall_slew',
} | set(compared_tables)
timing_prefixes = ('ocv_', 'output_current_', 'receiver_capacitance', 'compact_ccs_')

capacitance_attributes = ('capacitance', 'rise_capacitance', 'fall_capacitance')
range_attributes = ('rise_capacitance_range', 'fall_capacitance_range')

# relative figures are left out where the first value is under 1 ps, because
# hold and removal tables cross zero and give meaningless percentages there
relative_floor_ps = 1.0


def tokenize(text, path):
    tokens = []
    line = 1
    for match in token_pattern.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'bad':
            if value == '/*':
                raise LibertyError(f'{path}:{line}: comment is never closed')
            if value == '"':
                raise LibertyError(f'{path}:{line}: string is never closed')
            raise LibertyError(f'{path}:{line}: unexpected character {value!r}')
        if kind == 'string':
            tokens.append(('string', unquote(value), line))
        elif kind in ('punct', 'word', 'newline'):
            tokens.append((kind if kind != 'punct' else value, value, line))
        line += value.count('\n')
    tokens.append(('end', '', line))
    return tokens


def unquote(value):
    value = re.sub(r'\\[ \t]*\r?\n', ' ', value[1:-1])
    return value.replace('\\"', '"')


def parse(text, path):
    tokens = tokenize(text, path)
    root = Group('root', [], 1)
    position = parse_body(root, tokens, 0, path)
    if tokens[position][0] != 'end':
        raise LibertyError(f'{path}:{tokens[position][2]}: unexpected "}}"')
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1:
        raise LibertyError(f'{path}: expected one library group, found {len(libraries)}')
    return libraries[0]


def skip_separators(tokens, position):
    while tokens[position][0] in ('newline', ';'):
        position += 1
    return position


def parse_body(group, tokens, position, path):
    while True:
        position = skip_separators(tokens, position)
        kind, value, line = tokens[position]
        if kind == 'end':
            if group.kind != 'root':
                raise LibertyError(f'{path}: group {group.kind} opened at line {group.line} is never closed')
            return position
        if kind == '}':
            if group.kind == 'root':
                raise LibertyError(f'{path}:{line}: unexpected "}}"')
            return position + 1
        if kind not in ('word', 'string'):
            raise LibertyError(f'{path}:{line}: expected a name, found {value!r}')
        name = value
        position += 1
        kind, value, line = tokens[position]

        if kind == ':':
            position, text = parse_simple(tokens, position + 1, path, name, line)
            group.simple[name] = text
        elif kind == '(':
            position, arguments = parse_arguments(tokens, position + 1, path, line)
            after = position
            while tokens[after][0] == 'newline':
                after += 1
            if tokens[after][0] == '{':
                child = Group(name, arguments, line)
                position = parse_body(child, tokens, after + 1, path)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append((arguments, line))
        else:
            raise LibertyError(f'{path}:{line}: expected ":" or "(" after {name!r}, found {value!r}')


def parse_simple(tokens, position, path, name, line):
    words = []
    while tokens[position][0] in ('word', 'string'):
        words.append(tokens[position][1])
        position += 1
    if not words:
        raise LibertyError(f'{path}:{line}: attribute {name!r} has no value')
    if tokens[position][0] not in (';', 'newline', '}'):
        raise LibertyError(f'{path}:{tokens[position][2]}: unexpected {tokens[position][1]!r} in attribute {name!r}')
    return position, ' '.join(words)


def parse_arguments(tokens, position, path, line):
    arguments = []
    current = []
    while True:
        kind, value, _ = tokens[position]
        position += 1
        if kind == ')':
            if current or arguments:
                arguments.append(' '.join(current))
            return position, arguments
        if kind == ',':
            arguments.append(' '.join(current))
            current = []
        elif kind in ('word', 'string'):
            current.append(value)
        elif kind != 'newline':
            raise LibertyError(f'{path}:{line}: argument list is never closed (found {value!r})')


def unit_scale(text, units, path, what):
    match = re.fullmatch(r'\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*', text)
    if not match or match.group(2).lower() not in units:
        raise LibertyError(f'{path}: cannot read {what} {text!r}')
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers(text, path, line):
    fields = [field for field in re.split(r'[\s,]+', text) if field]
    try:
        return [float(field) for field in fields]
    except ValueError:
        raise LibertyError(f'{path}:{line}: not a number in {text!r}') from None


class Library:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding='latin-1') as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f'{path}: {error.strerror}') from None
        root = parse(text, path)
        self.name = root.names[0] if root.names else ''
        self.header = {key: root.simple[key] for key in ('revision', 'date', 'comment') if key in root.simple}
        self.conditions = {key: root.simple[key] for key in ('nom_process', 'nom_voltage', 'nom_temperature') if key in root.simple}

        delay_model = root.simple.get('delay_model', 'table_lookup')
        if delay_model != 'table_lookup':
            raise LibertyError(f'{path}: delay_model {delay_model} is not compared, only table_lookup')

        # units to ps and fF
        self.time_unit = root.simple.get('time_unit', '1ns')
        self.time_scale = unit_scale(self.time_unit, {'ns': 1000.0, 'ps': 1.0, 'us': 1e6}, path, 'time_unit')
        load_unit = root.complex.get('capacitive_load_unit')
        if load_unit:
            arguments = load_unit[-1][0]
            self.capacitance_unit = ','.join(arguments)
            self.capacitance_scale = unit_scale(''.join(arguments), {'pf': 1000.0, 'ff': 1.0}, path, 'capacitive_load_unit')
        else:
            self.capacitance_unit = '1,pf (default)'
            self.capacitance_scale = 1000.0

        self.templates = {}
        for group in root.groups:
            if group.kind == 'lu_table_template' and group.names:
                variables = [group.simple.get(f'variable_{index}') for index in (1, 2, 3)]
                indices = [self.axis(group, f'index_{index}') for index in (1, 2, 3)]
                self.templates[group.names[0]] = (variables, indices)

        self.cells = {}
        for group in root.groups:
            if group.kind == 'cell' and group.names:
                self.cells[group.names[0]] = self.read_cell(group)

        self.check_used(root, [], False)

    def axis(self, group, name):
        entries = group.complex.get(name)
        if not entries:
            return None
        arguments, line = entries[-1]
        return numbers(' '.join(arguments), self.path, line)

    def read_cell(self, cell):
        pins = {}
        arcs = {}
        for pin in cell.groups:
            if pin.kind != 'pin':
                continue
            for pin_name in pin.names:
                capacitance = {}
                for attribute in capacitance_attributes:
                    if attribute in pin.simple:
                        value = numbers(pin.simple[attribute], self.path, pin.line)
                        capacitance[attribute] = value[0] * self.capacitance_scale

                # sta loads a pin with the range's upper end for setup and its lower end for hold
                for attribute in range_attributes:
                    for arguments, line in pin.complex.get(attribute, [])[-1:]:
                        value = numbers(' '.join(arguments), self.path, line)
                        if len(value) != 2:
                            raise LibertyError(f'{self.path}:{line}: {attribute} needs two values')
                        capacitance[f'{attribute} min'] = value[0] * self.capacitance_scale
                        capacitance[f'{attribute} max'] = value[1] * self.capacitance_scale
                pins[pin_name] = (pin.simple.get('direction', ''), capacitance)
                for timing in pin.groups:
                    if timing.kind == 'timing':
                        self.read_timing(cell, pin_name, timing, arcs)
        return pins, arcs

    def read_timing(self, cell, pin_name, timing, arcs):
        timing.used = True
        related = timing.simple.get('related_pin')
        if not related:
            raise LibertyError(f'{self.path}:{timing.line}: timing group of {cell.names[0]}/{pin_name} has no related_pin')
        tables = {}
        for table in timing.groups:
            if table.kind in compared_tables:
                table.used = True
                tables[table.kind] = self.read_table(table)
        for related_pin in related.split():
            key = (related_pin, pin_name,
                   timing.simple.get('timing_type', 'combinational'),
                   timing.simple.get('timing_sense', ''),
                   timing.simple.get('when', ''))
            count = 1
            unique = key
            while unique in arcs:
                count += 1
                unique = key[:4] + (f'{key[4]} #{count}',)
            arcs[unique] = tables

    def read_table(self, table):
        template = table.names[0] if table.names else 'scalar'
        if template == 'scalar':
            variables, indices = [None] * 3, [None] * 3
        elif template in self.templates:
            variables, indices = self.templates[template]
        else:
            raise LibertyError(f'{self.path}:{table.line}: table template {template!r} is not defined')
        axes = []
        for index in (1, 2, 3):
            axis = self.axis(table, f'index_{index}') or indices[index - 1]
            if axis is None:
                break
            if index == 3:
                raise LibertyError(f'{self.path}:{table.line}: three-dimensional {table.kind} is not compared')
            if any(high <= low for low, high in zip(axis, axis[1:])):
                raise LibertyError(f'{self.path}:{table.line}: index_{index} of {table.kind} is not increasing')
            axes.append([value * self.axis_scale(variables[index - 1]) for value in axis])

        entries = table.complex.get('values')
        if not entries:
            raise LibertyError(f'{self.path}:{table.line}: {table.kind} has no values')
        arguments, line = entries[-1]
        rows = [numbers(argument, self.path, line) for argument in arguments]
        flat = [value * self.time_scale for row in rows for value in row]
        expected = 1
        for axis in axes:
            expected *= len(axis)
        if len(flat) != expected:
            raise LibertyError(f'{self.path}:{line}: {table.kind} has {len(flat)} values for a {"x".join(str(len(axis)) for axis in axes) or "scalar"} table')
        return Table(axes, variables[:len(axes)], flat)

    def axis_scale(self, variable):
        if variable and ('transition' in variable or 'time' in variable):
            return self.time_scale
        if variable and 'capacitance' in variable:
            return self.capacitance_scale
        return 1.0

    def check_used(self, group, path, inside_timing):
        for child in group.groups:
            label = path + [f'{child.kind}({",".join(child.names)})']
            carries = (inside_timing or child.kind in timing_kinds
                       or child.kind.startswith(timing_prefixes))
            if carries and not child.used:
                raise LibertyError(f'{self.path}:{child.line}: group {"/".join(label)} carries timing data that is not compared')
            self.check_used(child, label, inside_timing or child.kind == 'timing')


class Table:
    def __init__(self, axes, variables, values):
        self.axes = axes
        self.variables = variables
        self.values = values

    def points(self):
        if not self.axes:
            yield (), self.values[0]
        elif len(self.axes) == 1:
            yield from (((x,), value) for x, value in zip(self.axes[0], self.values))
        else:
            width = len(self.axes[1])
            for row, x in enumerate(self.axes[0]):
                for column, y in enumerate(self.axes[1]):
                    yield (x, y), self.values[row * width + column]

    def interpolate(self, point):
        if not self.axes:
            return self.values[0]
        spans = []
        for axis, coordinate in zip(self.axes, point):
            span = locate(axis, coordinate)
            if span is None:
                return None
            spans.append(span)
        if len(spans) == 1:
            low, high, weight = spans[0]
            return self.values[low] * (1 - weight) + self.values[high] * weight
        width = len(self.axes[1])
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = spans
        total = 0.0
        for row, row_share in ((row_low, 1 - row_weight), (row_high, row_weight)):
            for column, column_share in ((column_low, 1 - column_weight), (column_high, column_weight)):
                total += self.values[row * width + column] * row_share * column_share
        return total


def locate(axis, coordinate):
    tolerance = 1e-9 * max(1.0, abs(axis[-1]))
    if coordinate < axis[0] - tolerance or coordinate > axis[-1] + tolerance:
        return None
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 1):
        if coordinate <= axis[index + 1] + tolerance:
            weight = (coordinate - axis[index]) / (axis[index + 1] - axis[index])
            return index, index + 1, min(1.0, max(0.0, weight))
    return None


def same_axes(first, second):
    if len(first.axes) != len(second.axes):
        return False
    for axis_first, axis_second in zip(first.axes, second.axes):
        if len(axis_first) != len(axis_second):
            return False
        for a, b in zip(axis_first, axis_second):
            if abs(a - b) > 1e-6 * max(1.0, abs(a), abs(b)):
                return False
    return True


class Difference:
    def __init__(self, kind, points, interpolated, absolute, relative):
        self.kind = kind
        self.points = points
        self.interpolated = interpolated
        self.absolute = absolute
        self.relative = relative


def compare_table(kind, first, second):
    if len(first.axes) != len(second.axes):
        return f'{len(first.axes)}-D against {len(second.axes)}-D'
    known = [pair for pair in zip(first.variables, second.variables) if all(pair)]
    if any(a != b for a, b in known):
        return 'axis variables differ: ' + ' '.join(f'{a}/{b}' for a, b in known if a != b)
    exact = same_axes(first, second)
    absolute = None
    relative = None
    points = 0
    for index, (point, value) in enumerate(first.points()):
        other = second.values[index] if exact else second.interpolate(point)
        if other is None:
            continue
        points += 1
        difference = other - value
        if absolute is None or abs(difference) > abs(absolute):
            absolute = difference
        if abs(value) >= relative_floor_ps:
            ratio = 100.0 * difference / abs(value)
            if relative is None or abs(ratio) > abs(relative):
                relative = ratio
    if points == 0:
        return "no point of the first table lies inside the second table's range"
    return Difference(kind, points, not exact, absolute, relative)


def arc_label(key):
    related, pin, timing_type, sense, when = key
    label = ' '.join(part for part in (related, '->', pin, timing_type, sense) if part)
    return label + (f' when {when}' if when else '')


def compare(first, second):
    result = {
        'cells': [], 'only_pins': [], 'only_arcs': [], 'only_tables': [],
        'interpolated': [], 'incomparable': [], 'capacitance': [],
        'only_cells': (sorted(set(first.cells) - set(second.cells)),
                       sorted(set(second.cells) - set(first.cells))),
    }
    for name in sorted(set(first.cells) & set(second.cells)):
        pins_first, arcs_first = first.cells[name]
        pins_second, arcs_second = second.cells[name]

        # input pin capacitance
        worst_capacitance = {'nominal': None, 'max': None, 'min': None}
        for pin in sorted(set(pins_first) | set(pins_second)):
            if pin not in pins_first or pin not in pins_second:
                side = 'first' if pin in pins_first else 'second'
                result['only_pins'].append((name, pin, side))
                continue
            direction, capacitance_first = pins_first[pin]
            _, capacitance_second = pins_second[pin]
            if direction not in ('input', 'inout'):
                continue
            for attribute in sorted(set(capacitance_first) | set(capacitance_second)):
                if attribute not in capacitance_first or attribute not in capacitance_second:
                    side = 'first' if attribute in capacitance_first else 'second'
                    result['only_pins'].append((name, f'{pin} {attribute}', side))
                    continue
                difference = capacitance_second[attribute] - capacitance_first[attribute]
                result['capacitance'].append((name, pin, attribute, capacitance_first[attribute], difference))
                end = capacitance_end(attribute)
                if worst_capacitance[end] is None or abs(difference) > abs(worst_capacitance[end]):
                    worst_capacitance[end] = difference

        # timing arcs
        arcs = []
        for key in sorted(set(arcs_first) | set(arcs_second)):
            if key not in arcs_first or key not in arcs_second:
                side = 'first' if key in arcs_first else 'second'
                result['only_arcs'].append((name, arc_label(key), side))
                continue
            tables_first, tables_second = arcs_first[key], arcs_second[key]
            differences = []
            for kind in compared_tables:
                if kind not in tables_first and kind not in tables_second:
                    continue
                if kind not in tables_first or kind not in tables_second:
                    side = 'first' if kind in tables_first else 'second'
                    result['only_tables'].append((name, arc_label(key), kind, side))
                    continue
                outcome = compare_table(kind, tables_first[kind], tables_second[kind])
                if isinstance(outcome, str):
                    result['incomparable'].append((name, arc_label(key), kind, outcome))
                    continue
                if outcome.interpolated:
                    result['interpolated'].append((name, arc_label(key), kind, outcome.points))
                differences.append(outcome)
            if differences:
                arcs.append((key, differences))
        result['cells'].append(CellResult(name, arcs, worst_capacitance))
    return result


class CellResult:
    def __init__(self, name, arcs, capacitance):
        self.name = name
        self.arcs = arcs
        self.capacitance = capacitance
        self.worst = None
        self.worst_key = None
        for key, differences in arcs:
            for difference in differences:
                if self.worst is None or abs(difference.absolute) > abs(self.worst.absolute):
                    self.worst, self.worst_key = difference, key

    def magnitude(self):
        return abs(self.worst.absolute) if self.worst else -1.0


def worst_of(differences, kinds):
    chosen = [difference.absolute for difference in differences if difference.kind in kinds]
    return max(chosen, key=abs) if chosen else None


def signed(value, digits=2):
    return '-' if value is None else f'{round(value, digits) + 0.0:+.{digits}f}'


row_format = '{:<22} {:>9} {:>8}  {:<17} {:>9} {:>9} {:>9} {:>8} {:>8} {:>8}  {}'
row_heading = row_format.format('cell', 'worst_ps', 'rel_%', 'table', 'delay_ps', 'slew_ps', 'check_ps',
                                'cap_fF', 'max_fF', 'min_fF', 'arc')
capacitance_format = '  {:<22} {:<8} {:<26} {:>9} {:>9} {:>8}'


def capacitance_end(attribute):
    return attribute.split()[-1] if ' ' in attribute else 'nominal'


def row(name, differences, worst, key, capacitance):
    loads = [signed(capacitance[end], 3) if capacitance else '' for end in ('nominal', 'max', 'min')]
    if worst is None:
        return row_format.format(name, '-', '-', '-', '-', '-', '-', *loads, 'no timing arcs compared')
    table = worst.kind + ('*' if worst.interpolated else '')
    return row_format.format(
        name, signed(worst.absolute), signed(worst.relative, 1), table,
        signed(worst_of(differences, delay_tables)),
        signed(worst_of(differences, transition_tables)),
        signed(worst_of(differences, constraint_tables)),
        *loads, arc_label(key))


def describe(library):
    lines = [f'  file        {library.path}', f'  library     {library.name}']
    for key in ('revision', 'date', 'comment'):
        lines.append(f'  {key:<11} {library.header.get(key, "(none)")}')
    conditions = ', '.join(f'{key[4:]} {value}' for key, value in library.conditions.items())
    lines.append(f'  conditions  {conditions or "(none)"}')
    lines.append(f'  units       time {library.time_unit}, capacitance ({library.capacitance_unit})')
    return lines


def report(first, second, result, top, threshold, show_arcs):
    lines = ['liberty timing comparison', '', 'first'] + describe(first) + ['', 'second'] + describe(second)
    if first.name != second.name:
        lines.append(f'  note: library names differ ({first.name} against {second.name})')
    shared = len(result['cells'])
    lines += ['', f'cells: {len(first.cells)} in first, {len(second.cells)} in second, {shared} in both',
              'differences are second minus first, in ps and fF, at the point of the largest absolute difference;',
              f'rel_% is the largest relative difference of that table over points whose first value is at least {relative_floor_ps:g} ps;',
              'delay, slew and check are the worst cell_rise/fall, rise/fall_transition and setup, hold and other constraint tables;',
              'cap, max and min are the worst input pin capacitance and the upper and lower ends of its rise and fall ranges',
              '(sta loads a net with the upper end for setup and the lower end for hold);',
              "a * after the table means its index axes differ and the second table was interpolated at the first file's points", '']

    # cell table
    cells = sorted(result['cells'], key=lambda cell: (-cell.magnitude(), cell.name))
    listed = cells
    if threshold is not None:
        listed = [cell for cell in cells if cell.worst and abs(cell.worst.absolute) > threshold]
    if top is not None:
        listed = listed[:top]
    limit = f'above {threshold:g} ps, ' if threshold is not None else ''
    lines.append(f'cells sorted by the largest timing difference ({limit}{len(listed)} of {shared} listed)')
    lines.append(row_heading)
    for cell in listed:
        differences = [difference for _, group in cell.arcs for difference in group]
        lines.append(row(cell.name, differences, cell.worst, cell.worst_key, cell.capacitance))

    # summary
    timed = [cell for cell in cells if cell.worst]
    arcs = sum(len(cell.arcs) for cell in timed)
    tables = sum(len(group) for cell in timed for _, group in cell.arcs)
    lines += ['', 'summary',
              f'  cells compared {shared}, with timing {len(timed)}, arcs {arcs}, tables {tables}']
    counts = ', '.join(f'{limit} ps: {sum(1 for cell in timed if cell.magnitude() > limit)}' for limit in (1, 5, 10))
    lines.append(f'  cells differing by more than {counts}')
    for cell in timed[:5]:
        lines.append(f'  largest  {cell.name} {signed(cell.worst.absolute)} ps ({signed(cell.worst.relative, 1)} %) '
                     f'{cell.worst.kind} {arc_label(cell.worst_key)}')
    for end, label in (('nominal', 'capacitance'), ('max', 'range upper end'), ('min', 'range lower end')):
        entries = [entry for entry in result['capacitance'] if capacitance_end(entry[2]) == end]
        if entries:
            name, pin, attribute, value, difference = max(entries, key=lambda entry: abs(entry[4]))
            relative = f' ({signed(100.0 * difference / value, 1)} %)' if value else ''
            lines.append(f'  largest input {label} difference  {name}/{pin} {attribute} {signed(difference, 3)} fF{relative}')
    lines.append(f'  only in first: {len(result["only_cells"][0])} cells; only in second: {len(result["only_cells"][1])} cells; '
                 f'arcs in one file only: {len(result["only_arcs"])}; tables in one arc only: {len(result["only_tables"])}')
    lines.append(f'  tables with differing axes: {len(result["interpolated"])}; tables not compared: {len(result["incomparable"])}')

    # one-sided and axis notes
    sections = [
        ('cells in one file only',
         [f'  first   {name}' for name in result['only_cells'][0]]
         + [f'  second  {name}' for name in result['only_cells'][1]]),
        ('pins, arcs and tables in one file only',
         [f'  {side:<7} {name}/{pin}' for name, pin, side in result['only_pins']]
         + [f'  {side:<7} {name} {label}' for name, label, side in result['only_arcs']]
         + [f'  {side:<7} {name} {label} {kind}' for name, label, kind, side in result['only_tables']]),
        ('tables whose index axes differ (compared by interpolation)',
         [f'  {name} {label} {kind} ({points} points)' for name, label, kind, points in result['interpolated']]),
        ('tables not compared',
         [f'  {name} {label} {kind}: {reason}' for name, label, kind, reason in result['incomparable']]),
    ]
    for title, entries in sections:
        lines += ['', title] + (entries or ['  none'])

    # input pin capacitance
    changed = [entry for entry in result['capacitance'] if abs(entry[4]) >= 0.0005]
    changed.sort(key=lambda entry: (-abs(entry[4]), entry[0], entry[1], entry[2]))
    lines += ['', f'input pin capacitance differences ({len(changed)} of {len(result["capacitance"])} differ by 0.0005 fF or more)',
              capacitance_format.format('cell', 'pin', 'attribute', 'first_fF', 'diff_fF', 'rel_%')]
    for name, pin, attribute, value, difference in changed:
        relative = signed(100.0 * difference / value, 1) if value else '-'
        lines.append(capacitance_format.format(name, pin, attribute, f'{value:.4f}', signed(difference, 4), relative))

    if show_arcs:
        lines += ['', 'every compared arc, sorted by cell and largest difference', row_heading]
        for cell in sorted(timed, key=lambda cell: cell.name):
            ranked = sorted(cell.arcs, key=lambda arc: -max(abs(difference.absolute) for difference in arc[1]))
            for key, differences in ranked:
                worst = max(differences, key=lambda difference: abs(difference.absolute))
                lines.append(row(cell.name, differences, worst, key, None))
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('first', help='reference Liberty file')
    parser.add_argument('second', help='Liberty file compared against it')
    parser.add_argument('--top', type=int, help='list at most this many cells')
    parser.add_argument('--threshold-ps', type=float,
                        help='list only cells whose largest difference exceeds this (ps)')
    parser.add_argument('--arcs', action='store_true', help='also list every compared arc')
    arguments = parser.parse_args()

    try:
        first = Library(arguments.first)
        second = Library(arguments.second)
    except LibertyError as error:
        sys.exit(f'compare_liberty: error: {error}')
    result = compare(first, second)
    if not result['cells']:
        sys.exit(f'compare_liberty: error: {first.path} and {second.path} share no cells')
    if not any(cell.worst for cell in result['cells']):
        sys.exit('compare_liberty: error: the shared cells have no timing table that could be compared')
    sys.stdout.write(report(first, second, result, arguments.top, arguments.threshold_ps, arguments.arcs))


if __name__ == '__main__':
    main()

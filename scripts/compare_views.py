#!/usr/bin/env python3
"""Partition view comparison"""

import argparse
import bisect
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
TIME_TOLERANCE_PS = 0.5
RELATIVE_TOLERANCE = 0.01
CAPACITANCE_TOLERANCE = 0.01
INSERTION_TOLERANCE_PS = 0.5
PIN_JUDGED = ("direction", "capacitance", "rise_capacitance", "fall_capacitance")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")
TIMING_KEY = ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when")
UNIT_ATTRIBUTES = ("time_unit", "voltage_unit", "current_unit", "pulling_resistance_unit",
                   "leakage_power_unit", "capacitive_load_unit", "delay_model")
CONDITION_ATTRIBUTES = ("nom_process", "nom_temperature", "nom_voltage", "voltage_map")


class ViewError(Exception):
    pass


# Liberty reader

LIBERTY_TOKEN = re.compile(r'''
    (?P<newline>\n)
  | (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            raise ViewError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind in ("space", "comment"):
            line += value.count("\n")
        elif kind == "word" and value.startswith("/*"):
            raise ViewError(f"{path}:{line}: comment without an end")
        else:
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


def parse_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    tokens = liberty_tokens(text, path)
    position = 0

    def token(at):
        if at >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        return tokens[at]

    # read an argument list after its opening parenthesis
    def arguments_at(at):
        arguments = []
        kind, value, line = token(at)
        if value == ")":
            return arguments, at + 1
        while True:
            kind, value, line = token(at)
            if kind not in ("word", "string"):
                raise ViewError(f"{path}:{line}: expected an argument, found {value!r}")
            arguments.append(unquote(value))
            kind, value, line = token(at + 1)
            at += 2
            if value == ")":
                return arguments, at
            if value != ",":
                raise ViewError(f"{path}:{line}: expected ',' or ')', found {value!r}")

    # read the statements of a group up to its closing brace
    root = Group("file", [], 0)
    stack = [root]
    while True:
        group = stack[-1]
        if position >= len(tokens):
            if len(stack) > 1:
                raise ViewError(f"{path}: ends inside the {group.kind} group of line {group.line}")
            break
        kind, value, line = tokens[position]
        if value == "}" and kind == "punctuation":
            if len(stack) == 1:
                raise ViewError(f"{path}:{line}: '}}' outside a group")
            stack.pop()
            position += 1
            continue
        if kind != "word":
            raise ViewError(f"{path}:{line}: expected a name, found {value!r}")
        name = value
        name_line = line
        kind, value, line = token(position + 1)
        if value == ":" and kind == "punctuation":
            kind, value, line = token(position + 2)
            if kind not in ("word", "string"):
                raise ViewError(f"{path}:{line}: expected a value of {name}, found {value!r}")
            if token(position + 3)[1] != ";":
                raise ViewError(f"{path}:{line}: expected ';' after {name} : {value}")
            if name in group.simple:
                raise ViewError(f"{path}:{line}: {name} is set twice in the {group.kind} group of line {group.line}")
            group.simple[name] = unquote(value)
            position += 4
        elif value == "(" and kind == "punctuation":
            arguments, position = arguments_at(position + 2)
            kind, value, line = token(position)
            if value == "{":
                child = Group(name, arguments, name_line)
                group.groups.append(child)
                stack.append(child)
            elif value == ";":
                group.complex.setdefault(name, []).append((arguments, name_line))
            else:
                raise ViewError(f"{path}:{line}: expected '{{' or ';' after {name}(...), found {value!r}")
            position += 1
        else:
            raise ViewError(f"{path}:{line}: expected ':' or '(' after {name}, found {value!r}")
    if root.simple or root.complex or [group.kind for group in root.groups] != ["library"]:
        raise ViewError(f"{path}: holds something other than one library group")
    return root.groups[0]


def numbers(text, path, line):
    try:
        return [float(field) for field in text.split(",")]
    except ValueError:
        raise ViewError(f"{path}:{line}: cannot read the numbers {text!r}")


def time_scale(unit, path):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*(fs|ps|ns|us)\s*", unit)
    if not match:
        raise ViewError(f"{path}: cannot read the time unit {unit!r}")
    return float(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def capacitance_scale(arguments, path):
    scales = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
    if len(arguments) != 2 or arguments[1].lower() not in scales:
        raise ViewError(f"{path}: cannot read the capacitive load unit {arguments}")
    return float(arguments[0]) * scales[arguments[1].lower()]


class Table:
    def __init__(self, kind, variables, indexes, rows):
        self.kind = kind
        self.variables = variables
        self.indexes = indexes
        self.rows = rows


class LibertyView:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.units = {name: library.simple[name] for name in UNIT_ATTRIBUTES if name in library.simple}
        self.conditions = {name: library.simple[name] for name in CONDITION_ATTRIBUTES if name in library.simple}
        for name, entries in library.complex.items():
            text = "; ".join(", ".join(arguments) for arguments, line in entries)
            if name in UNIT_ATTRIBUTES:
                self.units[name] = text
            elif name in CONDITION_ATTRIBUTES:
                self.conditions[name] = text
        if "time_unit" not in library.simple or "capacitive_load_unit" not in library.complex:
            raise ViewError(f"{path}: no time_unit or capacitive_load_unit")
        self.time_scale = time_scale(library.simple["time_unit"], path)
        self.capacitance_scale = capacitance_scale(library.complex["capacitive_load_unit"][0][0], path)

        # read the templates and find the one cell
        self.templates = {}
        self.types = {}
        cells = []
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.read_template(group)
            elif group.kind == "type":
                self.types[group.name()] = dict(group.simple)
            elif group.kind == "cell":
                cells.append(group)
            else:
                raise ViewError(f"{path}:{group.line}: cannot read a {group.kind} group in the library")
        if len(cells) != 1:
            raise ViewError(f"{path}: holds {len(cells)} cells, not one")
        cell = cells[0]
        self.cell = cell.name()
        self.cell_attributes = dict(cell.simple)
        for name, entries in cell.complex.items():
            self.cell_attributes[name] = "; ".join(", ".join(arguments) for arguments, line in entries)

        # read the pins, in buses or alone
        self.pins = {}
        self.buses = {}
        self.arcs = {}
        self.tables = 0
        for group in cell.groups:
            if group.kind in ("pin", "pg_pin"):
                self.read_pin(group, "")
            elif group.kind == "bus":
                if len(group.arguments) != 1:
                    raise ViewError(f"{path}:{group.line}: cannot read a bus group of {len(group.arguments)} names")
                self.buses[group.name()] = dict(group.simple)
                for member in group.groups:
                    if member.kind != "pin":
                        raise ViewError(f"{path}:{member.line}: cannot read a {member.kind} group in bus {group.name()}")
                    self.read_pin(member, group.name())
            else:
                raise ViewError(f"{path}:{group.line}: cannot read a {group.kind} group in cell {self.cell}")

    def read_template(self, group):
        variables = []
        for axis in (1, 2, 3):
            if f"variable_{axis}" in group.simple:
                variables.append(group.simple[f"variable_{axis}"])
        if len(variables) > 2:
            raise ViewError(f"{self.path}:{group.line}: template {group.name()} has three variables")
        indexes = {}
        for axis in range(1, len(variables) + 1):
            if f"index_{axis}" in group.complex:
                arguments, line = group.complex[f"index_{axis}"][0]
                indexes[axis] = numbers(",".join(arguments), self.path, line)
        if group.name() in self.templates:
            raise ViewError(f"{self.path}:{group.line}: template {group.name()} is defined twice")
        self.templates[group.name()] = (variables, indexes)

    def read_pin(self, group, bus):
        if len(group.arguments) != 1:
            raise ViewError(f"{self.path}:{group.line}: cannot read a {group.kind} group of {len(group.arguments)} names")
        name = group.name()
        if name in self.pins:
            raise ViewError(f"{self.path}:{group.line}: pin {name} is defined twice")
        attributes = dict(group.simple)
        for key, entries in group.complex.items():
            attributes[key] = "; ".join(", ".join(arguments) for arguments, line in entries)
        attributes["group"] = group.kind
        attributes["bus"] = bus
        self.pins[name] = attributes
        for child in group.groups:
            if child.kind != "timing":
                raise ViewError(f"{self.path}:{child.line}: cannot read a {child.kind} group in pin {name}")
            self.read_timing(name, child)

    def read_timing(self, pin, group):
        attributes = dict(group.simple)
        key = (pin,) + tuple(attributes.get(name, "") for name in TIMING_KEY)
        if key in self.arcs:
            raise ViewError(f"{self.path}:{group.line}: a second timing group {arc_label(key)}")
        tables = {}
        for child in group.groups:
            if "values" not in child.complex:
                raise ViewError(f"{self.path}:{child.line}: cannot read a {child.kind} group in a timing group")
            if child.kind in tables:
                raise ViewError(f"{self.path}:{child.line}: a second {child.kind} table in {arc_label(key)}")
            tables[child.kind] = self.read_table(child)
            self.tables += 1
        self.arcs[key] = (attributes, tables)

    def read_table(self, group):
        template = group.name()
        if template == "scalar":
            variables, template_indexes = [], {}
        elif template in self.templates:
            variables, template_indexes = self.templates[template]
        else:
            raise ViewError(f"{self.path}:{group.line}: table template {template!r} is not defined")
        if "index_3" in group.complex:
            raise ViewError(f"{self.path}:{group.line}: a table with a third index")
        indexes = []
        for axis in range(1, len(variables) + 1):
            if f"index_{axis}" in group.complex:
                arguments, line = group.complex[f"index_{axis}"][0]
                index = numbers(",".join(arguments), self.path, line)
            elif axis in template_indexes:
                index = template_indexes[axis]
            else:
                raise ViewError(f"{self.path}:{group.line}: no index_{axis} in the table or its template {template}")
            if any(low >= high for low, high in zip(index, index[1:])):
                raise ViewError(f"{self.path}:{group.line}: index_{axis} does not rise")
            indexes.append(index)
        arguments, line = group.complex["values"][0]
        rows = [[value * self.time_scale for value in numbers(argument, self.path, line)] for argument in arguments]

        # shape the values as rows along index_1, one column without index_2
        if len(variables) == 0:
            shape = [1]
            rows = [[value] for row in rows for value in row]
        elif len(variables) == 1:
            shape = [len(indexes[0])]
            rows = [[value] for row in rows for value in row]
        else:
            shape = [len(indexes[0]), len(indexes[1])]
        columns = shape[1] if len(shape) == 2 else 1
        if len(rows) != shape[0] or any(len(row) != columns for row in rows):
            raise ViewError(f"{self.path}:{line}: the values of a {group.kind} table do not fit its indexes {shape}")
        return Table(group.kind, variables, indexes, rows)


def arc_label(key):
    pin, related, timing_type, sense, condition, when = key
    words = [pin, related or "-", timing_type or "combinational"]
    if sense:
        words.append(sense)
    if condition:
        words.append("early")
    if when:
        words.append(f"when {when}")
    return " ".join(words)


# table lookup
# Between index points the value is interpolated, beyond them it is
# extended along the first or last two points.
def bracket(index, value):
    beyond = max(index[0] - value, value - index[-1], 0.0)
    if beyond <= 1e-9 * max(1.0, abs(value)):
        beyond = 0.0
    if len(index) == 1:
        return 0, 0, 0.0, beyond
    low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    share = (value - index[low]) / (index[low + 1] - index[low])
    return low, low + 1, share, beyond


# Return the value and how far the point lies outside the table, with the
# variable of that axis.
def table_value(table, point):
    brackets = [bracket(index, point[variable]) for variable, index in zip(table.variables, table.indexes)]
    outside = max([(entry[3], variable) for entry, variable in zip(brackets, table.variables)], default=(0.0, ""))
    while len(brackets) < 2:
        brackets.append((0, 0, 0.0, 0.0))
    (row_low, row_high, row_share, _), (column_low, column_high, column_share, _) = brackets
    rows = table.rows
    low = rows[row_low][column_low] * (1 - column_share) + rows[row_low][column_high] * column_share
    high = rows[row_high][column_low] * (1 - column_share) + rows[row_high][column_high] * column_share
    return low * (1 - row_share) + high * row_share, outside


def table_points(table):
    axes = [list(index) for index in table.indexes]
    while len(axes) < 2:
        axes.append([None])
    for row, first in enumerate(axes[0]):
        for column, second in enumerate(axes[1]):
            point = dict(zip(table.variables, (first, second)))
            yield point, (first, second), table.rows[row][column]


# comparison results

class Item:
    def __init__(self, name):
        self.name = name
        self.passed = True


def percent(reference, candidate):
    if reference == 0:
        return "n/a" if candidate != 0 else "+0.0%"
    return f"{100 * (candidate - reference) / abs(reference):+.1f}%"


def point_text(coordinates):
    shown = [f"{value:g}" for value in coordinates if value is not None]
    return f" at ({', '.join(shown)})" if shown else ""


def value_text(record):
    ratio, label, kind, coordinates, reference, candidate, extrapolated = record
    note = ", extrapolated" if extrapolated else ""
    return (f"{label} {kind}{point_text(coordinates)} {reference:.2f} against {candidate:.2f} ps "
            f"({candidate - reference:+.2f} ps, {percent(reference, candidate)}{note})")


def say(item, passed, text, details=()):
    if not passed:
        item.passed = False
    print(f"views {item.name}: {'PASS' if passed else 'FAIL'} {text}")
    for line in details:
        print(f"  {line}")


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def listed(names, show):
    names = sorted(names)
    return ", ".join(names[:show]) + (f" and {len(names) - show} more" if len(names) > show else "")


# compare the library, cell and pins of one corner
def compare_header(corner, reference, candidate, items):
    item = Item(f"{corner} library")
    items.append(item)
    differing = [f"{name} {reference.units.get(name)} against {candidate.units.get(name)}"
                 for name in sorted(set(reference.units) | set(candidate.units))
                 if reference.units.get(name) != candidate.units.get(name)]
    differing += [f"{name} {reference.conditions.get(name)} against {candidate.conditions.get(name)}"
                  for name in sorted(set(reference.conditions) | set(candidate.conditions))
                  if reference.conditions.get(name) != candidate.conditions.get(name)]
    if reference.cell != candidate.cell:
        differing.append(f"cell {reference.cell} against {candidate.cell}")
    say(item, not differing, "units, nominal conditions and cell name" + (" differ" if differing else " equal"), differing)

    # report the cell attributes without judging them
    names = sorted(set(reference.cell_attributes) | set(candidate.cell_attributes))
    for name in names:
        before = reference.cell_attributes.get(name)
        after = candidate.cell_attributes.get(name)
        if name == "area" and before is not None and after is not None:
            print(f"views {corner} cell: area {before} against {after} um2 "
                  f"({float(after) - float(before):+.3f} um2, {percent(float(before), float(after))}), not judged")
        elif before != after:
            print(f"views {corner} cell: {name} {before} against {after}, not judged")
    same = [name for name in names if name != "area" and reference.cell_attributes.get(name) == candidate.cell_attributes.get(name)]
    if same:
        print(f"views {corner} cell: {', '.join(same)} equal, not judged")


def compare_pins(corner, reference, candidate, items, show):
    item = Item(f"{corner} pins")
    items.append(item)
    failures = []
    missing = set(reference.pins) - set(candidate.pins)
    extra = set(candidate.pins) - set(reference.pins)
    if missing:
        failures.append(f"{count(len(missing), 'pin')} only in the reference: {listed(missing, show)}")
    if extra:
        failures.append(f"{count(len(extra), 'pin')} only in the candidate: {listed(extra, show)}")

    # judge direction and capacitance, report the rest
    worst = None
    capacitance_failures = []
    other = []
    compared = 0
    for name in sorted(set(reference.pins) & set(candidate.pins)):
        before = reference.pins[name]
        after = candidate.pins[name]
        for attribute in ("group", "direction"):
            if before.get(attribute) != after.get(attribute):
                failures.append(f"{name} {attribute} {before.get(attribute)} against {after.get(attribute)}")
        for attribute in CAPACITANCES:
            if (attribute in before) != (attribute in after):
                failures.append(f"{name} {attribute} in one view only")
                continue
            if attribute not in before:
                continue
            old = float(before[attribute]) * reference.capacitance_scale
            new = float(after[attribute]) * candidate.capacitance_scale
            compared += 1
            allowed = CAPACITANCE_TOLERANCE * abs(old)
            share = abs(new - old) / abs(old) if old else (0.0 if new == old else float("inf"))
            record = (share, f"{name} {attribute} {old:.4f} against {new:.4f} fF ({percent(old, new)})")
            if worst is None or share > worst[0]:
                worst = record
            if abs(new - old) > allowed * (1 + 1e-9):
                capacitance_failures.append(record)
        for attribute in sorted(set(before) | set(after)):
            if attribute in PIN_JUDGED or attribute in ("group", "bus"):
                continue
            if before.get(attribute) != after.get(attribute):
                other.append((name, attribute, before.get(attribute), after.get(attribute)))
    capacitance_failures.sort(reverse=True)
    details = failures[:show] + [text for share, text in capacitance_failures[:show]]
    summary = (f"{len(reference.pins)} pins against {len(candidate.pins)}, {len(capacitance_failures)} of "
               f"{compared} capacitances over {100 * CAPACITANCE_TOLERANCE:g}%")
    if worst:
        summary += f", largest {worst[1]}"
    if failures:
        summary = f"{count(len(failures), 'pin fault')}, " + summary
    say(item, not failures and not capacitance_failures, summary, details)

    # report other pin and bus attributes without judging them
    buses = [f"bus {name} {attribute}" for name in sorted(set(reference.buses) | set(candidate.buses))
             for attribute in sorted(set(reference.buses.get(name, {})) | set(candidate.buses.get(name, {})))
             if reference.buses.get(name, {}).get(attribute) != candidate.buses.get(name, {}).get(attribute)]
    buses += [f"type {name} {attribute}" for name in sorted(set(reference.types) | set(candidate.types))
              for attribute in sorted(set(reference.types.get(name, {})) | set(candidate.types.get(name, {})))
              if reference.types.get(name, {}).get(attribute) != candidate.types.get(name, {}).get(attribute)]
    if other or buses:
        kinds = sorted({attribute for name, attribute, before, after in other})
        print(f"views {corner} pin attributes: {len(other)} differ ({', '.join(kinds)}), "
              f"{len(buses)} bus and type attributes differ, not judged")
        for name, attribute, before, after in other[:show]:
            print(f"  {name} {attribute} {before} against {after}")
        for text in buses[:show]:
            print(f"  {text}")
    else:
        print(f"views {corner} pin attributes: max_transition, max_capacitance, ranges and the rest equal, not judged")


# compare the timing groups and their tables
def compare_arcs(corner, reference, candidate, items, show, out):
    item = Item(f"{corner} arcs")
    items.append(item)
    failures = []
    missing = set(reference.arcs) - set(candidate.arcs)
    extra = set(candidate.arcs) - set(reference.arcs)
    if missing:
        failures.append(f"{count(len(missing), 'timing group')} only in the reference: "
                        f"{listed([arc_label(key) for key in missing], show)}")
    if extra:
        failures.append(f"{count(len(extra), 'timing group')} only in the candidate: "
                        f"{listed([arc_label(key) for key in extra], show)}")
    common = sorted(set(reference.arcs) & set(candidate.arcs))
    other = []
    pairs = []
    for key in common:
        before_attributes, before_tables = reference.arcs[key]
        after_attributes, after_tables = candidate.arcs[key]
        for kind in sorted(set(before_tables) ^ set(after_tables)):
            where = "reference" if kind in before_tables else "candidate"
            failures.append(f"{arc_label(key)} {kind} only in the {where}")
        for kind in sorted(set(before_tables) & set(after_tables)):
            before, after = before_tables[kind], after_tables[kind]
            if sorted(before.variables) != sorted(after.variables):
                failures.append(f"{arc_label(key)} {kind} variables {before.variables} against {after.variables}")
            else:
                pairs.append((key, before, after))
        for attribute in sorted(set(before_attributes) | set(after_attributes)):
            if attribute not in TIMING_KEY and before_attributes.get(attribute) != after_attributes.get(attribute):
                other.append(f"{arc_label(key)} {attribute}")
    say(item, not failures,
        f"{len(reference.arcs)} timing groups with {reference.tables} tables against "
        f"{len(candidate.arcs)} with {candidate.tables}, {len(pairs)} tables paired by pin, related pin, "
        f"timing type and sense" + (f", {count(len(failures), 'fault')}" if failures else ""),
        failures[:show] + ([f"and {len(failures) - show} more"] if len(failures) > show else []))
    if other:
        print(f"views {corner} arcs: {len(other)} other timing attributes differ, not judged: {listed(other, show)}")

    # read every candidate table at the reference table's points
    item = Item(f"{corner} liberty")
    items.append(item)
    records = []
    extrapolated = 0
    farthest = {}
    for key, before, after in pairs:
        label = arc_label(key)
        for point, coordinates, reference_value in table_points(before):
            candidate_value, beyond = table_value(after, point)
            outside = beyond[0] > 0
            extrapolated += outside
            if outside:
                farthest[beyond[1]] = max(farthest.get(beyond[1], 0.0), beyond[0])
            difference = candidate_value - reference_value
            allowed = max(TIME_TOLERANCE_PS, RELATIVE_TOLERANCE * abs(reference_value))
            records.append((abs(difference) / allowed, label, before.kind, coordinates,
                            reference_value, candidate_value, outside))
    failing = [record for record in records if record[0] > 1 + 1e-9]
    if out:
        report = out / f"liberty_{corner}.txt"
        with open(report, "w") as channel:
            channel.write("# ratio_to_allowance timing_group table point reference_ps candidate_ps difference_ps extrapolated\n")
            for record in sorted(records, reverse=True, key=lambda record: record[0]):
                ratio, label, kind, coordinates, old, new, outside = record
                shown = ",".join(f"{value:g}" for value in coordinates if value is not None) or "-"
                channel.write(f"{ratio:.3f}\t{label}\t{kind}\t{shown}\t{old:.3f}\t{new:.3f}\t{new - old:+.3f}\t{int(outside)}\n")
    if not records:
        say(item, False, "no values compared")
        return

    # list the worst value of each failing table
    worst = max(records, key=lambda record: record[0])
    by_table = {}
    for record in failing:
        table = (record[1], record[2])
        if table not in by_table or record[0] > by_table[table][0]:
            by_table[table] = record
    groups = {record[1] for record in failing}
    reach = ""
    if farthest:
        reach = " (at most " + ", ".join(f"{farthest[name]:.3g} beyond in {name}" for name in sorted(farthest)) + ")"
    summary = f"{len(records)} values, {extrapolated} extrapolated{reach}, worst {value_text(worst)}"
    if failing:
        summary = (f"{len(failing)} of {len(records)} values in {count(len(by_table), 'table')} of "
                   f"{count(len(groups), 'timing group')} over {TIME_TOLERANCE_PS} ps and "
                   f"{100 * RELATIVE_TOLERANCE:g}%, {extrapolated} extrapolated{reach}, worst {value_text(worst)}")
    details = [value_text(record) for record in sorted(by_table.values(), reverse=True, key=lambda record: record[0])[:show]]
    say(item, not failing, summary, details)

    # sum up by table kind
    for kind in sorted({record[2] for record in records}):
        kind_records = [record for record in records if record[2] == kind]
        kind_worst = max(kind_records, key=lambda record: record[0])
        over = sum(1 for record in kind_records if record[0] > 1 + 1e-9)
        print(f"views {corner} liberty {kind}: {len(kind_records)} values, {over} over, largest "
              f"{kind_worst[4]:.2f} against {kind_worst[5]:.2f} ps ({kind_worst[5] - kind_worst[4]:+.2f} ps, "
              f"{percent(kind_worst[4], kind_worst[5])}) at {kind_worst[1]}")


# insertion records

def read_insertion(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    records = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if len(fields) != 2:
                raise ValueError
            value = float(fields[1])
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot read {line!r}")
        if fields[0] in records:
            raise ViewError(f"{path}:{number}: clock {fields[0]} given twice")
        records[fields[0]] = value
    if not records:
        raise ViewError(f"{path}: no records")
    return records


def compare_insertion(corner, reference_path, candidate_path, items):
    reference = read_insertion(reference_path)
    candidate = read_insertion(candidate_path)
    item = Item(f"{corner} insertion")
    items.append(item)
    details = []
    if set(reference) != set(candidate):
        details.append(f"clocks {' '.join(sorted(reference))} against {' '.join(sorted(candidate))}")
    figures = []
    for clock in sorted(set(reference) & set(candidate)):
        difference = candidate[clock] - reference[clock]
        figures.append(f"{clock} {reference[clock]:.1f} against {candidate[clock]:.1f} ps ({difference:+.1f} ps)")
        if abs(difference) > INSERTION_TOLERANCE_PS + 1e-9:
            details.append(f"{clock} moves by {difference:+.2f} ps, more than {INSERTION_TOLERANCE_PS} ps")
    say(item, not details, f"{len(reference)} clocks, " + ", ".join(figures), details)


# LEF reader

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY")


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.statements = {}
        self.pins = {}
        self.obstructions = []


def parse_lef(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(token, number) for token in LEF_TOKEN.findall(line)]
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        if position >= len(tokens):
            raise ViewError(f"{path}:{tokens[start][1]}: statement without ';'")
        position += 1
        return [token for token, line in tokens[start:position - 1]]

    def ending(name):
        if position + 1 >= len(tokens):
            raise ViewError(f"{path}: ends before END {name}")
        return tokens[position][0] == "END" and tokens[position + 1][0] == name

    def expect_end(name):
        nonlocal position
        if position + 1 >= len(tokens) or tokens[position][0] != "END" or tokens[position + 1][0] != name:
            raise ViewError(f"{path}:{tokens[min(position, len(tokens) - 1)][1]}: expected END {name}")
        position += 2

    # read the shapes of a port or of the obstructions up to their END
    def shapes(scale):
        nonlocal position
        found = []
        layer = None
        while True:
            if position >= len(tokens):
                raise ViewError(f"{path}: ends inside a port or obstruction")
            word, line = tokens[position]
            if word == "END":
                position += 1
                return found
            fields = statement()
            keyword = fields[0]
            try:
                if keyword == "LAYER":
                    if len(fields) != 2:
                        raise ViewError(f"{path}:{line}: cannot read LAYER with options {fields[2:]}")
                    layer = fields[1]
                    continue
                if keyword == "CLASS":
                    found.append(("CLASS", fields[1]))
                    continue
                if layer is None and keyword != "VIA":
                    raise ViewError(f"{path}:{line}: {keyword} before any LAYER")
                values = fields[1:]
                mask = ""
                if values and values[0] == "MASK":
                    mask, values = values[1], values[2:]
                if keyword == "RECT" and len(values) == 4:
                    x1, y1, x2, y2 = (round(float(value) * scale) for value in values)
                    found.append(("RECT", layer, mask, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                    found.append(("POLYGON", layer, mask) + tuple(round(float(value) * scale) for value in values))
                elif keyword == "VIA" and len(values) == 3:
                    found.append(("VIA", values[2], mask, round(float(values[0]) * scale), round(float(values[1]) * scale)))
                else:
                    raise ViewError(f"{path}:{line}: cannot read {' '.join(fields)} ;")
            except ValueError:
                raise ViewError(f"{path}:{line}: cannot read the numbers of {' '.join(fields)} ;")

    header = {}
    macros = {}
    scale = None
    while position < len(tokens):
        word, line = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
            if position != len(tokens):
                raise ViewError(f"{path}:{line}: text after END LIBRARY")
            break
        if word == "UNITS":
            position += 1
            while position < len(tokens) and tokens[position][0] != "END":
                fields = statement()
                header[" ".join(fields[:-1])] = fields[-1]
            expect_end("UNITS")
            if "DATABASE MICRONS" in header:
                scale = float(header["DATABASE MICRONS"])
        elif word == "MACRO":
            if position + 1 >= len(tokens):
                raise ViewError(f"{path}:{line}: MACRO without a name")
            macro = LefMacro(tokens[position + 1][0])
            position += 2
            if scale is None:
                raise ViewError(f"{path}:{line}: MACRO before UNITS DATABASE MICRONS")
            while not ending(macro.name):
                word, line = tokens[position]
                if word == "PIN":
                    if position + 1 >= len(tokens):
                        raise ViewError(f"{path}:{line}: PIN without a name")
                    name = tokens[position + 1][0]
                    position += 2
                    statements = []
                    ports = []
                    while not ending(name):
                        if tokens[position][0] == "PORT":
                            position += 1
                            ports.append(tuple(sorted(shapes(scale))))
                        else:
                            fields = statement()
                            if fields[0] not in PIN_STATEMENTS and not fields[0].startswith("ANTENNA"):
                                raise ViewError(f"{path}:{tokens[position - 1][1]}: cannot read {' '.join(fields)} ; in pin {name}")
                            statements.append(" ".join(fields))
                    expect_end(name)
                    if name in macro.pins:
                        raise ViewError(f"{path}:{line}: pin {name} is defined twice")
                    macro.pins[name] = (tuple(sorted(statements)), tuple(sorted(ports)))
                elif word == "OBS":
                    position += 1
                    macro.obstructions += shapes(scale)
                else:
                    fields = statement()
                    if fields[0] not in MACRO_STATEMENTS:
                        raise ViewError(f"{path}:{line}: cannot read {' '.join(fields)} ; in macro {macro.name}")
                    macro.statements[fields[0]] = " ".join(fields[1:])
            expect_end(macro.name)
            if macro.name in macros:
                raise ViewError(f"{path}:{line}: macro {macro.name} is defined twice")
            macros[macro.name] = macro
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            fields = statement()
            header[fields[0]] = " ".join(fields[1:])
        else:
            raise ViewError(f"{path}:{line}: cannot read {word} at the top of the file")
    else:
        raise ViewError(f"{path}: no END LIBRARY")
    if not macros:
        raise ViewError(f"{path}: no macro")
    return header, macros


def compare_lef(reference_path, candidate_path, items, show):
    reference_header, reference_macros = parse_lef(reference_path)
    candidate_header, candidate_macros = parse_lef(candidate_path)

    # compare the header and each macro's size and class
    item = Item("lef macro")
    items.append(item)
    details = [f"{name} {reference_header.get(name)} against {candidate_header.get(name)}"
               for name in sorted(set(reference_header) | set(candidate_header))
               if reference_header.get(name) != candidate_header.get(name)]
    if set(reference_macros) != set(candidate_macros):
        details.append(f"macros {' '.join(sorted(reference_macros))} against {' '.join(sorted(candidate_macros))}")
    common = sorted(set(reference_macros) & set(candidate_macros))
    for name in common:
        before, after = reference_macros[name].statements, candidate_macros[name].statements
        details += [f"{name} {keyword} {before.get(keyword)} against {after.get(keyword)}"
                    for keyword in sorted(set(before) | set(after)) if before.get(keyword) != after.get(keyword)]
    sizes = ", ".join(f"{name} {reference_macros[name].statements.get('SIZE', 'without SIZE')}" for name in common)
    say(item, not details, f"units and header equal, {sizes}" if not details else f"{len(details)} differences", details)

    # compare the pins and their shapes
    item = Item("lef pins")
    items.append(item)
    details = []
    pins = shapes = 0
    for name in common:
        before, after = reference_macros[name].pins, candidate_macros[name].pins
        for pin in sorted(set(before) ^ set(after)):
            details.append(f"{name} pin {pin} only in the {'reference' if pin in before else 'candidate'}")
        for pin in sorted(set(before) & set(after)):
            pins += 1
            shapes += sum(len(port) for port in before[pin][1])
            if before[pin][0] != after[pin][0]:
                details.append(f"{name} pin {pin}: {'; '.join(before[pin][0])} against {'; '.join(after[pin][0])}")
            if before[pin][1] != after[pin][1]:
                old = {shape for port in before[pin][1] for shape in port}
                new = {shape for port in after[pin][1] for shape in port}
                details.append(f"{name} pin {pin}: {len(before[pin][1])} ports against {len(after[pin][1])}, "
                               f"{len(old - new)} shapes only in the reference, {len(new - old)} only in the candidate")
    say(item, not details, f"{pins} pins with {shapes} shapes" + (f", {len(details)} differ" if details else " equal"),
        details[:show] + ([f"and {len(details) - show} more"] if len(details) > show else []))

    # compare the obstructions
    item = Item("lef obstructions")
    items.append(item)
    details = []
    obstruction_shapes = 0
    for name in common:
        before = sorted(reference_macros[name].obstructions)
        after = sorted(candidate_macros[name].obstructions)
        obstruction_shapes += len(before)
        if before != after:
            details.append(f"{name}: {len(before)} shapes against {len(after)}, "
                           f"{len(set(before) - set(after))} only in the reference, {len(set(after) - set(before))} only in the candidate")
    say(item, not details, f"{obstruction_shapes} shapes" + (" differ" if details else " equal"), details)


def main():
    parser = argparse.ArgumentParser(description="Compare a partition's views with those of an earlier release.")
    parser.add_argument("reference", help="folder of the reference views")
    parser.add_argument("candidate", help="folder of the views under test")
    parser.add_argument("--cell", default="ord_port")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners to compare, separated by commas")
    parser.add_argument("--out", help="folder for the list of every compared value")
    parser.add_argument("--show", type=int, default=10, help="offenders listed per item")
    args = parser.parse_args()
    corners = args.corners.split(",")
    if not corners or any(corner not in CORNERS for corner in corners):
        parser.error(f"--corners takes some of {','.join(CORNERS)}, not {args.corners}")
    reference = pathlib.Path(args.reference)
    candidate = pathlib.Path(args.candidate)
    out = pathlib.Path(args.out) if args.out else None
    if out:
        out.mkdir(parents=True, exist_ok=True)
    print(f"views: reference {reference}, candidate {candidate}")
    items = []

    # compare each corner's Liberty view and insertion records
    for corner in corners:
        try:
            views = []
            for folder in (reference, candidate):
                path = folder / f"{args.cell}_{corner}.lib"
                print(f"views {corner}: reading {path}", flush=True)
                view = LibertyView(path)
                print(f"views {corner}: {len(view.pins)} pins, {len(view.arcs)} timing groups, {view.tables} tables, "
                      f"{len(view.templates)} templates")
                views.append(view)
            compare_header(corner, views[0], views[1], items)
            compare_pins(corner, views[0], views[1], items, args.show)
            compare_arcs(corner, views[0], views[1], items, args.show, out)
        except ViewError as error:
            item = Item(f"{corner} liberty")
            items.append(item)
            say(item, False, str(error))
        try:
            compare_insertion(corner, reference / f"{args.cell}_{corner}.insertion",
                              candidate / f"{args.cell}_{corner}.insertion", items)
        except ViewError as error:
            item = Item(f"{corner} insertion")
            items.append(item)
            say(item, False, str(error))

    # compare the abstracts
    try:
        print(f"views lef: reading {reference / (args.cell + '.lef')} and {candidate / (args.cell + '.lef')}", flush=True)
        compare_lef(reference / f"{args.cell}.lef", candidate / f"{args.cell}.lef", items, args.show)
    except ViewError as error:
        item = Item("lef")
        items.append(item)
        say(item, False, str(error))

    failed = [item.name for item in items if not item.passed]
    print(f"views: {len(items) - len(failed)} of {len(items)} items passed" +
          (f", failed: {', '.join(failed)}" if failed else ""))
    print("views: FAIL" if failed else "views: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

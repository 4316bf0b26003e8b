#!/usr/bin/env python3
# Timing models of two releases compared

import argparse
import bisect
import re
import sys

from check_common import CheckError, need_file, number, run_guarded
from check_views import CLOCK_PORTS, INTERFACES
from layout_session import CORNERS

GROUPS = [INTERFACES[prefix] for prefix in ("rx_", "tx_", "cr_", "pt_in_", "pt_out_", "cfg_", "scan_")]
GROUPS += ["clocks", INTERFACES["rst_"], "other ports"]
KINDS = ("setup", "hold", "clock-to-output rise", "clock-to-output fall", "output transition", "recovery",
         "removal", "clock tree path", "minimum pulse width", "minimum period", "other arcs", "pin capacitance")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")

# Changes below half the last written digit are rounding (tables in ps, capacitances in fF)
TABLE_RESOLUTION = 0.005
CAPACITANCE_RESOLUTION = 0.0000005

TOKEN = re.compile(r'(?P<skip>\s+|/\*.*?\*/|//[^\n]*|\\[ \t]*\r?\n)'
                   r'|(?P<string>"(?:[^"\\\n]|\\.)*")'
                   r'|(?P<punct>[{}():;,])'
                   r'|(?P<word>[^\s{}():;,"\\/]+(?:/(?![*/])[^\s{}():;,"\\/]*)*)'
                   r'|(?P<bad>.)', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


# Liberty text to a tree of groups, attributes and complex attributes
def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise CheckError(f"{path} line {line}: unparsed character '{value}'")
        if kind != "skip":
            yield kind, value, line
        line += value.count("\n")


def parse_liberty(path):
    text = need_file(path, "timing model").read_text()
    stream = list(tokens(text, path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise CheckError(f"{path}: the file ends inside a group")
        token = stream[position]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{path} line {token[2]}: unparsed text '{token[1]}' where '{expected}' was expected")
        position += 1
        return token

    def peek():
        if position >= len(stream):
            raise CheckError(f"{path}: the file ends inside a group")
        return stream[position][1]

    def value_of(token):
        kind, value, line = token
        if kind == "string":
            return value[1:-1]
        if kind == "word":
            return value
        raise CheckError(f"{path} line {line}: unparsed text '{value}'")

    def body(group):
        while True:
            kind, word, line = take()
            if word == "}":
                return
            if kind != "word":
                raise CheckError(f"{path} line {line}: unparsed text '{word}' in {group.kind}")
            separator = take()[1]
            if separator == ":":
                words = []
                while peek() != ";":
                    words.append(value_of(take()))
                take(";")
                if not words:
                    raise CheckError(f"{path} line {line}: attribute {word} has no value")
                group.attributes[word] = " ".join(words)
            elif separator == "(":
                arguments = []
                while peek() != ")":
                    arguments.append(value_of(take()))
                    if peek() != ")":
                        take(",")
                take(")")
                closer = take()
                if closer[1] == "{":
                    child = Group(word, arguments, line)
                    body(child)
                    group.groups.append(child)
                elif closer[1] == ";":
                    group.complex.setdefault(word, []).append(arguments)
                else:
                    raise CheckError(f"{path} line {closer[2]}: unparsed text '{closer[1]}' after {word}(...)")
            else:
                raise CheckError(f"{path} line {line}: unparsed text '{separator}' after {word}")

    # Take exactly one library group and nothing after it
    kind, word, line = take()
    if word != "library":
        raise CheckError(f"{path} line {line}: the file does not begin with a library group")
    take("(")
    arguments = [value_of(take())]
    take(")")
    take("{")
    library = Group("library", arguments, line)
    body(library)
    if position != len(stream):
        raise CheckError(f"{path} line {stream[position][2]}: unparsed text after the library group")
    return library


# Tables of a model with their indices resolved from the templates
class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        if len(self.indices) == 0:
            return self.values[0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, point[0])
        row = [interpolate(self.indices[1], self.values[index], point[1]) for index in range(len(self.indices[0]))]
        return interpolate(self.indices[0], row, point[0])

    def points(self):
        if len(self.indices) == 0:
            return [((), self.values[0])]
        if len(self.indices) == 1:
            return [((first,), value) for first, value in zip(self.indices[0], self.values)]
        return [((first, second), value)
                for first, row in zip(self.indices[0], self.values)
                for second, value in zip(self.indices[1], row)]


# Linear between the two nearest indices, and beyond the ends along the end segment, as a timer does
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def numbers(text, where):
    try:
        return [float(item) for item in text.replace("\\", "").split(",") if item.strip()]
    except ValueError:
        raise CheckError(f"{where}: unparsed number in '{text[:60]}'") from None


def read_table(group, templates, where):
    template = group.name()
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
        indices = list(indices)
    else:
        raise CheckError(f"{where}: table {group.kind} names the unknown template '{template}'")
    for number, _ in enumerate(variables):
        override = group.complex.get(f"index_{number + 1}")
        if override:
            indices[number] = numbers(override[0][0], where)
    if len(indices) > 2:
        raise CheckError(f"{where}: table {group.kind} has {len(indices)} indices, and only two are read")
    rows = [numbers(text, where) for text in (group.complex.get("values") or [[]])[0]]
    if not rows:
        raise CheckError(f"{where}: table {group.kind} has no values")
    if len(indices) == 2:
        shape_ok = len(rows) == len(indices[0]) and all(len(row) == len(indices[1]) for row in rows)
        values = rows
    else:
        values = [value for row in rows for value in row]
        shape_ok = len(values) == (len(indices[0]) if indices else 1)
    if not shape_ok:
        raise CheckError(f"{where}: table {group.kind} does not match the size of its indices")
    return Table(variables, indices, values)


def value_kind(timing_type, table):
    if timing_type.startswith("setup"):
        return "setup"
    if timing_type.startswith("hold"):
        return "hold"
    if timing_type.startswith("recovery"):
        return "recovery"
    if timing_type.startswith("removal"):
        return "removal"
    if timing_type in ("rising_edge", "falling_edge"):
        return {"cell_rise": "clock-to-output rise", "cell_fall": "clock-to-output fall"}.get(table, "output transition")
    if timing_type.endswith("clock_tree_path"):
        return "clock tree path"
    if timing_type == "min_pulse_width":
        return "minimum pulse width"
    if timing_type == "minimum_period":
        return "minimum period"
    return "other arcs"


def port_group(name, clock):
    if clock or name in CLOCK_PORTS:
        return "clocks"
    for prefix, group in INTERFACES.items():
        if name.startswith(prefix):
            return group
    return "other ports"


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.library = library.name()
        match = re.search(r"_([A-Za-z0-9]+)$", self.library)
        self.corner = match.group(1) if match and match.group(1) in CORNERS else None
        self.time_unit = re.sub(r"^1(?=[A-Za-z])", "", library.attributes.get("time_unit", ""))
        load = library.complex.get("capacitive_load_unit", [[]])[0]
        self.load_unit = load[1] if len(load) == 2 and load[0] == "1" else " ".join(load)
        self.operating = {name: library.attributes.get(name) for name in ("nom_process", "nom_voltage", "nom_temperature")}

        # Templates of every kind, with their variables and indices
        templates = {}
        for group in library.groups:
            if group.kind.endswith("_template"):
                variables = [group.attributes[f"variable_{number}"] for number in (1, 2, 3)
                             if f"variable_{number}" in group.attributes]
                indices = [numbers(group.complex[f"index_{number + 1}"][0][0], f"{path} line {group.line}")
                           if f"index_{number + 1}" in group.complex else [] for number in range(len(variables))]
                templates[group.name()] = (variables, indices)

        cells = library.children("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} holds {len(cells)} cells, not one")
        self.cell = cells[0].name()

        # Pins, bus bits included, with their capacitances and arcs
        self.pins = {}
        self.arcs = {}
        pending = [(group, None) for group in cells[0].children("pin", "bus", "bundle")]
        while pending:
            group, parent = pending.pop()
            if group.kind in ("bus", "bundle"):
                pending += [(child, group) for child in group.children("pin")]
                if not group.children("timing"):
                    continue
            name = group.name()
            clock = group.attributes.get("clock") == "true" or (parent and parent.attributes.get("clock") == "true")
            pin = {"group": port_group(name, clock),
                   "direction": group.attributes.get("direction") or (parent and parent.attributes.get("direction"))}
            for attribute in CAPACITANCES:
                if attribute in group.attributes:
                    pin[attribute] = number(group.attributes[attribute], f"{path} line {group.line}: {attribute}")
            if name in self.pins:
                raise CheckError(f"{path} line {group.line}: pin {name} is given twice")
            self.pins[name] = pin
            for timing in group.children("timing"):
                where = f"{path} line {timing.line}"
                timing_type = timing.attributes.get("timing_type", "combinational")
                related = timing.attributes.get("related_pin", "")

                # The model writes the early clock-to-output times in the groups with an sdf_cond
                view = ""
                if timing_type in ("rising_edge", "falling_edge"):
                    view = "early" if "sdf_cond" in timing.attributes else "late"
                if "when" in timing.attributes:
                    view += f" when {timing.attributes['when']}"
                for table in timing.groups:
                    if "values" not in table.complex:
                        continue
                    key = (name, table.kind, timing_type, related, view.strip())
                    if key in self.arcs:
                        raise CheckError(f"{where}: arc {describe(key)} is given twice")
                    self.arcs[key] = (value_kind(timing_type, table.kind),
                                      read_table(table, templates, f"{path} line {table.line}"))
        if not self.pins:
            raise CheckError(f"{path} has no pins in cell {self.cell}")


def describe(key):
    pin, table, timing_type, related, view = key
    source = f" from {related}" if related else ""
    return f"{pin} {table} {timing_type}{source}{' ' if view else ''}{view}"


# Change of one table over the old table's points, the new one read at those points
def table_change(old, new, where):
    if old.variables != new.variables or len(old.indices) != len(new.indices):
        raise CheckError(f"{where}: the two tables have other variables ({old.variables} against {new.variables})")
    changes = [new.at(point) - value for point, value in old.points()]
    return min(changes), max(changes), old.indices == new.indices


class Row:
    def __init__(self):
        self.compared = 0
        self.changed = 0
        self.increase = (0.0, "")
        self.decrease = (0.0, "")

    def add(self, lowest, highest, place, resolution):
        self.compared += 1
        self.changed += max(highest, -lowest) >= resolution
        if highest > self.increase[0]:
            self.increase = (highest, place)
        if lowest < self.decrease[0]:
            self.decrease = (lowest, place)


def compare(old, new, report):
    rows = {}
    interpolated = 0
    for key in sorted(old.arcs.keys() & new.arcs.keys()):
        kind, old_table = old.arcs[key]
        lowest, highest, same = table_change(old_table, new.arcs[key][1], describe(key))
        interpolated += not same
        row = rows.setdefault((old.pins[key[0]]["group"], kind), Row())
        row.add(lowest, highest, describe(key), TABLE_RESOLUTION)
    for name in sorted(old.pins.keys() & new.pins.keys()):
        changes = [(new.pins[name].get(attribute, 0.0) - old.pins[name].get(attribute, 0.0), attribute)
                   for attribute in CAPACITANCES if attribute in old.pins[name] or attribute in new.pins[name]]
        if not changes:
            continue
        values = [change for change, _ in changes]
        attribute = max(changes, key=lambda item: abs(item[0]))[1]
        row = rows.setdefault((old.pins[name]["group"], "pin capacitance"), Row())
        row.add(min(0.0, *values), max(0.0, *values), f"{name} {attribute}", CAPACITANCE_RESOLUTION)

    report(f"Largest increase and decrease of each value, new less old, over every point of each table, in "
           f"{old.time_unit} (pin capacitance in {old.load_unit}), and where the larger of the two lies")
    report("")
    report(f"{'interface':20} {'value':22} {'compared':>8} {'changed':>8} {'increase':>9} {'decrease':>9}  where")
    for group in GROUPS:
        for kind in KINDS:
            row = rows.get((group, kind))
            if row is None:
                continue
            digits = 4 if kind == "pin capacitance" else 2
            increase, decrease = (f"{value:+.{digits}f}" if abs(value) >= 0.5 * 10 ** -digits else f"{0:.{digits}f}"
                                  for value in (row.increase[0], row.decrease[0]))
            larger = row.increase if row.increase[0] >= -row.decrease[0] else row.decrease
            report(f"{group:20} {kind:22} {row.compared:8d} {row.changed:8d} {increase:>9} {decrease:>9}  "
                   f"{larger[1] if row.changed else '-'}")
    report("")
    report(f"Tables read at the old table's indices because the new one has other indices: {interpolated}")

    # Ports and arcs in one model alone
    for label, first, second in (("old", old, new), ("new", new, old)):
        ports = sorted(first.pins.keys() - second.pins.keys())
        listed = ", ".join(ports[:20]) + (f" and {len(ports) - 20} more" if len(ports) > 20 else "")
        report(f"Ports only in the {label} model ({len(ports)}): {listed or 'none'}")
        arcs = sorted(key for key in first.arcs.keys() - second.arcs.keys() if key[0] in second.pins)
        report(f"Arcs only in the {label} model, at ports of both ({len(arcs)}){':' if arcs else ': none'}")
        for key in arcs[:20]:
            report(f"  {describe(key)}")
        if len(arcs) > 20:
            report(f"  and {len(arcs) - 20} more")
    return len(old.arcs.keys() & new.arcs.keys())


def main():
    parser = argparse.ArgumentParser(description="Changes between the timing models of one cell in two releases.")
    parser.add_argument("--old", required=True, help="Liberty model of the earlier release")
    parser.add_argument("--new", required=True, help="Liberty model of the later release, same corner")
    parser.add_argument("--corner", default=None, help="the corner that both models must be of")
    parser.add_argument("--output", default=None)
    args = parser.parse_args()
    lines = []

    def report(text):
        lines.append(text)
        print(text, flush=True)

    def body():
        models = []
        for path in (args.old, args.new):
            print(f"compare-models: reading {path}", flush=True)
            models.append(Model(path))
        old, new = models

        # Same cell, same corner, same units
        if old.cell != new.cell:
            raise CheckError(f"cell name mismatch, {old.cell} in {old.path} and {new.cell} in {new.path}")
        for model in models:
            if model.corner is None:
                raise CheckError(f"{model.path}: library {model.library} names no corner of {', '.join(CORNERS)}")
            if args.corner and model.corner != args.corner:
                raise CheckError(f"{model.path}: library {model.library} is not of corner {args.corner}")
        if old.corner != new.corner or old.operating != new.operating:
            raise CheckError(f"the models are of other corners, {old.library} {old.operating} and "
                             f"{new.library} {new.operating}")
        if (old.time_unit, old.load_unit) != (new.time_unit, new.load_unit):
            raise CheckError(f"the models have other units, {old.time_unit} and {old.load_unit} against "
                             f"{new.time_unit} and {new.load_unit}")

        report(f"Timing models of cell {old.cell} at {old.corner}: old {old.path}, new {new.path}")
        report("")
        common = compare(old, new, report)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print(f"compare-models: {old.corner} compared, {len(old.pins.keys() & new.pins.keys())} ports and "
              f"{common} tables in both models", flush=True)
        return 0

    return run_guarded("compare-models", body)


if __name__ == "__main__":
    sys.exit(main())

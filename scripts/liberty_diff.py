#!/usr/bin/env python3
"""Compare two revisions of the standard-cell Liberty, corner by corner."""

import argparse
import os
import re
import sys
from collections import Counter

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
HEADER_GROUPS = ("operating_conditions",)
TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")
SEQUENTIAL_EXPRESSIONS = ("clocked_on", "clocked_on_also", "next_state", "enable", "data_in", "clear", "preset")
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class LibertyError(Exception):
    pass


def expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"cannot read expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda values: any(term(values) for term in terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return lambda values: sum(term(values) for term in terms) % 2 == 1

    def conjunction():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return lambda values: all(item(values) for item in factors)

    def factor():
        token = peek()
        if token == "!":
            take()
            inner = factor()
            result = lambda values: not inner(values)
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            take()
            result = (lambda values: True) if token == "1" else (lambda values: False)
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            take()
            result = lambda values, name=token: values[name]
        else:
            raise LibertyError(f"cannot read expression {text!r}")
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    evaluate = disjunction()
    if index != len(tokens):
        raise LibertyError(f"cannot read expression {text!r}")
    names = sorted({token for token in tokens if token[0].isalpha() or token[0] == "_"})
    return names, evaluate


def equivalent(first, second):
    if first == second:
        return True
    if not first or not second:
        return False
    first_names, first_function = expression(first)
    second_names, second_function = expression(second)
    names = sorted(set(first_names) | set(second_names))
    if len(names) > 16:
        raise LibertyError(f"expression with {len(names)} inputs is too wide to compare: {first!r}")
    for bits in range(1 << len(names)):
        values = {name: bool(bits >> place & 1) for place, name in enumerate(names)}
        if first_function(values) != second_function(values):
            return False
    return True


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            if token[0] == '"':
                token = ("string", token[1:-1])
            else:
                token = ("word", token)
            tokens.append((token, line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as file:
            text = file.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}")
    tokens = tokenize(text, path)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ((None, None), None)

    def take(expected=None):
        nonlocal index
        (kind, value), line = peek()
        if kind is None:
            raise LibertyError(f"{path}: unexpected end of file")
        if expected is not None and value != expected:
            raise LibertyError(f"{path}:{line}: expected '{expected}', found '{value}'")
        index += 1
        return kind, value, line

    def arguments():
        take("(")
        values = []
        while peek()[0][1] != ")" or peek()[0][0] == "string":
            kind, value, line = take()
            if kind == "word" and value in ("{", "}", ";", ":"):
                raise LibertyError(f"{path}:{line}: '{value}' inside an argument list")
            if value != "," or kind == "string":
                values.append(value)
        take(")")
        return values

    def body(group):
        while True:
            (kind, value), line = peek()
            if kind is None:
                raise LibertyError(f"{path}: group {group.kind} ({group.name()}) from line {group.line} is not closed")
            if value == "}" and kind == "word":
                take()
                return
            if kind != "word":
                raise LibertyError(f"{path}:{line}: statement begins with a string")
            take()
            following = peek()[0]
            if following == ("word", ":"):
                take()
                parts = []
                while peek()[0] != ("word", ";"):
                    part_kind, part, part_line = take()
                    if part_kind == "word" and part in ("{", "}", ":", "("):
                        raise LibertyError(f"{path}:{part_line}: attribute {value} has no ';'")
                    parts.append(part)
                take(";")
                if not parts:
                    raise LibertyError(f"{path}:{line}: attribute {value} has no value")
                group.attributes[value] = " ".join(parts)
            elif following == ("word", "("):
                values = arguments()
                if peek()[0] == ("word", "{"):
                    take()
                    child = Group(value, values, line)
                    body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex.append((value, values))
            else:
                raise LibertyError(f"{path}:{line}: cannot read statement '{value}'")

    kind, value, line = take()
    if value != "library":
        raise LibertyError(f"{path}:{line}: file does not begin with a library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if index != len(tokens):
        raise LibertyError(f"{path}:{peek()[1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text[:40]!r}")


class Table:
    def __init__(self, group, where):
        complex_values = dict(group.complex)
        if "values" not in complex_values:
            raise LibertyError(f"{where}: table {group.kind} has no values")
        self.index_1 = numbers(",".join(complex_values.get("index_1", [])), where)
        self.index_2 = numbers(",".join(complex_values.get("index_2", [])), where)
        self.rows = [numbers(row, where) for row in complex_values["values"]]
        self.flat = [value for row in self.rows for value in row]
        if not self.flat:
            raise LibertyError(f"{where}: table {group.kind} is empty")

    def mean(self):
        return sum(self.flat) / len(self.flat)

    def maximum(self):
        return max(self.flat)

    def middle(self):
        row = self.rows[len(self.rows) // 2]
        return row[len(row) // 2]


def number(text, where):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise LibertyError(f"{where}: '{text}' is not a number")


class Cell:
    def __init__(self, group, path):
        self.name = group.name()
        where = f"{path}: cell {self.name}"
        self.area = number(group.attributes.get("area"), where + " area")
        self.footprint = group.attributes.get("cell_footprint", "")
        self.leakage = number(group.attributes.get("cell_leakage_power", "0"), where + " leakage")
        self.pins = {}
        self.arcs = {}
        self.sequential = []
        for kind in SEQUENTIAL_GROUPS:
            for state in group.children(kind):
                self.sequential.append((kind, tuple(state.args), state.attributes))
        self.statetables = [(tuple(table.args), " ".join(table.attributes.get("table", "").split()))
                            for table in group.children("statetable")]
        for pin in group.children("pin"):
            for name in pin.args:
                # STA loads a driver with the upper bound of each range in max analysis and the lower
                # one in min analysis, so the bounds are compared apart from the nominal capacitance.
                loads = {}
                for edge in ("rise", "fall"):
                    nominal = number(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")),
                                     f"{where} pin {name}")
                    bounds = dict(pin.complex).get(f"{edge}_capacitance_range")
                    if bounds is None:
                        bounds = (nominal, nominal)
                    elif len(bounds) != 2:
                        raise LibertyError(f"{where} pin {name}: {edge}_capacitance_range is not a pair")
                    loads[edge] = tuple(number(bound, f"{where} pin {name}") for bound in bounds)
                self.pins[name] = {
                    "direction": pin.attributes.get("direction", ""),
                    "function": pin.attributes.get("function", ""),
                    "three_state": pin.attributes.get("three_state", ""),
                    "capacitance": number(pin.attributes.get("capacitance", "0"), f"{where} pin {name}"),
                    "load_min": min(loads["rise"][0], loads["fall"][0]),
                    "load_max": max(loads["rise"][1], loads["fall"][1]),
                }
                for timing in pin.children("timing"):
                    key = (name,
                           timing.attributes.get("related_pin", ""),
                           timing.attributes.get("timing_type", "combinational"),
                           timing.attributes.get("timing_sense", ""),
                           timing.attributes.get("when", ""))
                    tables = {}
                    for table in timing.groups:
                        if table.kind in DELAY_TABLES + CONSTRAINT_TABLES:
                            tables[table.kind] = Table(table, f"{where} pin {name} line {table.line}")
                    repeat = 1
                    while key + (repeat,) in self.arcs:
                        repeat += 1
                    self.arcs[key + (repeat,)] = tables

    def same_function(self, other):
        if sorted(self.pins) != sorted(other.pins):
            return False
        for name, pin in self.pins.items():
            for field in ("function", "three_state"):
                if not equivalent(pin[field], other.pins[name][field]):
                    return False
        if len(self.sequential) != len(other.sequential) or self.statetables != other.statetables:
            return False
        for (kind, args, attributes), (other_kind, other_args, other_attributes) in zip(self.sequential, other.sequential):
            if kind != other_kind or args != other_args:
                return False
            for field in set(attributes) | set(other_attributes):
                first, second = attributes.get(field, ""), other_attributes.get(field, "")
                if field in SEQUENTIAL_EXPRESSIONS:
                    if not equivalent(first, second):
                        return False
                elif first != second:
                    return False
        return True


def relative(old, new):
    if old == new:
        return 0.0
    if old == 0.0:
        return float("inf")
    return (new - old) / abs(old)


def percent(value):
    if value == float("inf"):
        return "new"
    if value == 0.0:
        return "0"
    return f"{100.0 * value:+.2f}"


def arc_name(key):
    pin, related, kind, sense, when, repeat = key
    name = f"{related}->{pin} {kind}"
    if sense:
        name += " " + sense.replace("_", "-")
    if when:
        name += f" when {when}"
    if repeat > 1:
        name += f" #{repeat}"
    return name


def table_changes(old_cell, new_cell):
    rows = []
    for key in sorted(set(old_cell.arcs) & set(new_cell.arcs)):
        old_tables = old_cell.arcs[key]
        new_tables = new_cell.arcs[key]
        for kind in DELAY_TABLES + CONSTRAINT_TABLES:
            if kind not in old_tables and kind not in new_tables:
                continue
            if kind not in old_tables or kind not in new_tables:
                rows.append((key, kind, None, "table only in " + ("new" if kind in new_tables else "old")))
                continue
            old, new = old_tables[kind], new_tables[kind]
            if old.index_1 != new.index_1 or old.index_2 != new.index_2 or len(old.flat) != len(new.flat):
                rows.append((key, kind, None, "index changed"))
                continue
            largest = max(abs(b - a) for a, b in zip(old.flat, new.flat))
            rows.append((key, kind, {
                "mean": relative(old.mean(), new.mean()),
                "max": relative(old.maximum(), new.maximum()),
                "mid": relative(old.middle(), new.middle()),
                "old_mid": old.middle(),
                "new_mid": new.middle(),
                "largest": largest,
            }, ""))
    return rows


def netlist_use(paths, library_cells):
    modules = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as file:
                text = file.read()
        except OSError as error:
            raise LibertyError(f"{path}: {error}")
        found = re.findall(r"^\s*module\s+(\S+?)\s*[(;](.*?)^\s*endmodule", text, re.S | re.M)
        if not found:
            raise LibertyError(f"{path}: no module found")
        for name, content in found:
            modules[name] = Counter(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", content, re.M))
    instantiated = {kind for content in modules.values() for kind in content if kind in modules}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise LibertyError(f"netlists have {len(tops)} top modules ({', '.join(tops)}), expected one")

    def expand(name, factor, total, unknown):
        for kind, count in modules[name].items():
            if kind in modules:
                expand(kind, factor * count, total, unknown)
            elif kind in library_cells:
                total[kind] += factor * count
            else:
                unknown[kind] += factor * count

    total, unknown = Counter(), Counter()
    expand(tops[0], 1, total, unknown)
    return tops[0], total, unknown


def table(headings, rows, right=()):
    widths = [len(heading) for heading in headings]
    for row in rows:
        widths = [max(width, len(str(value))) for width, value in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def shown(path):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable)
        if root and path.startswith(root.rstrip("/") + "/"):
            return f"${variable}" + path[len(root.rstrip("/")):]
    return path


def compare(corner, old_path, new_path, use, options):
    old_library = parse(old_path)
    new_library = parse(new_path)
    output = [f"corner {corner}", f"  old {shown(old_path)}", f"  new {shown(new_path)}", ""]

    # header and operating conditions
    rows = []
    for name in sorted(set(old_library.attributes) | set(new_library.attributes)):
        old, new = old_library.attributes.get(name, "-"), new_library.attributes.get(name, "-")
        if old != new or name in ("revision", "nom_voltage", "nom_temperature", "nom_process"):
            rows.append((name, *(value.strip("$ ").replace("Revision: ", "").replace("Date: ", "") for value in (old, new))))
    for kind in HEADER_GROUPS:
        old_groups = {group.name(): group for group in old_library.children(kind)}
        new_groups = {group.name(): group for group in new_library.children(kind)}
        if not old_groups or not new_groups:
            raise LibertyError(f"{corner}: {kind} missing in {'old' if not old_groups else 'new'}")
        for name in sorted(set(old_groups) | set(new_groups)):
            old_group, new_group = old_groups.get(name), new_groups.get(name)
            for attribute in sorted(set(old_group.attributes if old_group else {}) | set(new_group.attributes if new_group else {})):
                rows.append((f"{kind} {name} {attribute}",
                             old_group.attributes.get(attribute, "-") if old_group else "-",
                             new_group.attributes.get(attribute, "-") if new_group else "-"))
    old_templates = {(group.kind, group.name()): group.complex for group in old_library.groups if group.kind.endswith("_template")}
    new_templates = {(group.kind, group.name()): group.complex for group in new_library.groups if group.kind.endswith("_template")}
    changed = sorted(name for kind, name in set(old_templates) | set(new_templates)
                     if old_templates.get((kind, name)) != new_templates.get((kind, name)))
    rows.append(("table templates", f"{len(old_templates)}", f"{len(new_templates)}, changed: {', '.join(changed) or 'none'}"))
    output += [table(("library attribute", "old", "new"), rows), ""]

    # cells added and removed
    old_cells = {group.name(): Cell(group, old_path) for group in old_library.children("cell")}
    new_cells = {group.name(): Cell(group, new_path) for group in new_library.children("cell")}
    if not old_cells or not new_cells:
        raise LibertyError(f"{corner}: no cells in {'old' if not old_cells else 'new'}")
    added = sorted(set(new_cells) - set(old_cells))
    removed = sorted(set(old_cells) - set(new_cells))
    output.append(f"cells: {len(old_cells)} old, {len(new_cells)} new, {len(added)} added"
                  f" ({', '.join(added) or 'none'}), {len(removed)} removed ({', '.join(removed) or 'none'})")
    output.append("")

    # cell by cell
    rows = []
    arc_rows = []
    footprint_only = 0
    identical = 0
    for name in sorted(set(old_cells) & set(new_cells), key=lambda cell: (-use.get(cell, 0), cell)):
        old, new = old_cells[name], new_cells[name]
        differs = []
        if old.area != new.area:
            differs.append("area")
        if sorted(old.pins) != sorted(new.pins) or any(
                old.pins[pin]["direction"] != new.pins[pin]["direction"] for pin in old.pins):
            differs.append("pins")
        try:
            if not old.same_function(new):
                differs.append("function")
        except LibertyError as error:
            raise LibertyError(f"{corner}: cell {name}: {error}")
        common = set(old.arcs) & set(new.arcs)
        arcs = f"{len(common)}"
        if len(common) != len(old.arcs) or len(common) != len(new.arcs):
            arcs += f" -{len(set(old.arcs) - common)} +{len(set(new.arcs) - common)}"
        changes = table_changes(old, new)
        measured = [change for change in changes if change[2] is not None]
        flagged = [change for change in changes if change[2] is None]

        def worst(kinds, field):
            values = [change[2][field] for change in measured if change[1] in kinds]
            return max(values, key=abs) if values else None

        inputs = [pin for pin in old.pins if pin in new.pins and old.pins[pin]["direction"] != "output"]

        def load(field):
            return max((relative(old.pins[pin][field], new.pins[pin][field]) for pin in inputs), key=abs, default=0.0)

        largest = max((change[2]["largest"] for change in measured if change[1] in DELAY_TABLES), default=0.0)
        delay_mean = worst(("cell_rise", "cell_fall"), "mean")
        delay_mid = worst(("cell_rise", "cell_fall"), "mid")
        delay_max = worst(("cell_rise", "cell_fall"), "max")
        slew_mean = worst(("rise_transition", "fall_transition"), "mean")
        constraint_mean = worst(CONSTRAINT_TABLES, "mean")
        if old.footprint != new.footprint:
            footprint_only += 1
        if all(change[2] and change[2]["largest"] == 0.0 for change in changes) and old.leakage == new.leakage \
                and all(load(field) == 0.0 for field in ("capacitance", "load_min", "load_max")):
            identical += 1
        rows.append((name, use.get(name, 0), " ".join(differs) or "yes", arcs,
                     "-" if delay_mean is None else percent(delay_mean),
                     "-" if delay_mid is None else percent(delay_mid),
                     "-" if delay_max is None else percent(delay_max),
                     f"{1000.0 * largest:.1f}",
                     "-" if slew_mean is None else percent(slew_mean),
                     "-" if constraint_mean is None else percent(constraint_mean),
                     percent(load("capacitance")), percent(load("load_max")), percent(load("load_min")),
                     percent(relative(old.leakage, new.leakage)),
                     len(flagged)))
        for key, kind, change, note in changes:
            arc_rows.append((use.get(name, 0), name, key, kind, change, note))
    output.append(table(("cell", "uses", "same", "arcs", "delay mean %", "delay mid %", "delay max %",
                         "entry ps", "slew mean %", "constr mean %", "cap %", "cap upper %", "cap lower %",
                         "leakage %", "unmatched"),
                        rows[:options.cells] if options.cells else rows, right=tuple(range(4, 15)) + (1,)))
    output.append(f"{len(rows)} common cells, {identical} with identical timing tables, pin capacitance and leakage")

    # footprints are compared as classes, since a new name for the same class changes nothing for sizing
    def classes(cells):
        grouped = {}
        for cell in cells.values():
            grouped.setdefault(cell.footprint, set()).add(cell.name)
        return sorted(tuple(sorted(members)) for members in grouped.values())

    old_classes = set(classes(old_cells))
    regrouped = [", ".join(members) for members in classes(new_cells) if members not in old_classes]
    output.append(f"cell_footprint renamed in {footprint_only} cells; classes regrouped: {'; '.join(regrouped) or 'none'}")

    # corner summary
    tables_total = sum(1 for row in arc_rows if row[4] is not None)
    tables_changed = [row for row in arc_rows if row[4] is not None and row[4]["largest"] > 0.0]
    if tables_changed:
        worst_row = max(tables_changed, key=lambda row: row[4]["largest"])
        output.append(f"timing tables: {len(tables_changed)} of {tables_total} differ, largest mean change"
                      f" {percent(max((row[4]['mean'] for row in tables_changed), key=abs))}%, largest entry change"
                      f" {1000.0 * worst_row[4]['largest']:.1f} ps ({worst_row[1]} {arc_name(worst_row[2])} {worst_row[3]})")
    else:
        output.append(f"timing tables: none of {tables_total} differ")
    # input load seen by the drivers, weighted by cell use
    if use:
        for field, label in (("capacitance", "nominal"), ("load_max", "upper bound"), ("load_min", "lower bound")):
            weight = 0
            total = 0.0
            for name, count in use.items():
                if name not in old_cells or name not in new_cells:
                    continue
                for pin, values in old_cells[name].pins.items():
                    if values["direction"] == "output" or pin not in new_cells[name].pins:
                        continue
                    weight += count
                    total += count * relative(values[field], new_cells[name].pins[pin][field])
            if weight:
                output.append(f"input pin capacitance, {label}: {percent(total / weight)}% mean over {weight} used input pins")
    output.append("")

    # arcs that moved most
    measured = [row for row in arc_rows if row[4] is not None]
    measured.sort(key=lambda row: (-abs(row[4]["mid"]), -abs(row[4]["mean"])))
    if options.used_only:
        measured = [row for row in measured if row[0] > 0]
    rows = []
    for uses, name, key, kind, change, note in measured[:options.arcs]:
        rows.append((name, uses, arc_name(key), kind, f"{change['old_mid']:.4f}", f"{change['new_mid']:.4f}",
                     percent(change["mid"]), percent(change["mean"]), percent(change["max"]),
                     f"{1000.0 * change['largest']:.1f}"))
    output.append(table(("cell", "uses", "arc", "table", "old mid", "new mid", "mid %", "mean %", "max %", "entry ps"),
                        rows, right=(1, 4, 5, 6, 7, 8, 9)))
    flagged = [row for row in arc_rows if row[4] is None]
    for uses, name, key, kind, change, note in flagged:
        output.append(f"  {name} {arc_name(key)} {kind}: {note}")
    output.append("")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", help="folder of the old revision (default: the flow platform's, from FLOW_HOME)")
    parser.add_argument("--new", help="folder of the new revision (default: the kit's, from PDK_ROOT)")
    parser.add_argument("--corner", action="append", help="corner name, repeatable (default: slow, typical, fast)")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist for cell use, repeatable")
    parser.add_argument("--cells", type=int, default=0, help="list only the N most used cells (default: all)")
    parser.add_argument("--arcs", type=int, default=10, help="arc tables listed per corner, largest mid-table change first")
    parser.add_argument("--used-only", action="store_true", help="list arcs of used cells only")
    options = parser.parse_args()

    try:
        for option, variable, folder in (("old", "FLOW_HOME", "platforms/ihp-sg13g2/lib"),
                                         ("new", "PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")):
            if getattr(options, option) is None:
                if not os.environ.get(variable):
                    raise LibertyError(f"{variable} is not set and --{option} is not given")
                setattr(options, option, os.path.join(os.environ[variable], folder))
        corners = options.corner or list(CORNERS)
        paths = {}
        for corner in corners:
            paths[corner] = [os.path.join(folder, f"sg13g2_stdcell_{corner}.lib") for folder in (options.old, options.new)]
            for path in paths[corner]:
                if not os.path.isfile(path):
                    raise LibertyError(f"corner {corner}: {path} not found")
        use = Counter()
        if options.netlist:
            cells = {group.name() for group in parse(paths[corners[0]][0]).children("cell")}
            top, use, unknown = netlist_use(options.netlist, cells)
            print(f"cell use from {top} ({', '.join(options.netlist)}): {sum(use.values())} instances"
                  f" of {len(use)} cells, {sum(unknown.values())} of other types ({', '.join(sorted(unknown))})")
            print()
        for corner in corners:
            print(compare(corner, paths[corner][0], paths[corner][1], use, options))
    except LibertyError as error:
        print(f"liberty_diff: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

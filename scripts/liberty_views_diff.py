#!/usr/bin/env python3
# Liberty views, platform against kit

import argparse
import bisect
import itertools
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import views  # noqa: E402

ROLES = ("slow", "typical", "fast")
KINDS = ("cells", "pads", "sram")

PIN_KINDS = {"pin", "bus", "bundle"}
FUNCTION_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
LOGIC_ATTRIBUTES = {"function", "three_state", "x_function", "state_function", "next_state", "clocked_on",
                    "clocked_on_also", "clear", "preset", "enable", "enable_also", "data_in"}
FUNCTION_ATTRIBUTES = LOGIC_ATTRIBUTES | {"clear_preset_var1", "clear_preset_var2", "table", "internal_node"}
CAPACITANCE_ATTRIBUTES = {"capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
                          "fall_capacitance_range"}
INDEX_NAMES = ("index_1", "index_2", "index_3")
# Pins whose new capacitance leaves this band around the old value are counted apart
CAPACITANCE_BAND = (0.9, 1.12)
TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\f\n]+|\\[ \t]*\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<open_comment>/\*)
  | (?P<string>"(?:[^"\\\n]|\\.|\\\n)*")
  | (?P<punctuation>[{}();:,])
  | (?P<word>[^\s{}();:,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


CONTINUATION = re.compile(r"\\[ \t]*\r?\n|/\*.*?\*/", re.S)


class LibertyError(Exception):
    pass


def log(message):
    print(f"liberty_views_diff: {message}", flush=True)


# Liberty reader

class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "children", "offset")

    def __init__(self, kind, args, offset):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []
        self.offset = offset

    def name(self):
        return ", ".join(self.args)

    def value(self, name, default=""):
        return unquote(self.attributes.get(name, default))


class Liberty:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="replace") as handle:
            self.text = handle.read()
        self.newlines = [match.start() for match in re.finditer("\n", self.text)]
        self.tokens = self.tokenize()
        self.position = 0
        self.unterminated = 0
        self.library = self.parse_file()
        self.templates = {group.args[0]: group for group in self.library.children
                          if group.kind.endswith("_template") and group.args}
        time_unit = self.library.value("time_unit", "1ns")
        self.time_unit = time_unit[1:] if re.fullmatch(r"1[a-z]+", time_unit) else time_unit
        load_unit = [arg.lower() for arg in self.library.complex.get("capacitive_load_unit", [[]])[0]]
        one_volt = self.library.value("voltage_unit", "1V") == "1V"
        self.energy_unit = "pJ" if load_unit == ["1", "pf"] and one_volt else "energy unit"
        self.cells = {}
        for group in self.library.children:
            if group.kind == "cell":
                if group.name() in self.cells:
                    self.fail(group.offset, f"cell {group.name()} is defined twice")
                self.cells[group.name()] = group

    def line(self, offset):
        return bisect.bisect_left(self.newlines, offset) + 1

    def fail(self, offset, message):
        raise LibertyError(f"{self.path}:{self.line(offset)}: {message}")

    def tokenize(self):
        tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "open_comment":
                self.fail(match.start(), "comment is not closed")
            if kind == "bad":
                character = match.group()
                what = "string is not closed" if character == '"' else f"unexpected character '{character}'"
                self.fail(match.start(), what)
            tokens.append((kind, match.group(), match.start()))
        return tokens

    def ends_line(self, end):
        """Return whether a statement that ends at end is the last on its line, so its ';' may be left out."""
        next_offset = self.peek()[2]
        gap = CONTINUATION.sub("", self.text[end:next_offset])
        if "\n" in gap or next_offset >= len(self.text):
            if self.peek()[1] != ";":
                self.unterminated += 1
            return True
        return False

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", len(self.text))

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_file(self):
        libraries = []
        while self.peek()[0] != "end":
            kind, text, offset = self.peek()
            if text == ";" and kind == "punctuation":
                self.take()
                continue
            statement = self.parse_statement(None)
            if not isinstance(statement, Group) or statement.kind != "library":
                self.fail(offset, f"'{text}' outside the library group")
            libraries.append(statement)
        if len(libraries) != 1:
            raise LibertyError(f"{self.path}: {len(libraries)} library groups, expected exactly one")
        return libraries[0]

    def parse_args(self, name_offset):
        args = []
        piece = []
        while True:
            kind, text, offset = self.take()
            if kind == "end":
                self.fail(name_offset, "parenthesis is not closed")
            if kind == "punctuation" and text == ")":
                break
            if kind == "punctuation" and text == ",":
                args.append("".join(piece))
                piece = []
            elif kind == "string":
                piece.append(text[1:-1].replace("\\\n", ""))
            elif kind == "word" or text == ":":
                piece.append(text)
            else:
                self.fail(offset, f"unexpected '{text}' in an argument list")
        if piece or args:
            args.append("".join(piece))
        return [arg.strip() for arg in args]

    def parse_statement(self, parent):
        kind, name, offset = self.take()
        if kind != "word":
            self.fail(offset, f"expected an attribute or group name, found '{name or 'end of file'}'")
        _next_kind, separator, separator_offset = self.take()
        if separator == ":":
            parts = []
            while True:
                kind, text, value_offset = self.take()
                if kind == "punctuation" and text == ";":
                    break
                if kind not in ("word", "string"):
                    self.fail(value_offset, f"attribute {name} is not ended by ';' (found '{text or 'end of file'}')")
                parts.append(text)
                if self.ends_line(value_offset + len(text)):
                    break
            if not parts:
                self.fail(offset, f"attribute {name} has no value")
            if parent is not None:
                parent.attributes[name] = " ".join(parts)
            return None
        if separator != "(":
            self.fail(separator_offset, f"expected ':' or '(' after '{name}', found '{separator or 'end of file'}'")
        args = self.parse_args(offset)
        closing_end = self.tokens[self.position - 1][2] + 1
        kind, text, after_offset = self.peek()
        if (text == ";" and kind == "punctuation") or (text != "{" and self.ends_line(closing_end)):
            if text == ";":
                self.take()
            if parent is not None:
                parent.complex.setdefault(name, []).append(args)
            return None
        self.take()
        if text != "{" or kind != "punctuation":
            self.fail(after_offset, f"expected ';' or '{{' after {name} (...), found '{text or 'end of file'}'")
        group = Group(name, args, offset)
        self.check_nesting(group, parent)
        while True:
            kind, text, inner_offset = self.peek()
            if kind == "end":
                self.fail(offset, f"group {name} ({group.name()}) is not closed by '}}' before the end of the file")
            if kind == "punctuation" and text == "}":
                self.take()
                break
            if kind == "punctuation" and text == ";":
                self.take()
                continue
            child = self.parse_statement(group)
            if child is not None:
                group.children.append(child)
        return group

    def check_nesting(self, group, parent):
        # Catch a lost closing brace where it happens rather than at the end of the file
        parent_kind = parent.kind if parent is not None else None
        if group.kind == "library" and parent is not None:
            self.fail(group.offset, "library group inside another group (unbalanced braces)")
        if group.kind == "cell" and parent_kind != "library":
            self.fail(group.offset, f"cell {group.name()} inside {parent_kind} {parent.name()} "
                      "(unbalanced braces)")
        if parent is not None and group.kind == parent_kind:
            self.fail(group.offset, f"{group.kind} {group.name()} inside {parent_kind} {parent.name()} "
                      "(unbalanced braces)")
        if parent is not None and "values" in parent.complex:
            self.fail(group.offset, f"group {group.kind} inside table {parent_kind} (unbalanced braces)")


# Values

def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.strip()


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def normal(text):
    """Return an attribute's value in a form that compares as the tools read it."""
    text = unquote(text)
    value = number(text)
    if value is not None:
        return value
    return " ".join(text.split())


def normal_args(args):
    result = []
    for arg in args:
        numbers = [number(part) for part in arg.split(",")] if arg else []
        if numbers and all(value is not None for value in numbers):
            result.append(tuple(numbers))
        else:
            result.append(" ".join(arg.split()))
    return tuple(result)


def numbers_of(liberty, group, args, what):
    values = []
    for arg in args:
        for part in arg.split(","):
            part = part.strip()
            if not part:
                continue
            value = number(part)
            if value is None:
                liberty.fail(group.offset, f"{what} of {group.kind} holds '{part}', not a number")
            values.append(value)
    return values


def show(value):
    if isinstance(value, float):
        return f"{value:g}"
    if isinstance(value, tuple):
        return "(" + ", ".join(show(item) for item in value) + ")"
    return str(value)


# Boolean functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]\.]*)|(?P<constant>[01])\b"
                            r"|(?P<operator>[!'*&+|^()]))")


def parse_function(text):
    """Return a Liberty function as nested tuples, or raise ValueError."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read '{text[position:]}'")
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, text = peek()
        if text == "!":
            index += 1
            node = ("not", primary())
        elif text == "(":
            index += 1
            node = alternatives()
            if peek()[1] != ")":
                raise ValueError("unbalanced parentheses")
            index += 1
        elif kind == "name":
            index += 1
            node = ("pin", text)
        elif kind == "constant":
            index += 1
            node = ("constant", text == "1")
        else:
            raise ValueError(f"unexpected '{text}'")
        while peek()[1] == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek()[1] == "^":
            index += 1
            node = ("xor", node, primary())
        return node

    def product():
        nonlocal index
        node = exclusive()
        while True:
            kind, text = peek()
            if text in ("*", "&"):
                index += 1
                node = ("and", node, exclusive())
            elif kind in ("name", "constant") or text in ("!", "("):
                node = ("and", node, exclusive())
            else:
                return node

    def alternatives():
        nonlocal index
        node = product()
        while peek()[1] in ("+", "|"):
            index += 1
            node = ("or", node, product())
        return node

    tree = alternatives()
    if index != len(tokens):
        raise ValueError(f"unexpected '{tokens[index][1]}'")
    return tree


def pins_of(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] != "constant":
        for branch in tree[1:]:
            pins_of(branch, found)
    return found


def evaluate(tree, values):
    operator = tree[0]
    if operator == "pin":
        return values[tree[1]]
    if operator == "constant":
        return tree[1]
    if operator == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if operator == "and":
        return left and right
    if operator == "or":
        return left or right
    return left != right


def same_logic(first, second):
    trees = [parse_function(first), parse_function(second)]
    names = sorted(pins_of(trees[0], set()) | pins_of(trees[1], set()))
    if len(names) > 16:
        raise ValueError(f"{len(names)} inputs, too many to enumerate")
    for bits in itertools.product((False, True), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(trees[0], values) != evaluate(trees[1], values):
            return False
    return True


# Pairing of groups

def child_key(group):
    if group.kind == "timing":
        return [(group.kind, " ".join(group.value("related_pin").split()), group.value("timing_type", "combinational"),
                 group.value("timing_sense"))]
    if group.kind == "internal_power":
        return [(group.kind, " ".join(group.value("related_pin").split()), group.value("related_pg_pin"))]
    if group.kind == "leakage_power":
        return [(group.kind, group.value("related_pg_pin"))]
    if group.kind in PIN_KINDS or group.kind == "pg_pin":
        return [(group.kind, name) for name in group.args]
    return [(group.kind, group.name())]


def keyed(group):
    found = {}
    for child in group.children:
        for key in child_key(child):
            occurrence = 0
            while key + (occurrence,) in found:
                occurrence += 1
            found[key + (occurrence,)] = child
    return found


def describe(key):
    kind = key[0]
    occurrence = f" #{key[-1] + 1}" if key[-1] else ""
    if kind == "timing":
        return f"timing {key[1]} {key[2]} {key[3]}".rstrip() + occurrence
    if kind == "internal_power":
        return f"internal_power {key[1]} {key[2]}".rstrip() + occurrence
    return f"{kind} {' '.join(str(part) for part in key[1:-1])}".rstrip() + occurrence


# Comparison of one pair

class TableTally:
    def __init__(self, unit):
        self.unit = unit
        self.compared = 0
        self.differ = 0
        self.index_differ = 0
        self.only = 0
        self.largest = 0.0
        self.where = ""


def changed_attributes(first, second, place):
    """Yield each simple attribute that differs between two groups, with its values and a line for the details."""
    for name in sorted(set(first.attributes) | set(second.attributes)):
        before = first.attributes.get(name)
        after = second.attributes.get(name)
        if before is not None and after is not None and normal(before) == normal(after):
            continue
        detail = f"{place} {name} {before if before is not None else '(none)'} -> " \
                 f"{after if after is not None else '(none)'}"
        yield name, before, after, detail


class Pair:
    def __init__(self, role, kind, platform, kit):
        self.role = role
        self.kind = kind
        self.platform = platform
        self.kit = kit
        self.library_lines = []
        self.library_summary = {}
        self.categories = {}
        self.breakdown = {}
        self.limit_changes = {}
        self.details = []
        self.tables = {}
        self.input_pins = 0
        self.capacitance_changed = 0
        self.capacitance_scalar_changed = 0
        self.became_range = 0
        self.outside_band = 0
        self.no_ratio = 0
        self.ratio_low = None
        self.ratio_high = None
        self.reworded = set()
        self.footprints_regrouped = []

    # Tallies

    def mark(self, category, cell, item, detail):
        self.categories.setdefault(category, set()).add(cell)
        counts = self.breakdown.setdefault(category, {})
        counts[item] = counts.get(item, 0) + 1
        self.details.append(f"{category}: {cell}{detail}")

    def table_tally(self, label, unit):
        if label not in self.tables:
            self.tables[label] = TableTally(unit)
        return self.tables[label]

    # Library level

    def compare_library(self):
        first = self.platform.library
        second = self.kit.library
        units = []
        others = []
        for name in sorted(set(first.attributes) | set(second.attributes)):
            before = first.attributes.get(name)
            after = second.attributes.get(name)
            if before is not None and after is not None and normal(before) == normal(after):
                continue
            line = f"{name}: {before if before is not None else '(none)'} -> {after if after is not None else '(none)'}"
            if name in ("revision", "date", "comment"):
                self.library_lines.append(line)
            else:
                (units if name.endswith("_unit") else others).append(line)
        for name in sorted(set(first.complex) | set(second.complex)):
            before = [normal_args(args) for args in first.complex.get(name, [])]
            after = [normal_args(args) for args in second.complex.get(name, [])]
            if before != after:
                line = f"{name}: {show_list(before)} -> {show_list(after)}"
                (units if name.endswith("_unit") else others).append(line)
        self.library_lines += units + others
        summary = {"units": [line.split(":")[0] for line in units], "templates": [], "operating conditions": [],
                   "other groups": [], "other attributes": [line.split(":")[0] for line in others]}
        first_groups = {key: group for key, group in keyed(first).items() if key[0] != "cell"}
        second_groups = {key: group for key, group in keyed(second).items() if key[0] != "cell"}
        for key in sorted(set(first_groups) | set(second_groups), key=str):
            label = describe(key)
            if key[0].endswith("_template"):
                topic = "templates"
            elif key[0] == "operating_conditions":
                topic = "operating conditions"
            else:
                topic = "other groups"
            if key not in second_groups:
                summary[topic].append(f"{label} only in platform")
                self.library_lines.append(f"group {label} only in platform")
            elif key not in first_groups:
                summary[topic].append(f"{label} only in kit")
                self.library_lines.append(f"group {label} only in kit")
            else:
                lines = deep_difference(first_groups[key], second_groups[key], label)
                if lines:
                    summary[topic].append(f"{label} differs")
                    self.library_lines += lines
        self.library_summary = summary

    # Cells

    def compare_cells(self):
        names_platform = set(self.platform.cells)
        names_kit = set(self.kit.cells)
        self.only_platform = sorted(names_platform - names_kit)
        self.only_kit = sorted(names_kit - names_platform)
        self.both = sorted(names_platform & names_kit)
        for name in self.both:
            self.compare_cell(name, self.platform.cells[name], self.kit.cells[name])
        self.compare_footprints()

    def compare_footprints(self):
        # Resizing swaps cells of one footprint, so a renamed footprint only matters if the grouping moves
        groups = []
        for liberty in (self.platform, self.kit):
            members = {}
            for name in self.both:
                footprint = liberty.cells[name].value("cell_footprint")
                if footprint:
                    members.setdefault(footprint, set()).add(name)
            groups.append({frozenset(cells) for cells in members.values()})
        for cells in sorted(groups[0] ^ groups[1], key=sorted):
            side = "platform" if cells in groups[0] else "kit"
            self.footprints_regrouped.append(f"{side}: {', '.join(sorted(cells))}")
            self.details.append(f"footprint group only in the {side} view: {', '.join(sorted(cells))}")

    def compare_cell(self, cell, first, second):
        for name, before, after, detail in changed_attributes(first, second, ""):
            if name == "area":
                self.mark("area", cell, name, detail)
            elif name == "cell_leakage_power":
                self.mark("leakage power", cell, name, detail)
            elif name in FUNCTION_ATTRIBUTES:
                self.compare_function(cell, "", name, first, second)
            else:
                self.mark("cell attributes", cell, name, detail)
        for name in sorted(set(first.complex) | set(second.complex)):
            before = [normal_args(args) for args in first.complex.get(name, [])]
            after = [normal_args(args) for args in second.complex.get(name, [])]
            if before != after:
                self.mark("cell attributes", cell, name, f" {name} {show_list(before)} -> {show_list(after)}")
        self.compare_children(cell, first, second, "", {"pin": "", "direction": "", "direction_kit": ""})

    def compare_children(self, cell, first, second, where, context):
        first_children = keyed(first)
        second_children = keyed(second)
        for key in list(first_children) + [key for key in second_children if key not in first_children]:
            place = f"{where} / {describe(key)}"
            if key in first_children and key in second_children:
                self.compare_group(cell, first_children[key], second_children[key], place, key, context)
                continue
            side = "platform" if key in first_children else "kit"
            group = first_children.get(key) or second_children[key]
            detail = f"{place} only in {side}"
            if key[0] in PIN_KINDS or key[0] == "pg_pin":
                self.mark("pin set", cell, key[0], detail)
            elif key[0] == "timing":
                self.mark("timing arcs", cell, "timing", detail)
            elif "values" in group.complex:
                tally = self.table_tally(self.table_label(group, context), self.table_unit(group))
                tally.only += 1
                self.details.append(f"tables: {cell}{detail}")
            elif key[0] in FUNCTION_GROUPS:
                self.mark("function", cell, key[0], detail)
            elif key[0] in ("internal_power", "leakage_power"):
                self.mark("power arcs", cell, key[0], detail)
            else:
                self.mark("other", cell, key[0], detail)

    def compare_group(self, cell, first, second, place, key, context):
        kind = first.kind
        if "values" in first.complex or "values" in second.complex:
            self.compare_table(cell, first, second, place, context)
            return
        inner = dict(context)
        if kind == "test_cell":
            inner["test_cell"] = True
        if kind in PIN_KINDS:
            inner["pin"] = key[1]
            inner["direction"] = first.value("direction") or context["direction"]
            inner["direction_kit"] = second.value("direction") or context["direction_kit"]
        elif kind in ("timing", "internal_power"):
            related = first.value("related_pin")
            when = first.value("when")
            inner["timing_type"] = key[2] if kind == "timing" else "internal_power"
            inner["arc"] = f"{context['pin']}<-{related} {inner['timing_type']}" + (f" when {when}" if when else "")
        is_input = inner.get("direction") in ("input", "inout") or inner.get("direction_kit") in ("input", "inout")
        if kind in PIN_KINDS and is_input and not inner.get("test_cell"):
            self.compare_capacitance(cell, inner["pin"], first, second, place)
        for name, before, after, detail in changed_attributes(first, second, place):
            if name in FUNCTION_ATTRIBUTES and (kind in PIN_KINDS or kind in FUNCTION_GROUPS):
                self.compare_function(cell, place, name, first, second)
            elif kind in PIN_KINDS and name == "direction":
                self.mark("direction", cell, name, detail)
            elif kind in PIN_KINDS and (name.startswith("max_") or name.startswith("min_") or name == "fanout_load"):
                self.mark("limits", cell, name, detail)
                change = f"{name} {before or '(none)'} -> {after or '(none)'}"
                self.limit_changes.setdefault(change, []).append(f"{kind} {key[1]}")
            elif kind in PIN_KINDS and name in CAPACITANCE_ATTRIBUTES and is_input and not inner.get("test_cell"):
                continue
            elif kind in PIN_KINDS:
                self.mark("other pin attributes", cell, name, detail)
            elif kind == "timing":
                self.mark("arc conditions", cell, name, detail)
            elif kind == "leakage_power":
                self.mark("leakage power", cell, name, detail)
            elif kind == "internal_power":
                self.mark("power arcs", cell, name, detail)
            elif kind in FUNCTION_GROUPS:
                self.mark("function", cell, f"{kind} {name}", detail)
            else:
                self.mark("other", cell, f"{kind} {name}", detail)
        for name in sorted(set(first.complex) | set(second.complex)):
            if kind in PIN_KINDS and name in CAPACITANCE_ATTRIBUTES and is_input and not inner.get("test_cell"):
                continue
            before = [normal_args(args) for args in first.complex.get(name, [])]
            after = [normal_args(args) for args in second.complex.get(name, [])]
            if before == after:
                continue
            detail = f"{place} {name} {show_list(before)} -> {show_list(after)}"
            if kind in PIN_KINDS:
                self.mark("other pin attributes", cell, name, detail)
            elif kind == "timing":
                self.mark("arc conditions", cell, name, detail)
            else:
                self.mark("other", cell, f"{kind} {name}", detail)
        self.compare_children(cell, first, second, place, inner)

    def compare_function(self, cell, place, name, first, second):
        before = first.attributes.get(name)
        after = second.attributes.get(name)
        if before is None or after is None:
            self.mark("function", cell, name, f"{place} {name} {before or '(none)'} -> {after or '(none)'}")
            return
        if name in LOGIC_ATTRIBUTES:
            try:
                equal = same_logic(unquote(before), unquote(after))
            except ValueError as error:
                raise LibertyError(f"{self.platform.path}:{self.platform.line(first.offset)} and "
                                   f"{self.kit.path}:{self.kit.line(second.offset)}: cell {cell}: cannot compare "
                                   f"{name} {before} with {after}: {error}")
            if equal:
                self.reworded.add(cell)
                self.details.append(f"function reworded, logically equal: {cell}{place} {name} {before} -> {after}")
                return
        self.mark("function", cell, name, f"{place} {name} {before} -> {after}")

    def compare_capacitance(self, cell, pin, first, second, place):
        self.input_pins += 1
        changed = False
        for name in CAPACITANCE_ATTRIBUTES:
            if name.endswith("_range"):
                before = [normal_args(args) for args in first.complex.get(name, [])]
                after = [normal_args(args) for args in second.complex.get(name, [])]
            else:
                before = normal(first.attributes.get(name, "none"))
                after = normal(second.attributes.get(name, "none"))
            if before != after:
                changed = True
        if not changed:
            return
        self.capacitance_changed += 1
        old = number(first.value("capacitance"))
        new = number(second.value("capacitance"))
        if old != new:
            self.capacitance_scalar_changed += 1
        if old is None or old <= 0:
            # A pin without a plain capacitance in the platform view gives no ratio, so it is counted apart
            self.no_ratio += 1
            self.details.append(f"input capacitance: {cell}{place} has no capacitance in the platform view, no ratio")
            return
        ends = []
        ranged = False
        for name in ("rise_capacitance_range", "fall_capacitance_range"):
            for args in second.complex.get(name, []):
                values = numbers_of(self.kit, second, args, name)
                if len(values) != 2:
                    self.kit.fail(second.offset, f"{name} of {pin} has {len(values)} values, not two")
                ends += values
                ranged = ranged or values[0] != values[1]
        old_ranged = any(len(set(numbers_of(self.platform, first, args, name))) > 1
                         for name in ("rise_capacitance_range", "fall_capacitance_range")
                         for args in first.complex.get(name, []))
        if ranged and not old_ranged:
            self.became_range += 1
        if not ends:
            if new is None:
                self.kit.fail(second.offset, f"pin {pin} of {cell} has no capacitance")
            ends = [new]
        low = min(ends) / old
        high = max(ends) / old
        if low < CAPACITANCE_BAND[0] or high > CAPACITANCE_BAND[1]:
            self.outside_band += 1
        if self.ratio_low is None or low < self.ratio_low[0]:
            self.ratio_low = (low, f"{cell}/{pin}")
        if self.ratio_high is None or high > self.ratio_high[0]:
            self.ratio_high = (high, f"{cell}/{pin}")
        self.details.append(f"input capacitance: {cell}{place} {old:g} -> {show_capacitance(second)} "
                            f"(ratio {low:.3f} to {high:.3f})")

    # Tables

    def table_label(self, group, context):
        timing_type = context.get("timing_type", "")
        if group.kind in CONSTRAINT_TABLES and timing_type:
            family = re.sub(r"_(rising|falling)$", "", timing_type)
            return f"{group.kind} ({family})"
        return group.kind

    def table_unit(self, group):
        if group.kind in TIMING_TABLES or group.kind in CONSTRAINT_TABLES:
            return self.platform.time_unit
        return self.platform.energy_unit

    def indexes(self, liberty, group):
        template = liberty.templates.get(group.args[0]) if group.args else None
        found = []
        for name in INDEX_NAMES:
            if name in group.complex:
                found.append(tuple(numbers_of(liberty, group, group.complex[name][0], name)))
            elif template is not None and name in template.complex:
                found.append(tuple(numbers_of(liberty, template, template.complex[name][0], name)))
        return found

    def compare_table(self, cell, first, second, place, context):
        tally = self.table_tally(self.table_label(first, context), self.table_unit(first))
        tally.compared += 1
        first_index = self.indexes(self.platform, first)
        second_index = self.indexes(self.kit, second)
        first_values = numbers_of(self.platform, first, sum(first.complex.get("values", []), []), "values")
        second_values = numbers_of(self.kit, second, sum(second.complex.get("values", []), []), "values")
        if first_index != second_index or len(first_values) != len(second_values):
            tally.index_differ += 1
            self.details.append(f"tables: {cell}{place} index vectors differ, "
                                f"{show(tuple(first_index))} -> {show(tuple(second_index))}")
            return
        largest = 0.0
        position = 0
        for index, (before, after) in enumerate(zip(first_values, second_values)):
            difference = abs(after - before)
            if difference > largest:
                largest = difference
                position = index
        if largest == 0.0:
            return
        tally.differ += 1
        at = self.point(first_index, position)
        self.details.append(f"tables: {cell}{place} largest difference {largest:.6g} {tally.unit}{at}")
        if largest > tally.largest:
            tally.largest = largest
            tally.where = f"{cell} {context.get('arc', context.get('pin', ''))}{at}"

    def point(self, index, position):
        if not index:
            return ""
        coordinates = []
        for vector in reversed(index):
            coordinates.append(vector[position % len(vector)])
            position //= len(vector)
        return " at index (" + ", ".join(f"{value:g}" for value in reversed(coordinates)) + ")"


def show_list(values):
    return "; ".join(show(value) for value in values) if values else "(none)"


def show_capacitance(group):
    ranges = []
    for name in ("rise_capacitance_range", "fall_capacitance_range"):
        for args in group.complex.get(name, []):
            ranges.append(f"{name.split('_')[0]} ({', '.join(args)})")
    return ", ".join(ranges) if ranges else group.value("capacitance")


def deep_difference(first, second, where):
    lines = []
    for name in sorted(set(first.attributes) | set(second.attributes)):
        before = first.attributes.get(name)
        after = second.attributes.get(name)
        if before is None or after is None or normal(before) != normal(after):
            lines.append(f"{where} {name}: {before or '(none)'} -> {after or '(none)'}")
    for name in sorted(set(first.complex) | set(second.complex)):
        before = [normal_args(args) for args in first.complex.get(name, [])]
        after = [normal_args(args) for args in second.complex.get(name, [])]
        if before != after:
            lines.append(f"{where} {name}: {show_list(before)} -> {show_list(after)}")
    first_children = keyed(first)
    second_children = keyed(second)
    for key in sorted(set(first_children) | set(second_children), key=str):
        label = f"{where} / {describe(key)}"
        if key not in second_children:
            lines.append(f"{label} only in platform")
        elif key not in first_children:
            lines.append(f"{label} only in kit")
        else:
            lines += deep_difference(first_children[key], second_children[key], label)
    return lines


# Report

CELL_CATEGORIES = ("area", "function", "pin set", "direction", "timing arcs", "limits", "cell attributes")
EXTRA_CATEGORIES = ("arc conditions", "other pin attributes", "power arcs", "leakage power", "other")
TABLE_ORDER = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def counted(counts, limit=4):
    items = sorted(counts.items(), key=lambda item: (-item[1], str(item[0])))
    text = ", ".join(f"{name} on {count}" for name, count in items[:limit])
    if len(items) > limit:
        text += f", {len(items) - limit} more"
    return text


def names(items, limit=6):
    if not items:
        return "none"
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def table_rows(pair):
    def order(label):
        base = label.split(" ")[0]
        if base in TABLE_ORDER:
            return (0, TABLE_ORDER.index(base), label)
        if base in CONSTRAINT_TABLES:
            return (1, 0, label)
        return (2, 0, label)
    rows = []
    for label in sorted(pair.tables, key=order):
        tally = pair.tables[label]
        largest = f"{tally.largest:.4f} {tally.unit}" if tally.differ else "-"
        rows.append((label, str(tally.compared), str(tally.differ), str(tally.index_differ), str(tally.only),
                     largest, tally.where if tally.differ else ""))
    return rows


def summary(pair):
    lines = [f"{pair.role} {pair.kind}"]
    for side, liberty in (("platform", pair.platform), ("kit", pair.kit)):
        library = liberty.library
        lines.append(f"  {side:9}revision {library.attributes.get('revision', '(none)')}, "
                     f"date {library.attributes.get('date', '(none)')}, {os.path.basename(liberty.path)}")
    parts = [f"{topic} {'equal' if not found else '; '.join(found)}" for topic, found in pair.library_summary.items()]
    lines.append("  library  " + ", ".join(parts))
    lines.append(f"  cells    {len(pair.both)} in both, only in platform: {names(pair.only_platform)}, "
                 f"only in kit: {names(pair.only_kit)}")
    differ = []
    for category in CELL_CATEGORIES:
        cells = pair.categories.get(category, set())
        text = f"{category} {len(cells)}"
        if category == "limits" and cells:
            changes = [f"{change} on {names(where, 2)}" for change, where in sorted(pair.limit_changes.items())]
            text += f" ({names(changes, 3)})"
        elif category in ("cell attributes", "pin set") and cells:
            text += f" ({counted(pair.breakdown[category])})"
        if category == "function" and pair.reworded:
            text += f" (reworded but logically equal in {len(pair.reworded)})"
        if category == "cell attributes" and "cell_footprint" in pair.breakdown.get(category, {}):
            new_groups = [group.split(": ")[1].replace(", ", "+") for group in pair.footprints_regrouped
                          if group.startswith("kit")]
            text += ", footprint groups " + (f"new in kit: {names(new_groups, 3)}" if pair.footprints_regrouped
                                             else "unchanged")
        differ.append(text)
    lines.append("  differ   cells that differ in " + ", ".join(differ))
    extra = [f"{category} {len(pair.categories[category])} ({counted(pair.breakdown[category])})"
             for category in EXTRA_CATEGORIES if pair.categories.get(category)]
    lines.append("  also     " + ("cells that differ in " + "; ".join(extra) if extra else "no other differences"))
    if pair.input_pins:
        text = f"  inputs   {pair.input_pins} input pin groups, capacitance changed on {pair.capacitance_changed} " \
               f"(the plain capacitance on {pair.capacitance_scalar_changed}), became a range on {pair.became_range}"
        if pair.ratio_low:
            text += f", new/old {pair.ratio_low[0]:.3f} ({pair.ratio_low[1]}) to " \
                    f"{pair.ratio_high[0]:.3f} ({pair.ratio_high[1]}), outside " \
                    f"{CAPACITANCE_BAND[0]:g} to {CAPACITANCE_BAND[1]:g} on {pair.outside_band}"
        if pair.no_ratio:
            text += f", no plain capacitance for a ratio on {pair.no_ratio}"
        lines.append(text)
    else:
        lines.append("  inputs   no input pins in both views")
    rows = table_rows(pair)
    changed = [row for row in rows if row[2:5] != ("0", "0", "0")]
    equal = [f"{row[0]} {row[1]}" for row in rows if row[2:5] == ("0", "0", "0")]
    if not rows:
        lines.append("  tables   none in both views")
    if changed:
        lines += table_lines(changed)
    if equal:
        lines.append("  tables equal: " + ", ".join(equal))
    return lines


def table_lines(rows):
    lines = []
    header = ("tables", "compared", "differ", "index", "one side", "largest", "at")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(6)]
    for row in [header] + rows:
        cells = [row[column].ljust(widths[column]) if column == 0 else row[column].rjust(widths[column])
                 for column in range(6)]
        lines.append(("  " + "  ".join(cells) + "  " + row[6]).rstrip())
    return lines


def detail(pair):
    lines = [f"Liberty differences, {pair.role} {pair.kind}, platform against kit",
             "Generated by scripts/liberty_views_diff.py",
             f"platform {pair.platform.path}", f"kit      {pair.kit.path}"]
    for side, liberty in (("platform", pair.platform), ("kit", pair.kit)):
        if liberty.unterminated:
            lines.append(f"{side} view: {liberty.unterminated} statements end at the line end without ';'")
    lines.append("")
    lines += summary(pair)
    lines += ["", "Tables"] + table_lines(table_rows(pair))
    lines += ["", "Library"]
    lines += [f"  {line}" for line in pair.library_lines] or ["  no differences"]
    lines += ["", "Cells"]
    lines += [f"  only in platform: {name}" for name in pair.only_platform]
    lines += [f"  only in kit: {name}" for name in pair.only_kit]
    lines += [f"  {line}" for line in pair.details] or ["  no differences"]
    return lines


# Netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                      r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand",
            "wor", "parameter", "localparam", "defparam", "specify", "function", "task", "always", "initial",
            "generate", "genvar", "integer", "endmodule"}


def netlist_pads(path, pad_cells):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s", text, re.M):
        raise LibertyError(f"{path}: no module in the netlist")
    counts = {}
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if master.startswith("sg13g2_IOPad") or master.startswith("sg13g2_io") or master in pad_cells:
            counts[master] = counts.get(master, 0) + 1
    return counts


def netlist_section(path, pairs):
    platform_cells = set()
    kit_cells = set()
    for pair in pairs:
        if pair.kind == "pads":
            platform_cells |= set(pair.platform.cells)
            kit_cells |= set(pair.kit.cells)
    if not platform_cells or not kit_cells:
        raise LibertyError("the netlist check needs the pad views, and none were read")
    kit_only = kit_cells - platform_cells
    log(f"netlist: reading {path}")
    counts = netlist_pads(path, platform_cells | kit_cells)
    lines = ["netlist", f"  {path}"]
    rows = [("pad master", "platform", "kit", "instances")]
    for master in sorted(counts):
        rows.append((master, "yes" if master in platform_cells else "no", "yes" if master in kit_cells else "no",
                     str(counts[master])))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    for row in rows:
        lines.append("  " + "  ".join(row[column].ljust(widths[column]) if column == 0 else
                                       row[column].rjust(widths[column]) for column in range(4)))
    used = sorted(master for master in counts if master in kit_only)
    if not counts:
        lines.append("  no pad instances found")
    lines.append(f"  pad cells only in the kit's pad view: {names(sorted(kit_only))}; instantiated: "
                 f"{names([f'{master} ({counts[master]})' for master in used])}")
    missing = sorted(master for master in counts if master not in platform_cells | kit_cells)
    if missing:
        lines.append(f"  pad masters in no pad view: {names(missing)}")
    return lines, used


# Main

def read(path):
    start = time.monotonic()
    liberty = Liberty(path)
    log(f"  read {path}: {len(liberty.cells)} cells, {len(liberty.tokens)} tokens, "
        f"{time.monotonic() - start:.1f} s")
    return liberty


def main():
    parser = argparse.ArgumentParser(description="Compare the platform's timing views with the kit's.")
    parser.add_argument("--out", required=True, help="folder for views_diff.txt and the detail files")
    parser.add_argument("--roles", nargs="+", choices=ROLES, default=list(ROLES))
    parser.add_argument("--netlist", help="netlist whose pad masters are listed")
    parser.add_argument("--views", default=views.TABLE, help="view table (default flow/views.txt)")
    args = parser.parse_args()

    start = time.monotonic()
    pairs = []
    try:
        for role in args.roles:
            platform_files = views.views(role, "platform", args.views)
            kit_files = views.views(role, "kit", args.views)
            for kind in KINDS:
                log(f"{role} {kind}")
                pair = Pair(role, kind, read(platform_files[kind]), read(kit_files[kind]))
                pair.compare_library()
                pair.compare_cells()
                pairs.append(pair)
                log(f"  compared {len(pair.both)} cells, {sum(len(cells) for cells in pair.categories.values())} "
                    f"cell differences, {sum(tally.differ for tally in pair.tables.values())} tables differ")
        netlist_lines = []
        used = []
        if args.netlist:
            netlist_lines, used = netlist_section(args.netlist, pairs)
    except (OSError, LibertyError, views.ViewError) as error:
        sys.exit(f"liberty_views_diff: error: {error}")

    # Write the reports
    os.makedirs(args.out, exist_ok=True)
    lines = ["Liberty views, platform against kit", "Generated by scripts/liberty_views_diff.py", ""]
    for pair in pairs:
        lines += summary(pair) + [""]
        path = os.path.join(args.out, f"{pair.role}_{pair.kind}.txt")
        with open(path, "w") as handle:
            handle.write("\n".join(detail(pair)) + "\n")
        log(f"wrote {path}")
    lines += netlist_lines
    path = os.path.join(args.out, "views_diff.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    log(f"wrote {path} in {time.monotonic() - start:.1f} s")
    if used:
        sys.exit(f"liberty_views_diff: error: the netlist instantiates pad cells that only the kit's pad view has: "
                 f"{', '.join(used)}")


if __name__ == "__main__":
    main()

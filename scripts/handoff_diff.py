#!/usr/bin/env python3
"""Compare two sets of hand-off views and say what chip integration must redo."""

import argparse
import collections
import csv
import difflib
import os
import re
import sys

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
PIN_COLUMNS = ("pin", "direction", "edge", "layer", "x", "y")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance")

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_delay", "set_max_dynamic_power", "set_max_fanout", "set_max_leakage_power",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_porosity", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance",
    "set_sense", "set_timing_derate", "set_units", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}


class ViewError(Exception):
    def __init__(self, path, line, message):
        super().__init__(f"{path}:{line}: {message}" if line else f"{path}: {message}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise ViewError(path, line, f"not a number: {text!r}") from None


# LEF abstract

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO_ATTRIBUTES = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
LEF_PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")
LEF_DEPTH = {"library": 0, "units": 1, "macro": 1, "pin": 2, "obs": 2, "port": 3}


def lef_statements(path):
    """Statements of a LEF file with the line each starts on, comments removed.

    Only a POLYGON may run over several lines. Any other statement without its ';' is an
    error, because joining it with the next line would hide a shape.
    """
    open_keywords = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}
    pending = []
    start = 0
    with open(path) as source:
        for count, line in enumerate(source, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending:
                start = count
                if words[0] in open_keywords:
                    if ";" in words:
                        raise ViewError(path, count, f"unexpected ';' after {words[0]}")
                    yield start, words
                    continue
            pending += words
            if pending[-1] != ";" and pending[0] != "POLYGON":
                raise ViewError(path, start, f"{pending[0]} statement without its ';'")
            if pending[-1] == ";":
                if pending.count(";") > 1:
                    raise ViewError(path, start, "two statements on one line")
                yield start, pending[:-1]
                pending = []
    if pending:
        raise ViewError(path, start, f"statement {pending[0]} not closed by ';' before the end of the file")


def lef_shape(words, layer, dbu, path, line):
    if layer is None:
        raise ViewError(path, line, f"{words[0]} before any LAYER")
    values = words[1:]
    if len(values) >= 2 and values[0] == "MASK":
        values = values[2:]
    points = [round(number(value, path, line) * dbu) for value in values]
    if words[0] == "RECT":
        if len(points) != 4:
            raise ViewError(path, line, f"RECT with {len(points)} coordinates")
        x1, y1, x2, y2 = points
        return (layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(points) < 6 or len(points) % 2:
        raise ViewError(path, line, f"POLYGON with {len(points)} coordinates")
    return (layer, "POLYGON", tuple(points))


def read_lef(path, top):
    macro = None
    pins = {}
    obstructions = collections.Counter()
    dbu = None
    block = "library"
    pin = None
    layer = None
    closed = False
    starts = {}
    for line, words in lef_statements(path):
        key = words[0]
        previous = block
        if closed:
            raise ViewError(path, line, f"{key} after END LIBRARY")
        if block == "library":
            if key in LEF_HEADER:
                continue
            if key == "UNITS" and len(words) == 1:
                block = "units"
            elif key == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise ViewError(path, line, f"second macro {words[1]}, the abstract should hold one")
                if words[1] != top:
                    raise ViewError(path, line, f"macro {words[1]}, expected {top}")
                macro = {"CLASS": None, "ORIGIN": None, "SIZE": None, "SYMMETRY": None, "FOREIGN": None,
                         "SITE": None, "line": line}
                block = "macro"
            elif words == ["END", "LIBRARY"]:
                closed = True
            else:
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} outside a macro")
        elif block == "units":
            if key == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                dbu = number(words[2], path, line)
            elif words == ["END", "UNITS"]:
                block = "library"
            else:
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} in UNITS")
        elif block == "macro":
            if key == "SIZE" and (len(words) != 4 or words[2] != "BY"):
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} as SIZE width BY height")
            for word in words[1:] if key in ("SIZE", "ORIGIN") else []:
                if word != "BY":
                    number(word, path, line)
            if key in LEF_MACRO_ATTRIBUTES and len(words) > 1:
                macro[key] = " ".join(words[1:])
            elif key == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise ViewError(path, line, f"pin {words[1]} given twice")
                pin = words[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "SHAPE": None, "shapes": collections.Counter()}
                block = "pin"
            elif key == "OBS" and len(words) == 1:
                block = "obs"
                layer = None
            elif words == ["END", top]:
                block = "library"
            else:
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} in macro {top}")
        elif block == "pin":
            if key in LEF_PIN_ATTRIBUTES and len(words) == 2:
                pins[pin][key] = words[1]
            elif key == "PORT" and len(words) == 1:
                block = "port"
                layer = None
            elif words == ["END", pin]:
                block = "macro"
            else:
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} in pin {pin}")
        elif block in ("port", "obs"):
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                if dbu is None:
                    raise ViewError(path, line, "shape before the UNITS section")
                shape = lef_shape(words, layer, dbu, path, line)
                if block == "port":
                    pins[pin]["shapes"][shape] += 1
                else:
                    obstructions[shape] += 1
            elif key == "CLASS" and block == "port" and len(words) == 2:
                continue
            elif words == ["END"]:
                block = "pin" if block == "port" else "macro"
            else:
                raise ViewError(path, line, f"cannot read {' '.join(words)!r} in {block.upper()}")
        if LEF_DEPTH[block] > LEF_DEPTH[previous]:
            starts[block] = line
    if block != "library":
        raise ViewError(path, starts[block], f"end of file inside the {block.upper()} section that starts here")
    if macro is None:
        raise ViewError(path, None, f"no macro {top}")
    if macro["SIZE"] is None:
        raise ViewError(path, macro["line"], f"macro {top} has no SIZE")
    return {"macro": macro, "pins": pins, "obstructions": obstructions, "dbu": dbu}


def in_nanometers(shapes, dbu):
    return collections.Counter({(layer, kind, tuple(round(value * 1000 / dbu) for value in points)): count
                                for (layer, kind, points), count in shapes.items()})


def shape_area(shape, dbu):
    layer, kind, points = shape
    if kind == "RECT":
        x1, y1, x2, y2 = points
        return (x2 - x1) * (y2 - y1) / dbu / dbu
    xs = points[0::2]
    ys = points[1::2]
    twice = sum(xs[i] * ys[i - 1] - xs[i - 1] * ys[i] for i in range(len(xs)))
    return abs(twice) / 2 / dbu / dbu


def shape_text(shape, dbu):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(f"{value / dbu:g}" for value in points)


def pin_position(shapes, dbu):
    """A pin's layer and center for one or two shapes, else a count of shapes by layer."""
    items = sorted(shapes.elements())
    if len(items) <= 2:
        texts = []
        for layer, kind, points in items:
            xs = points[0::2]
            ys = points[1::2]
            texts.append(f"{layer} ({(min(xs) + max(xs)) / 2 / dbu:.3f}, {(min(ys) + max(ys)) / 2 / dbu:.3f})")
        return " + ".join(texts) or "no shape"
    layers = collections.Counter(shape[0] for shape in items)
    return f"{len(items)} shapes on " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))


# Pin list

def read_pin_list(path):
    pins = {}
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header is None:
            raise ViewError(path, 1, "no header")
        missing = [column for column in PIN_COLUMNS if column not in header]
        if missing:
            raise ViewError(path, 1, f"no column {', '.join(missing)} in the header {','.join(header)}")
        place = {column: header.index(column) for column in PIN_COLUMNS}
        for row in reader:
            line = reader.line_num
            if not row or not "".join(row).strip():
                continue
            if len(row) != len(header):
                raise ViewError(path, line, f"{len(row)} fields, the header has {len(header)}")
            entry = {column: row[place[column]].strip() for column in PIN_COLUMNS}
            for column in ("x", "y"):
                entry[column] = round(number(entry[column], path, line) * 1000)
            entry["line"] = line
            if entry["pin"] in pins:
                raise ViewError(path, line, f"pin {entry['pin']} listed twice")
            pins[entry["pin"]] = entry
    return pins


def pin_row_text(entry):
    return f"{entry['edge']} {entry['layer']} ({entry['x'] / 1000:.3f}, {entry['y'] / 1000:.3f})"


# Liberty model

LIBERTY_TOKEN = re.compile(r'(?P<space>[ \t\r\n]+|\\\r?\n)|(?P<comment>/\*.*?\*/)|(?P<string>"(?:[^"\\\n]|\\.|\\\r?\n)*")'
                           r'|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    with open(path) as source:
        text = source.read()
    line = 1
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            if text.startswith("/*", position):
                raise ViewError(path, line, "comment not closed before the end of the file")
            if text.startswith('"', position):
                raise ViewError(path, line, "string not closed on its line")
            raise ViewError(path, line, f"cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("word", value[1:-1].replace("\\\n", ""), line))
        elif kind in ("punct", "word"):
            tokens.append((kind if kind == "word" else value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens, line


def parse_liberty(path):
    tokens, last_line = liberty_tokens(path)
    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def take(expected):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(path, last_line, f"end of file where {expected} was expected")
        token = tokens[index]
        index += 1
        return token

    while index < len(tokens):
        kind, value, line = take("a statement")
        if kind == "}":
            if len(stack) == 1:
                raise ViewError(path, line, "'}' without an open group")
            stack.pop()
            continue
        if kind != "word":
            raise ViewError(path, line, f"statement starts with {value!r}")
        name = value
        kind, value, _ = take(f"':' or '(' after {name}")
        if kind == ":":
            words = []
            while True:
                kind, value, _ = take(f"';' after attribute {name}")
                if kind == ";":
                    break
                if kind != "word":
                    raise ViewError(path, line, f"attribute {name} has {value!r} in its value")
                words.append(value)
            if not words:
                raise ViewError(path, line, f"attribute {name} has no value")
            stack[-1].attributes[name] = (" ".join(words), line)
        elif kind == "(":
            args = []
            while True:
                kind, value, _ = take(f"')' closing {name}")
                if kind == ")":
                    break
                if kind == "word":
                    args.append(value)
                elif kind != ",":
                    raise ViewError(path, line, f"{name} has {value!r} among its arguments")
            kind, value, _ = take(f"'{{' or ';' after {name}(...)")
            if kind == "{":
                group = Group(name, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif kind == ";":
                stack[-1].complex[name].append((args, line))
            else:
                raise ViewError(path, line, f"{value!r} after {name}(...)")
        else:
            raise ViewError(path, line, f"{value!r} after {name}")
    if len(stack) > 1:
        opened = stack[-1]
        raise ViewError(path, last_line, f"end of file inside {opened.kind}({','.join(opened.args)}) "
                                         f"opened at line {opened.line}")
    return root


def unit_scale(text, units, path, line):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if match is None or match.group(2).lower() not in units:
        raise ViewError(path, line, f"unit {text!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def numbers_of(args, path, line):
    values = []
    for arg in args:
        values += [number(word, path, line) for word in arg.replace(",", " ").split()]
    return values


def read_table(group, templates, scale, path):
    template = group.args[0] if group.args else "scalar"
    if template == "scalar":
        variables, indices = [], []
    elif template in templates:
        variables, indices = templates[template]
        indices = list(indices)
    else:
        raise ViewError(path, group.line, f"{group.kind} uses the unknown template {template}")
    for position in range(len(variables)):
        override = group.complex.get(f"index_{position + 1}")
        if override:
            args, line = override[-1]
            indices[position] = numbers_of(args, path, line)
    if "values" not in group.complex:
        raise ViewError(path, group.line, f"{group.kind} has no values")
    args, line = group.complex["values"][-1]
    rows = [numbers_of([arg], path, line) for arg in args]
    if not variables:
        if len(rows) != 1 or len(rows[0]) != 1:
            raise ViewError(path, line, f"scalar {group.kind} has more than one value")
        return {"variables": [], "indices": [], "values": [rows[0][0] * scale]}
    if len(variables) == 1:
        values = [value for row in rows for value in row]
        if len(values) != len(indices[0]):
            raise ViewError(path, line, f"{group.kind} has {len(values)} values for {len(indices[0])} points")
    elif len(variables) == 2:
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise ViewError(path, line, f"{group.kind} is not {len(indices[0])} by {len(indices[1])}")
        values = [value for row in rows for value in row]
    else:
        raise ViewError(path, group.line, f"{group.kind} has {len(variables)} variables, at most 2 are read")
    return {"variables": variables, "indices": indices, "values": [value * scale for value in values]}


def read_liberty(path, top):
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
        raise ViewError(path, None, "the file should hold exactly one library group")
    library = libraries[0]
    if "time_unit" not in library.attributes:
        raise ViewError(path, library.line, "no time_unit")
    text, line = library.attributes["time_unit"]
    time_scale = unit_scale(text, {"ps": 1.0, "ns": 1e3, "us": 1e6}, path, line)
    if "capacitive_load_unit" not in library.complex:
        raise ViewError(path, library.line, "no capacitive_load_unit")
    args, line = library.complex["capacitive_load_unit"][-1]
    cap_scale = unit_scale(" ".join(args), {"ff": 1.0, "pf": 1e3}, path, line)

    templates = {}
    for template in library.children("lu_table_template"):
        variables = []
        indices = []
        for position in (1, 2, 3):
            if f"variable_{position}" not in template.attributes:
                break
            variables.append(template.attributes[f"variable_{position}"][0])
            index = template.complex.get(f"index_{position}")
            if not index:
                raise ViewError(path, template.line, f"template {template.args} has no index_{position}")
            indices.append(numbers_of(index[-1][0], path, index[-1][1]))
        templates[template.args[0]] = (variables, indices)

    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ViewError(path, library.line, f"no single cell {top}")
    pin_groups = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind == "bus":
            pin_groups += group.children("pin")

    pins = {}
    arcs = {}
    for group in pin_groups:
        capacitances = {}
        for name in CAPACITANCES:
            if name in group.attributes:
                text, line = group.attributes[name]
                capacitances[name] = number(text, path, line) * cap_scale
        for pin in group.args:
            pins[pin] = capacitances
        for timing in group.children("timing"):
            attributes = {name: value for name, (value, _) in timing.attributes.items()}
            tables = {}
            for table in timing.groups:
                if table.kind in DELAY_TABLES + CONSTRAINT_TABLES:
                    tables[table.kind] = read_table(table, templates, time_scale, path)
            condition = attributes.get("sdf_cond") or attributes.get("when") or "-"
            for pin in group.args:
                key = (pin, attributes.get("related_pin", "-"), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", "-"), condition)
                # A second group with the same key is kept apart by its order in the pin.
                occurrence = 1
                while key + (occurrence,) in arcs:
                    occurrence += 1
                arcs[key + (occurrence,)] = {"tables": tables, "line": timing.line}
    return {"pins": pins, "arcs": arcs, "time_unit": library.attributes["time_unit"][0]}


def interpolate(table, point):
    """Value of a table at a point, linear between its indices and extrapolated beyond them."""
    indices = table["indices"]
    if not indices:
        return table["values"][0]
    corners = [(0, 1.0)]
    for dimension, (index, x) in enumerate(zip(indices, point)):
        stride = len(indices[1]) if dimension == 0 and len(indices) == 2 else 1
        if len(index) == 1:
            weights = [(0, 1.0)]
        else:
            lower = 0
            while lower < len(index) - 2 and x > index[lower + 1]:
                lower += 1
            span = index[lower + 1] - index[lower]
            fraction = (x - index[lower]) / span if span else 0.0
            weights = [(lower, 1.0 - fraction), (lower + 1, fraction)]
        corners = [(offset + position * stride, weight * share)
                   for offset, weight in corners for position, share in weights]
    return sum(table["values"][offset] * weight for offset, weight in corners)


def common_points(old, new):
    """Points of either table inside the index range that both cover."""
    axes = []
    for old_index, new_index in zip(old["indices"], new["indices"]):
        low = max(min(old_index), min(new_index))
        high = min(max(old_index), max(new_index))
        axis = sorted(x for x in set(old_index) | set(new_index) if low <= x <= high)
        if not axis:
            return None
        axes.append(axis)
    if not axes:
        return [()]
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def table_change(old, new):
    """Largest change of a table, at which point, and whether the indices differed.

    Tables on different indices are compared only where both were characterized. The model
    starts its load axis at the pin's own capacitance, so a new wire inside the block shifts
    the axis, and extrapolating beyond it gives changes of hundreds of ps that no chip net
    would see.
    """
    if old["variables"] != new["variables"]:
        return None
    if old["indices"] == new["indices"]:
        points = table_points(new)
        changes = [new_value - old_value for old_value, new_value in zip(old["values"], new["values"])]
    else:
        points = common_points(old, new)
        if points is None:
            return None
        changes = [interpolate(new, point) - interpolate(old, point) for point in points]
    position = max(range(len(changes)), key=lambda item: abs(changes[item]))
    return changes[position], points[position], old["indices"] != new["indices"]


def table_points(table):
    indices = table["indices"]
    if not indices:
        return [()]
    if len(indices) == 1:
        return [(x,) for x in indices[0]]
    return [(x, y) for x in indices[0] for y in indices[1]]


def compare_arcs(old, new):
    """Every table of every arc in both models: (change, arc, table, where)."""
    changes = []
    for key in sorted(set(old) & set(new)):
        for name in sorted(set(old[key]["tables"]) | set(new[key]["tables"])):
            if name not in old[key]["tables"] or name not in new[key]["tables"]:
                side = "new" if name in new[key]["tables"] else "old"
                changes.append((float("inf"), key, name, f"only in the {side} model"))
                continue
            change = table_change(old[key]["tables"][name], new[key]["tables"][name])
            if change is None:
                changes.append((float("inf"), key, name, "other variables or no common range"))
                continue
            value, point, interpolated = change
            where = "(" + ", ".join(f"{x:g}" for x in point) + ")" if point else "scalar"
            changes.append((value, key, name, where + (" interpolated" if interpolated else "")))
    return changes


# Constraints

def read_sdc(path):
    """Lines that carry constraints, with continuations joined; comments and blanks dropped."""
    lines = []
    pending = ""
    start = 0
    with open(path) as source:
        for count, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not pending:
                start = count
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            statement = " ".join((pending + text).split())
            pending = ""
            command = statement.split()[0]
            if command not in SDC_COMMANDS:
                raise ViewError(path, start, f"{command} is not an SDC command")
            depth = {"[": 0, "{": 0}
            for character in statement:
                if character in "[{":
                    depth[character] += 1
                elif character == "]":
                    depth["["] -= 1
                elif character == "}":
                    depth["{"] -= 1
                if min(depth.values()) < 0:
                    break
            if any(depth.values()) or statement.count('"') % 2:
                raise ViewError(path, start, "brackets, braces or quotes do not pair up")
            lines.append((start, statement))
    if pending:
        raise ViewError(path, start, "continued line runs into the end of the file")
    return lines


# Report

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def section(title):
    print()
    print(title)
    print("-" * len(title))


def compare_pins(old_lef, new_lef, old_list, new_list):
    names = {"added": set(), "removed": set(), "moved": set()}
    dbu_old = old_lef["dbu"]
    dbu_new = new_lef["dbu"]

    print("From the LEF pins (layer and center in um):")
    count = 0
    for pin in sorted(set(old_lef["pins"]) | set(new_lef["pins"]), key=natural):
        old = old_lef["pins"].get(pin)
        new = new_lef["pins"].get(pin)
        if old is None:
            print(f"  added   {pin}  {pin_position(new['shapes'], dbu_new)}  {new['DIRECTION']}")
            names["added"].add(pin)
        elif new is None:
            print(f"  removed {pin}  {pin_position(old['shapes'], dbu_old)}  {old['DIRECTION']}")
            names["removed"].add(pin)
        else:
            old_shapes = in_nanometers(old["shapes"], dbu_old)
            new_shapes = in_nanometers(new["shapes"], dbu_new)
            changed = [f"{name.lower()} {old[name]} -> {new[name]}" for name in LEF_PIN_ATTRIBUTES
                       if old[name] != new[name]]
            if old_shapes == new_shapes and not changed:
                continue
            print(f"  moved   {pin}  {pin_position(old_shapes, 1000)} -> {pin_position(new_shapes, 1000)}"
                  + "".join(f"  {text}" for text in changed))
            if sum(old_shapes.values()) > 2 or sum(new_shapes.values()) > 2:
                for shape in sorted((old_shapes - new_shapes).elements()):
                    print(f"            - {shape_text(shape, 1000)}")
                for shape in sorted((new_shapes - old_shapes).elements()):
                    print(f"            + {shape_text(shape, 1000)}")
            names["moved"].add(pin)
        count += 1
    if count == 0:
        print("  no change")

    print(f"From the pin list ({', '.join(PIN_COLUMNS)}):")
    count = 0
    for pin in sorted(set(old_list) | set(new_list), key=natural):
        old = old_list.get(pin)
        new = new_list.get(pin)
        if old is None:
            print(f"  added   {pin}  {pin_row_text(new)}  {new['direction']}")
            names["added"].add(pin)
        elif new is None:
            print(f"  removed {pin}  {pin_row_text(old)}  {old['direction']}")
            names["removed"].add(pin)
        elif any(old[column] != new[column] for column in PIN_COLUMNS):
            note = f"  direction {old['direction']} -> {new['direction']}" if old["direction"] != new["direction"] else ""
            print(f"  moved   {pin}  {pin_row_text(old)} -> {pin_row_text(new)}{note}")
            names["moved"].add(pin)
        else:
            continue
        count += 1
    if count == 0:
        print("  no change")
    return names


def compare_outline(old_lef, new_lef):
    changes = 0
    for name in ("SIZE", "ORIGIN", "CLASS", "SYMMETRY"):
        old = old_lef["macro"][name] or "none"
        new = new_lef["macro"][name] or "none"
        if old == new:
            print(f"  {name.lower():9s} {new}")
        else:
            print(f"  {name.lower():9s} {old} -> {new}  CHANGED")
            changes += 1
    return changes


def compare_obstructions(old_lef, new_lef):
    old = in_nanometers(old_lef["obstructions"], old_lef["dbu"])
    new = in_nanometers(new_lef["obstructions"], new_lef["dbu"])
    changes = 0
    for layer in sorted({shape[0] for shape in old} | {shape[0] for shape in new}):
        removed = collections.Counter({shape: count for shape, count in (old - new).items() if shape[0] == layer})
        added = collections.Counter({shape: count for shape, count in (new - old).items() if shape[0] == layer})
        total = sum(shape_area(shape, 1000) * count for shape, count in new.items() if shape[0] == layer)
        if not removed and not added:
            shapes = sum(count for shape, count in new.items() if shape[0] == layer)
            print(f"  {layer}: unchanged, {shapes} shape{'s' if shapes != 1 else ''}, {total:.3f} um2")
            continue
        added_area = sum(shape_area(shape, 1000) for shape in added.elements())
        removed_area = sum(shape_area(shape, 1000) for shape in removed.elements())
        print(f"  {layer}: {sum(added.values())} added ({added_area:.3f} um2), "
              f"{sum(removed.values())} removed ({removed_area:.3f} um2)  CHANGED")
        for shape in sorted(removed.elements()):
            print(f"    - {shape_text(shape, 1000)}")
        for shape in sorted(added.elements()):
            print(f"    + {shape_text(shape, 1000)}")
        changes += sum(added.values()) + sum(removed.values())
    if not old and not new:
        print("  no obstructions in either abstract")
    return changes


def arc_text(key):
    pin, related, timing_type, sense, condition, occurrence = key
    text = f"{pin:20s} {related:6s} {timing_type:20s} {sense:15s} {condition:8s}"
    return text + (f" #{occurrence}" if occurrence > 1 else "")


def compare_liberty(corner, old, new, time_tolerance, cap_tolerance):
    print(f"{corner}: time unit {old['time_unit']} (old), {new['time_unit']} (new); figures in ps and fF")
    changes = compare_arcs(old["arcs"], new["arcs"])
    worst = {}
    for change in changes:
        if change[1] not in worst or abs(change[0]) > abs(worst[change[1]][0]):
            worst[change[1]] = change
    moved = sorted((change for change in worst.values() if abs(change[0]) > time_tolerance),
                   key=lambda change: (-abs(change[0]), change[1]))
    print(f"  {len(moved)} of {len(worst)} arcs moved by more than {time_tolerance:g} ps "
          f"(largest change over the tables, new minus old)")
    if moved:
        print(f"    {'pin':20s} {'related':6s} {'timing_type':20s} {'timing_sense':15s} {'cond':8s} "
              f"{'change':>9s}  table at (index_1, index_2)")
    for value, key, table, where in moved:
        figure = "        -" if value == float("inf") else f"{value:+9.2f}"
        print(f"    {arc_text(key)} {figure}  {table} {where}")

    largest = {}
    for change in changes:
        group = (change[1][2], change[2])
        if abs(change[0]) > time_tolerance and (group not in largest or abs(change[0]) > abs(largest[group][0])):
            largest[group] = change
    for (timing_type, table), (value, key, _, where) in sorted(largest.items()):
        figure = where if value == float("inf") else f"{value:+.2f} ps at {where}"
        print(f"  largest {timing_type} {table}: {figure} on {key[0]}")

    added = sorted(set(new["arcs"]) - set(old["arcs"]))
    removed = sorted(set(old["arcs"]) - set(new["arcs"]))
    print(f"  {len(added)} arcs added, {len(removed)} removed")
    for key in added:
        print(f"    added   {arc_text(key)}")
    for key in removed:
        print(f"    removed {arc_text(key)}")

    capacitance = []
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        changes = [(new["pins"][pin][name] - old["pins"][pin][name], name) for name in CAPACITANCES
                   if name in old["pins"][pin] and name in new["pins"][pin]]
        if changes:
            value, name = max(changes, key=lambda item: abs(item[0]))
            if abs(value) > cap_tolerance:
                capacitance.append((value, pin, name, old["pins"][pin].get(name), new["pins"][pin].get(name)))
    capacitance.sort(key=lambda item: (-abs(item[0]), item[1]))
    print(f"  {len(capacitance)} pins changed capacitance by more than {cap_tolerance:g} fF")
    for value, pin, name, old_value, new_value in capacitance:
        print(f"    {pin:20s} {name:17s} {old_value:9.4f} -> {new_value:9.4f}  {value:+.4f}")
    return {"moved": len(moved), "added": len(added), "removed": len(removed), "capacitance": len(capacitance),
            "worst": moved[0] if moved else None}


def compare_sdc(mode, old_path, new_path):
    old = read_sdc(old_path)
    new = read_sdc(new_path)
    matcher = difflib.SequenceMatcher(None, [text for _, text in old], [text for _, text in new], autojunk=False)
    removed = added = 0
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for line, text in old[old_start:old_end]:
            print(f"  {mode} - {line}: {text}")
        for line, text in new[new_start:new_end]:
            print(f"  {mode} + {line}: {text}")
        removed += old_end - old_start
        added += new_end - new_start
    print(f"  {mode}: {removed} lines only in the old constraints, {added} only in the new "
          f"({len(old)} and {len(new)} constraint lines)")
    return removed, added


def view_paths(folder, top):
    names = {"lef": f"{top}.lef", "pins": f"{top}_pins.csv", "gds": f"{top}.gds", "netlist": f"{top}.v",
             "budgets": f"{top}_budgets.csv"}
    names.update({f"lib_{corner}": f"{top}_{corner}.lib" for corner in CORNERS})
    names.update({f"spef_{corner}": f"{top}_{corner}.spef" for corner in CORNERS})
    names.update({f"sdc_{mode}": f"{top}_{mode}.sdc" for mode in MODES})
    return {view: os.path.join(folder, name) for view, name in names.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="folder of the views handed off before")
    parser.add_argument("--new", required=True, help="folder of the views to hand off now")
    parser.add_argument("--top", default="calypso")
    parser.add_argument("--time-tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--cap-tolerance", type=float, default=0.3, help="fF")
    args = parser.parse_args()

    old_paths = view_paths(args.old, args.top)
    new_paths = view_paths(args.new, args.top)
    try:
        missing = [path for path in list(old_paths.values()) + list(new_paths.values())
                   if not os.path.isfile(path) or os.path.getsize(path) == 0]
        if missing:
            raise ViewError(", ".join(missing), None, "missing or empty")
        print(f"old views: {os.path.abspath(args.old)}")
        print(f"new views: {os.path.abspath(args.new)}")

        old_lef = read_lef(old_paths["lef"], args.top)
        new_lef = read_lef(new_paths["lef"], args.top)
        old_list = read_pin_list(old_paths["pins"])
        new_list = read_pin_list(new_paths["pins"])
        section("Pins")
        pins = compare_pins(old_lef, new_lef, old_list, new_list)
        section("Outline")
        outline = compare_outline(old_lef, new_lef)
        section("Obstructions")
        obstructions = compare_obstructions(old_lef, new_lef)

        section("Timing models")
        timing = {}
        for corner in CORNERS:
            old = read_liberty(old_paths[f"lib_{corner}"], args.top)
            new = read_liberty(new_paths[f"lib_{corner}"], args.top)
            timing[corner] = compare_liberty(corner, old, new, args.time_tolerance, args.cap_tolerance)

        section("Constraints")
        constraints = {mode: compare_sdc(mode, old_paths[f"sdc_{mode}"], new_paths[f"sdc_{mode}"])
                       for mode in MODES}
    except (ViewError, OSError, UnicodeDecodeError) as error:
        sys.stdout.flush()
        print(f"handoff-diff: cannot read the views: {error}", file=sys.stderr)
        sys.exit(2)

    floorplan = bool(pins["added"] or pins["removed"] or pins["moved"] or outline or obstructions)
    section("Summary")
    print(f"handoff-diff: pins {len(pins['added'])} added, {len(pins['removed'])} removed, "
          f"{len(pins['moved'])} moved; outline {outline} changed; obstructions {obstructions} shapes changed; "
          + "arcs moved " + ", ".join(f"{corner} {timing[corner]['moved']}" for corner in CORNERS)
          + "; arcs added/removed " + ", ".join(f"{corner} {timing[corner]['added']}/{timing[corner]['removed']}"
                                                for corner in CORNERS)
          + "; capacitance " + ", ".join(f"{corner} {timing[corner]['capacitance']}" for corner in CORNERS)
          + "; sdc lines " + ", ".join(f"{mode} -{constraints[mode][0]} +{constraints[mode][1]}" for mode in MODES))
    if floorplan:
        print("handoff-diff: FLOORPLAN CHANGED, the chip's floorplan or routing must be redone")
        sys.exit(1)
    retime = any(timing[corner][name] for corner in CORNERS for name in ("moved", "added", "removed", "capacitance"))
    retime = retime or any(sum(constraints[mode]) for mode in MODES)
    print("handoff-diff: floorplan unchanged" + (", timing changed, re-time the chip" if retime else ", no change"))


if __name__ == "__main__":
    main()

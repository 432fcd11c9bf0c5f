#!/usr/bin/env python3
# Kit update generator

import argparse
import collections
import gzip
import itertools
import multiprocessing
import os
import re
import sys
import time

CAPACITANCE_FACTORS = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.06, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# The platform's set_wire_rc figures mix every layer, so they take the larger factor, which bounds every layer
MIXED_WIRE_FACTOR = max(CAPACITANCE_FACTORS.values())

BANNED_FAMILIES = re.compile(r"^(AOI|OAI|MAJ)")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
CELL_NAME = re.compile(r"^(?P<family>[A-Z][A-Za-z0-9]*?)(?P<drive>xp\d+|x\d+(?:p\d+)?)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>[A-Z]+)$")
LIBERTY_NAME = re.compile(r"^asap7sc7p5t_(?P<family>[A-Z0-9]+)_(?P<vt>[A-Z]+)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")

# Two drive resistances closer than this are a tie, which the Liberty then cannot settle
TIE_MARGIN = 0.02


class KitError(Exception):
    pass


def report(message):
    print(f"kit_update: {message}", flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise KitError(f"{where}: '{text}' is not a number") from None


def scaled(value, factor):
    return f"{value * factor:.6g}"


# Routing layers of the technology LEF, bottom up
def routing_layers(tech_lef):
    layers = []
    name = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name and name not in layers:
                # M7 states its type twice
                layers.append(name)
            elif words[:1] == ["END"]:
                name = None
    if not layers:
        raise KitError(f"{tech_lef}: no routing layer found")
    return layers


# Extraction rules
RULES_FIXED = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^DensityModel \d+$"),
    re.compile(r"^END DensityModel \d+$"),
]
RULES_LAYER_COUNT = re.compile(r"^LayerCount (\d+)$")
RULES_DENSITY_RATE = re.compile(r"^DensityRate (\d+)((?:\s+[-+0-9.eE]+)+)$")
RULES_GROUP = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULES_WIDTHS = re.compile(r"^WIDTH Table (\d+) entries:((?:\s+[-+0-9.eE]+)*)$")
RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$|^Metal (\d+) OVER (\d+) UNDER (\d+)$")
RULES_DIST = re.compile(r"^DIST count (\d+) width ([-+0-9.eE]+)(?: diag_width [-+0-9.eE]+ diag_dist [-+0-9.eE]+)?$")


def scale_rules(source, target, layers):
    """Scale the coupling and fringe columns of every capacitance table by its own layer's factor."""
    with open(source) as file:
        lines = file.read().split("\n")
    output = []
    widths = None
    table = None
    tables_left = 0
    rows_left = 0
    inside = False
    factor = 1.0
    layer_name = None
    counts = collections.Counter()
    for number_of_line, line in enumerate(lines, 1):
        where = f"{source}:{number_of_line}"
        text = line.strip()

        # Read a table row: spacing, coupling, fringe, resistance
        if rows_left:
            columns = text.split()
            if len(columns) != 4:
                raise KitError(f"{where}: a table row needs 4 numbers, found '{text}'")
            values = [number(column, where) for column in columns]
            rows_left -= 1
            if table != "RESOVER":
                counts[layer_name] += 1
            if table == "RESOVER" or factor == 1.0:
                # Resistance tables keep two spacings in the first columns and no capacitance
                output.append(line)
            else:
                output.append(" ".join([columns[0], scaled(values[1], factor), scaled(values[2], factor), columns[3]]))
            continue

        # Close a table, one for each width
        if text == "END DIST":
            if not inside:
                raise KitError(f"{where}: END DIST outside a table")
            inside = False
            tables_left -= 1
            output.append(line)
            continue
        if inside:
            raise KitError(f"{where}: expected END DIST, found '{text}'")
        match = RULES_DIST.match(text)
        if match:
            if not tables_left:
                raise KitError(f"{where}: a table beyond its group's {widths} widths")
            rows_left = int(match[1])
            inside = True
            output.append(line)
            continue
        if tables_left and text:
            raise KitError(f"{where}: expected {tables_left} more DIST tables, found '{text}'")

        # Pass header lines through
        if text == "" or any(pattern.match(text) for pattern in RULES_FIXED) or RULES_DENSITY_RATE.match(text):
            output.append(line)
            continue
        match = RULES_LAYER_COUNT.match(text)
        if match:
            if int(match[1]) != len(layers):
                raise KitError(f"{where}: {match[1]} layers, but the technology LEF has {len(layers)} routing layers")
            output.append(line)
            continue
        if RULES_GROUP.match(text):
            widths = None
            output.append(line)
            continue
        match = RULES_WIDTHS.match(text)
        if match:
            widths = int(match[1])
            if len(match[2].split()) != widths:
                raise KitError(f"{where}: {widths} widths stated, {len(match[2].split())} given")
            output.append(line)
            continue

        # Open a group of tables and take the factor of the layer that it describes
        match = RULES_TABLE.match(text)
        if match:
            if widths is None:
                raise KitError(f"{where}: a table before its group's width line")
            metal = int(match[1] or match[4])
            table = match[2] or "OVERUNDER"
            if not 1 <= metal <= len(layers):
                raise KitError(f"{where}: metal {metal} is outside the {len(layers)} routing layers")
            layer_name = layers[metal - 1]
            factor = CAPACITANCE_FACTORS.get(layer_name, 1.0)
            tables_left = widths
            output.append(line)
            continue
        raise KitError(f"{where}: cannot parse '{text}'")
    if rows_left or inside or tables_left:
        raise KitError(f"{source}: ends inside a table")
    with open(target, "w") as file:
        file.write("\n".join(output))
    return counts


# Layer RC estimates
SET_LAYER_RC = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$")
SET_VIA_RC = re.compile(r"^set_layer_rc -via (\S+) -resistance (\S+)$")
SET_WIRE_RC = re.compile(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$")


def scale_layer_rc(source, target):
    output = [f"# Layer RC of {source}, capacitance raised by the kit update"]
    changed = []
    with open(source) as file:
        lines = file.read().split("\n")
    for number_of_line, line in enumerate(lines, 1):
        where = f"{source}:{number_of_line}"
        text = line.strip()
        if text == "" or text.startswith("#") or SET_VIA_RC.match(text):
            output.append(line)
            continue
        match = SET_LAYER_RC.match(text)
        if match:
            layer, resistance, capacitance = match.groups()
            factor = CAPACITANCE_FACTORS.get(layer, 1.0)
            new = scaled(number(capacitance, where), factor)
            output.append(f"set_layer_rc -layer {layer} -resistance {resistance} -capacitance {new}")
            changed.append((layer, capacitance, new, factor))
            continue
        match = SET_WIRE_RC.match(text)
        if match:
            kind, resistance, capacitance = match.groups()
            new = scaled(number(capacitance, where), MIXED_WIRE_FACTOR)
            output.append(f"set_wire_rc -{kind} -resistance {resistance} -capacitance {new}")
            changed.append((f"{kind} wires", capacitance, new, MIXED_WIRE_FACTOR))
            continue
        raise KitError(f"{where}: cannot parse '{text}'")
    missing = sorted(set(CAPACITANCE_FACTORS) - {layer for layer, *_ in changed})
    if missing:
        raise KitError(f"{source}: no set_layer_rc for {', '.join(missing)}")
    with open(target, "w") as file:
        file.write("\n".join(output))
    return changed


# Liberty reading
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


class LibertyReader:
    """Reads one Liberty file as groups and attributes; anything that fits neither stops the read."""

    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            self.text = file.read()
        self.tokens = LIBERTY_TOKEN.finditer(self.text)
        self.ahead = None
        self.ahead_end = 0
        self.unterminated = 0
        self.advance()

    def advance(self):
        for match in self.tokens:
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character '{match[0]}'")
            value = match[0]
            if kind == "string":
                value = value[1:-1].replace("\\\n", "").replace("\\\r\n", "")
            self.ahead = (kind, value, match.start())
            self.ahead_end = match.end()
            return
        self.ahead = ("end", "", len(self.text))

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise KitError(f"{self.path}:{line}: {message}")

    def take(self, *expected):
        kind, value, position = self.ahead
        if expected and value not in expected and kind not in expected:
            self.fail(position, f"expected {' or '.join(expected)}, found '{value or kind}'")
        self.advance()
        return value

    def end_attribute(self, value_end):
        """Take an attribute's semicolon, which the kit leaves out at the end of some lines."""
        if self.ahead[1] == ";":
            self.advance()
        elif "\n" in self.text[value_end:self.ahead[2]] or self.ahead[1] == "}":
            self.unterminated += 1
        else:
            self.fail(self.ahead[2], f"expected ;, found '{self.ahead[1] or self.ahead[0]}'")

    def statement(self):
        """One statement: (name, args, children) for a group, (name, args, None) for a complex attribute, (name, value) for a simple one."""
        kind, name, position = self.ahead
        if kind != "word":
            self.fail(position, f"expected a name, found '{name or kind}'")
        self.advance()
        if self.ahead[1] == ":":
            self.advance()
            kind, value, position = self.ahead
            if kind not in ("word", "string"):
                self.fail(position, f"expected the value of {name}, found '{value or kind}'")
            value_end = self.ahead_end
            self.advance()
            self.end_attribute(value_end)
            return (name, value)
        self.take("(")
        arguments = []
        while self.ahead[1] != ")":
            kind, value, position = self.ahead
            if kind not in ("word", "string"):
                self.fail(position, f"expected an argument of {name}, found '{value or kind}'")
            arguments.append(value)
            self.advance()
            if self.ahead[1] == ",":
                self.advance()
        value_end = self.ahead_end
        self.take(")")
        if self.ahead[1] == "{":
            self.advance()
            children = []
            while self.ahead[1] != "}":
                if self.ahead[0] == "end":
                    self.fail(self.ahead[2], f"file ends inside {name}")
                children.append(self.statement())
            self.advance()
            return (name, arguments, children)
        self.end_attribute(value_end)
        return (name, arguments, None)


def attribute(children, name, default=None):
    for child in children:
        if len(child) == 2 and child[0] == name:
            return child[1]
    return default


def groups(children, name):
    return [child for child in children if len(child) == 3 and child[0] == name and child[2] is not None]


def complex_values(children, name):
    for child in children:
        if len(child) == 3 and child[0] == name and child[2] is None:
            return child[1]
    return None


def number_list(arguments, where):
    values = []
    for argument in arguments:
        values.extend(number(item, where) for item in argument.replace(",", " ").split())
    return values


UNIT = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_scale(text, what, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([fpnum]?)(s|f|ff|pf|F)?\s*", text.lower().replace("ff", "f"))
    if not match:
        raise KitError(f"{path}: cannot read the {what} unit '{text}'")
    return float(match[1]) * UNIT[match[2]]


def drive_resistance(table, templates, load_scale, where):
    """Ohms from the table's last two loads at its smallest input transition."""
    name, arguments, children = table
    template = templates.get(arguments[0] if arguments else "", {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    indices = [complex_values(children, "index_1"), complex_values(children, "index_2")]
    indices = [number_list(index, where) if index is not None else template.get(f"index_{n + 1}") for n, index in enumerate(indices)]
    rows = [number_list([row], where) for row in complex_values(children, "values") or []]
    if "total_output_net_capacitance" not in variables:
        raise KitError(f"{where}: {name} has no load axis")
    axis = variables.index("total_output_net_capacitance")
    loads = indices[axis]
    if not loads or len(loads) < 2 or not rows:
        raise KitError(f"{where}: {name} has fewer than two loads")
    delays = rows[0] if axis == 1 else [row[0] for row in rows]
    if len(delays) != len(loads):
        raise KitError(f"{where}: {name} has {len(delays)} values for {len(loads)} loads")
    return (delays[-1] - delays[-2]) / ((loads[-1] - loads[-2]) * load_scale)


def summarize_cell(cell, templates, time_scale, load_scale, path):
    """Name, area, pins and worst rise and fall drive resistance of one cell."""
    _, arguments, children = cell
    name = arguments[0]
    where = f"{path}: cell {name}"
    pins = {}
    resistance = {"cell_rise": 0.0, "cell_fall": 0.0}
    for pin in groups(children, "pin"):
        pin_children = pin[2]
        for pin_name in pin[1]:
            pins[pin_name] = (attribute(pin_children, "direction"), attribute(pin_children, "function"))
        if attribute(pin_children, "direction") != "output":
            continue
        for timing in groups(pin_children, "timing"):
            for edge in resistance:
                for table in groups(timing[2], edge):
                    ohms = drive_resistance(table, templates, load_scale, where) * time_scale
                    resistance[edge] = max(resistance[edge], ohms)
    sequential = any(groups(children, kind) for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"))
    area = number(attribute(children, "area", "0"), where)
    return {"name": name, "area": area, "pins": pins, "sequential": sequential,
            "rise_ohms": resistance["cell_rise"], "fall_ohms": resistance["cell_fall"]}


def read_liberty(path):
    started = time.time()
    reader = LibertyReader(path)
    reader.take("library")
    reader.take("(")
    library = reader.take("word", "string")
    reader.take(")")
    reader.take("{")
    templates = {}
    units = {}
    cells = []
    while reader.ahead[1] != "}":
        if reader.ahead[0] == "end":
            reader.fail(reader.ahead[2], f"file ends inside library {library}")
        statement = reader.statement()
        if len(statement) == 2:
            units[statement[0]] = statement[1]
        elif statement[0] == "capacitive_load_unit" and statement[2] is None:
            units["capacitive_load_unit"] = "".join(statement[1])
        elif statement[0] == "lu_table_template" and statement[2] is not None:
            children = statement[2]
            template = {key: attribute(children, key) for key in ("variable_1", "variable_2")}
            for key in ("index_1", "index_2"):
                values = complex_values(children, key)
                template[key] = number_list(values, path) if values is not None else None
            templates[statement[1][0]] = template
        elif statement[0] == "cell" and statement[2] is not None:
            if not templates:
                raise KitError(f"{path}: cells come before any table template")
            time_scale = unit_scale(units.get("time_unit", ""), "time", path)
            load_scale = unit_scale(units.get("capacitive_load_unit", ""), "capacitance", path)
            cells.append(summarize_cell(statement, templates, time_scale, load_scale, path))
    reader.advance()
    if reader.ahead[0] != "end":
        reader.fail(reader.ahead[2], "text after the library group")
    return path, cells, reader.unterminated, time.time() - started


# Liberty functions
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<operator>[!'*&+|^()]))")


def truth_table(expression, inputs, where):
    """Bit i of the result is the output for input pattern i (input k is bit k of i)."""
    size = 1 << len(inputs)
    full = (1 << size) - 1
    masks = {}
    for k, name in enumerate(inputs):
        masks[name] = sum(1 << i for i in range(size) if i >> k & 1)
    tokens = []
    position = 0
    while position < len(expression):
        if expression[position:].strip() == "":
            break
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            raise KitError(f"{where}: cannot parse function '{expression}'")
        tokens.append(match[match.lastgroup])
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise KitError(f"{where}: unbalanced function '{expression}'")
        elif token == "!":
            value = full ^ primary()
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        elif token is not None and token in masks:
            value = masks[token]
        elif token is not None and re.match(r"[A-Za-z_]", token):
            raise KitError(f"{where}: function '{expression}' reads {token}, which is no input")
        else:
            raise KitError(f"{where}: cannot parse function '{expression}'")
        while peek() == "'":
            take()
            value ^= full
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "'", "^")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    result = either()
    if peek() is not None:
        raise KitError(f"{where}: cannot parse function '{expression}'")
    return result


def function_key(cell, where):
    """Inputs and output truth tables of a combinational cell, or None for a stateful one."""
    if cell["sequential"]:
        return None
    inputs = sorted(name for name, (direction, _) in cell["pins"].items() if direction == "input")
    outputs = sorted((name, function) for name, (direction, function) in cell["pins"].items() if direction == "output")
    if not outputs or any(function is None for _, function in outputs):
        return None
    tables = tuple((name, truth_table(function, inputs, f"{where}: pin {name}")) for name, function in outputs)
    return (tuple(inputs), tables)


# Read a drive suffix: xp33 is 0.33, x1p5 is 1.5
def drive_value(drive):
    if drive.startswith("xp"):
        return float("0." + drive[2:])
    return float(drive[1:].replace("p", "."))


# Cells of every Liberty file, by name and corner
def read_cells(liberty_files, threads):
    report(f"reading {len(liberty_files)} Liberty files on {threads} processes")
    cells = {}
    with multiprocessing.Pool(threads) as pool:
        for path, summaries, unterminated, seconds in pool.imap_unordered(read_liberty, liberty_files):
            match = LIBERTY_NAME.match(os.path.basename(path))
            vt, corner = VTS[match["vt"]], match["corner"]
            for cell in summaries:
                name = CELL_NAME.match(cell["name"])
                if name and name["vt"] != vt:
                    raise KitError(f"{path}: cell {cell['name']} is not of Vt {vt}")
                key = (cell["name"], corner)
                if key in cells:
                    raise KitError(f"{path}: cell {cell['name']} is also in {cells[key]['path']}")
                cell["path"], cell["vt"], cell["corner"] = path, vt, corner
                cells[key] = cell
            lacking = f", {unterminated} attributes without a semicolon" if unterminated else ""
            report(f"read {len(summaries)} cells in {seconds:.1f} s from {os.path.basename(path)}{lacking}")

    # Require one cell list at every corner
    by_corner = collections.defaultdict(set)
    for name, corner in cells:
        by_corner[corner].add(name)
    names = set.union(*by_corner.values())
    for corner in CORNERS:
        if by_corner[corner] != names:
            missing = sorted(names - by_corner[corner])[:5]
            raise KitError(f"corner {corner} lacks cells such as {', '.join(missing)}")
    return cells


# Banned cells
def find_banned(cells):
    names = {name for name, _ in cells}

    # Group by Vt and function, with the function from the first corner's Liberty
    functions = collections.defaultdict(list)
    for name in sorted(names):
        cell = cells[(name, CORNERS[0])]
        match = CELL_NAME.match(name)
        if not match or not BANNED_FAMILIES.match(match["family"]):
            continue
        key = function_key(cell, f"{cell['path']}: cell {name}")
        if key is None:
            raise KitError(f"{cell['path']}: cell {name} has no combinational function")
        functions[(cell["vt"], key)].append(name)

    # Check that a name family is exactly one function, and pull in any other cell of that function
    families = collections.defaultdict(set)
    for (vt, key), members in functions.items():
        for name in members:
            families[(vt, CELL_NAME.match(name)["family"])].add(key)
    split = [f"{family} ({vt})" for (vt, family), keys in families.items() if len(keys) > 1]
    if split:
        raise KitError(f"families with more than one function: {', '.join(sorted(split))}")
    for name in sorted(names):
        cell = cells[(name, CORNERS[0])]
        match = CELL_NAME.match(name)
        if match and BANNED_FAMILIES.match(match["family"]):
            continue
        key = function_key(cell, f"{cell['path']}: cell {name}")
        if (cell["vt"], key) in functions:
            report(f"note: {name} has the function of {functions[(cell['vt'], key)][0]} and is ranked with it")
            functions[(cell["vt"], key)].append(name)

    # Rank each group by drive resistance at every corner
    banned = []
    for (vt, key), members in sorted(functions.items(), key=lambda item: (item[0][0], sorted(item[1])[0])):
        weakest = {}
        for corner in CORNERS:
            ohms = {name: max(cells[(name, corner)]["rise_ohms"], cells[(name, corner)]["fall_ohms"]) for name in members}
            ranked = sorted(members, key=lambda name: -ohms[name])
            if len(ranked) > 1 and ohms[ranked[1]] > ohms[ranked[0]] * (1 - TIE_MARGIN):
                raise KitError(f"{ranked[0]} and {ranked[1]} drive alike at {corner} ({ohms[ranked[0]]:.0f} and {ohms[ranked[1]]:.0f} ohm)")
            weakest[corner] = (ranked[0], ohms)
        choices = {name for name, _ in weakest.values()}
        if len(choices) > 1:
            raise KitError(f"the weakest of {', '.join(sorted(members))} differs by corner: {', '.join(sorted(choices))}")
        name = choices.pop()
        by_suffix = min(members, key=lambda member: drive_value(CELL_NAME.match(member)["drive"]))
        if by_suffix != name:
            report(f"note: {name} has the highest drive resistance, though {by_suffix} has the smallest drive suffix")
        ohms = weakest["SS"][1]
        banned.append({
            "name": name, "vt": vt, "function": CELL_NAME.match(name)["family"],
            "members": sorted(members, key=lambda member: -ohms[member]),
            "ohms": ohms, "area": {member: cells[(member, "SS")]["area"] for member in members},
        })
    return banned


# Replacements of the banned cells
# Buffers and delay cells add nothing to a network, and clock inverters and tie cells serve elsewhere
REPLACEMENT_EXCLUDED = re.compile(r"^(BUF|HB|CKINV|TIE)")

# Pin orders are searched for cells of up to this many inputs; larger cells match only in their own order
PERMUTED_INPUTS_MAX = 6
NETWORK_CELLS_MAX = 3
VARIANTS_MAX = 6
NETWORK_LINE = re.compile(r"^network (\S+)((?: [A-Za-z0-9_]+:[A-Za-z0-9_=,]+)+)$")
SWAP_LINE = re.compile(r"^swap (\S+) (\S+)$")


def single_output_functions(cells):
    """Inputs, output pin and truth table of every combinational cell with one output, at the first corner."""
    functions = {}
    for (name, corner), cell in cells.items():
        if corner != CORNERS[0]:
            continue
        key = function_key(cell, f"{cell['path']}: cell {name}")
        if key is None or len(key[1]) != 1 or not key[0]:
            continue
        inputs, ((output, table),) = key
        functions[name] = (inputs, output, table)
    return functions


def permuted(table, size, order):
    """The table with input order[k] of the cell taken from position k."""
    result = 0
    for pattern in range(1 << size):
        cell_pattern = 0
        for position in range(size):
            if pattern >> position & 1:
                cell_pattern |= 1 << order[position]
        if table >> cell_pattern & 1:
            result |= 1 << pattern
    return result


class CellLibrary:
    """The allowed cells of one Vt, found by truth table in any pin order."""

    def __init__(self, cells, functions, vt, banned_names):
        chosen = {}
        for name, (inputs, output, table) in functions.items():
            cell = cells[(name, CORNERS[0])]
            if cell["vt"] != vt or name in banned_names or REPLACEMENT_EXCLUDED.match(name):
                continue
            # Take the smallest cell of each function, and of those the strongest; the ECO resizes it where timing needs
            rank = (cell["area"], max(cell["rise_ohms"], cell["fall_ohms"]), name)
            if (len(inputs), table) not in chosen or rank < chosen[(len(inputs), table)][0]:
                chosen[(len(inputs), table)] = (rank, name)
        self.area = {}
        self.by_table = {}
        for (size, table), (rank, name) in chosen.items():
            self.area[name] = rank[0]
            inputs, output, _ = functions[name]
            orders = itertools.permutations(range(size)) if size <= PERMUTED_INPUTS_MAX else [tuple(range(size))]
            for order in orders:
                self.by_table.setdefault((size, permuted(table, size, order)), (name, tuple(inputs[k] for k in order), output))

    def find(self, size, table):
        return self.by_table.get((size, table))


def cofactor_columns(size, table, inner):
    """Truth tables over the inner positions, one for each pattern of the other positions."""
    outer = [position for position in range(size) if position not in inner]
    columns = []
    for pattern in range(1 << len(outer)):
        base = sum(1 << outer[bit] for bit in range(len(outer)) if pattern >> bit & 1)
        column = 0
        for inner_pattern in range(1 << len(inner)):
            full = base | sum(1 << inner[bit] for bit in range(len(inner)) if inner_pattern >> bit & 1)
            if table >> full & 1:
                column |= 1 << inner_pattern
        columns.append(column)
    return outer, columns


def compose(inner, outer, inner_network, outer_network):
    """One network from an inner one and an outer one whose last input is the inner output."""
    nets = 1 + max((signal[1] for cell in inner_network for signal in [cell[3], *(s for _, s in cell[1])] if signal[0] == "net"), default=-1)
    link = ("net", nets)

    def moved(signal, inputs, offset, output):
        if signal[0] == "input":
            return inputs[signal[1]]
        if signal[0] == "net":
            return ("net", signal[1] + offset)
        return output

    result = []
    for network, inputs, offset, output in ((inner_network, [("input", p) for p in inner], 0, link),
                                            (outer_network, [("input", p) for p in outer] + [link], nets + 1, ("output", 0))):
        for name, bindings, output_pin, signal in network:
            result.append((name, tuple((pin, moved(s, inputs, offset, output)) for pin, s in bindings), output_pin,
                           moved(signal, inputs, offset, output)))
    return tuple(result)


def decompose(library, size, table, budget, memo):
    """Networks of at most budget cells that compute the table, all with the fewest cells found."""
    key = (size, table, budget)
    if key in memo:
        return memo[key]
    found = []
    match = library.find(size, table)
    if match:
        name, pins, output_pin = match
        found.append(((name, tuple((pin, ("input", position)) for position, pin in enumerate(pins)), output_pin, ("output", 0)),))
    if budget > 1:
        # Split off an inner function of some inputs wherever the table reads it, or its complement, as one input
        for inner_size in range(2, size + 1):
            for inner in itertools.combinations(range(size), inner_size):
                outer, columns = cofactor_columns(size, table, inner)
                full = (1 << (1 << inner_size)) - 1
                varying = [column for column in columns if column not in (0, full)]
                if not varying or any(column not in (varying[0], varying[0] ^ full) for column in varying):
                    continue
                for inner_table in (varying[0], varying[0] ^ full):
                    outer_table = 0
                    for pattern in range(1 << (len(outer) + 1)):
                        column = columns[pattern & ((1 << len(outer)) - 1)]
                        linked = pattern >> len(outer) == 1
                        value = column == full if column in (0, full) else linked == (column == inner_table)
                        outer_table |= value << pattern
                    if not outer and outer_table == 0b10:
                        continue
                    # An inner function of every input is the complement behind an inverter and must be one cell
                    inner_budget = 1 if inner_size == size else budget - 1
                    for inner_network in decompose(library, inner_size, inner_table, inner_budget, memo):
                        for outer_network in decompose(library, len(outer) + 1, outer_table, budget - len(inner_network), memo):
                            found.append(compose(inner, outer, inner_network, outer_network))
    fewest = min((len(network) for network in found), default=0)
    memo[key] = [network for network in found if len(network) == fewest]
    return memo[key]


def named_network(network, inputs, output):
    """Cells with each pin bound to a banned cell's pin or to an inner net n0, n1 and so on."""
    def name(signal):
        return inputs[signal[1]] if signal[0] == "input" else f"n{signal[1]}" if signal[0] == "net" else output
    return [(master, [(pin, name(signal)) for pin, signal in bindings] + [(output_pin, name(signal))])
            for master, bindings, output_pin, signal in network]


def network_table(cells_of_network, inputs, output, functions, where):
    """Truth table of a named network from its cells' own functions, after checking how it is wired."""
    driven = set(inputs)
    used = set()
    for position, (master, bindings) in enumerate(cells_of_network):
        if master not in functions:
            raise KitError(f"{where}: {master} is no combinational cell with one output")
        cell_inputs, cell_output, _ = functions[master]
        pins = [pin for pin, _ in bindings]
        if sorted(pins) != sorted([*cell_inputs, cell_output]) or len(set(pins)) != len(pins):
            raise KitError(f"{where}: {master} needs the pins {', '.join(cell_inputs)} and {cell_output}, given {', '.join(pins)}")
        for pin, signal in bindings:
            if pin == cell_output:
                last = position == len(cells_of_network) - 1
                if signal in driven or (signal == output) != last or (not last and not re.fullmatch(r"n\d+", signal)):
                    raise KitError(f"{where}: {master}/{pin} drives {signal}, which must be a new inner net, or {output} for the last cell")
                driven.add(signal)
            elif signal not in driven:
                raise KitError(f"{where}: {master}/{pin} reads {signal}, which is no input and no earlier cell's output")
            else:
                used.add(signal)
    unread = sorted(signal for signal in driven - used - {output} if signal not in inputs)
    if unread or output not in driven:
        raise KitError(f"{where}: inner nets {', '.join(unread)} are never read, or {output} is not driven")
    table = 0
    for pattern in range(1 << len(inputs)):
        values = {name: pattern >> k & 1 for k, name in enumerate(inputs)}
        for master, bindings in cells_of_network:
            cell_inputs, cell_output, cell_table = functions[master]
            binding = dict(bindings)
            index = sum(values[binding[pin]] << k for k, pin in enumerate(cell_inputs))
            values[binding[cell_output]] = cell_table >> index & 1
        table |= values[output] << pattern
    return table


def check_replacement(line, where, cells, functions, banned_names):
    """Check one line of the replacement file and return (banned cell, kind, cells); a wrong function stops the script."""
    swap = SWAP_LINE.match(line)
    network = NETWORK_LINE.match(line)
    if not swap and not network:
        raise KitError(f"{where}: cannot parse '{line}'")
    banned_name = (swap or network)[1]
    if banned_name not in banned_names or banned_name not in functions:
        raise KitError(f"{where}: {banned_name} is not a banned cell with one output")
    inputs, output, table = functions[banned_name]
    if swap:
        cells_of_network = [(swap[2], [(pin, pin) for pin in [*inputs, output]])]
    else:
        cells_of_network = []
        for item in network[2].split():
            master, _, pins = item.partition(":")
            cells_of_network.append((master, [tuple(binding.split("=", 1)) for binding in pins.split(",")]))
    for master, bindings in cells_of_network:
        if master in banned_names:
            raise KitError(f"{where}: {master} is banned itself")
        if master in functions and cells[(master, CORNERS[0])]["vt"] != cells[(banned_name, CORNERS[0])]["vt"]:
            raise KitError(f"{where}: {master} is not of the Vt of {banned_name}")
        if any(len(binding) != 2 for binding in bindings):
            raise KitError(f"{where}: {master} has a pin binding without '='")
    if swap and (swap[2] not in functions or functions[swap[2]][:2] != (inputs, output)):
        raise KitError(f"{where}: {swap[2]} does not have the pins of {banned_name}")
    computed = network_table(cells_of_network, inputs, output, functions, where)
    if computed != table:
        wrong = next(pattern for pattern in range(1 << len(inputs)) if (computed ^ table) >> pattern & 1)
        values = ", ".join(f"{name}={wrong >> k & 1}" for k, name in enumerate(inputs))
        raise KitError(f"{where}: the replacement of {banned_name} gives {output}={computed >> wrong & 1} at {values}, "
                       f"where the Liberty function gives {table >> wrong & 1}")
    return banned_name, "swap" if swap else "network", [master for master, _ in cells_of_network]


def find_replacements(cells, banned):
    """The next drive for a banned cell that keeps one, else the smallest networks of allowed cells, several variants."""
    functions = single_output_functions(cells)
    banned_names = {cell["name"] for cell in banned}
    libraries = {}
    memo = {}
    lines = []
    for cell in banned:
        name = cell["name"]
        if len(cell["members"]) > 1:
            lines.append(f"swap {name} {cell['members'][1]}")
            continue
        vt = cell["vt"]
        if vt not in libraries:
            libraries[vt] = CellLibrary(cells, functions, vt, banned_names)
            memo[vt] = {}
        inputs, output, table = functions[name]
        networks = decompose(libraries[vt], len(inputs), table, NETWORK_CELLS_MAX, memo[vt])
        if not networks:
            raise KitError(f"no network of up to {NETWORK_CELLS_MAX} allowed cells computes {name}")

        # Keep the smallest network for each set of inputs that reach the output cell directly
        variants = {}
        for network in sorted(networks, key=lambda network: (sum(libraries[vt].area[c[0]] for c in network), str(network))):
            direct = frozenset(signal for _, signal in network[-1][1] if signal[0] == "input")
            variants.setdefault(direct, network)
        for network in list(variants.values())[:VARIANTS_MAX]:
            items = [f"{master}:" + ",".join(f"{pin}={signal}" for pin, signal in bindings)
                     for master, bindings in named_network(network, inputs, output)]
            lines.append(f"network {name} {' '.join(items)}")
    return lines, functions, banned_names


def write_replacements(lines, path, cells, functions, banned_names):
    counts = collections.Counter()
    for number_of_line, line in enumerate(lines, 1):
        banned_name, kind, masters = check_replacement(line, f"{path}:{number_of_line + 1}", cells, functions, banned_names)
        counts[(banned_name, kind)] += 1
        if kind == "network" and counts[(banned_name, kind)] == 1:
            report(f"replace {banned_name} by {' and '.join(masters)}")
    with open(path, "w") as file:
        file.write("# Replacement of each banned cell, checked against the Liberty functions of its cells, preferred variant first\n")
        file.write("".join(f"{line}\n" for line in lines))
    swaps = sum(1 for (_, kind) in counts if kind == "swap")
    rebuilt = sum(1 for (_, kind) in counts if kind == "network")
    report(f"wrote {path}: {swaps} banned cells take the next drive, {rebuilt} are rebuilt in "
           f"{sum(count for (_, kind), count in counts.items() if kind == 'network')} checked network variants")


def check_replacement_file(path, cells, functions, banned_names):
    checked = 0
    with open(path) as file:
        for number_of_line, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            check_replacement(line, f"{path}:{number_of_line}", cells, functions, banned_names)
            checked += 1
    if not checked:
        raise KitError(f"{path}: no replacement")
    report(f"{path}: {checked} replacements compute their banned cell's function")


def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    found = {}
    for entry in sorted(os.listdir(folder)):
        match = LIBERTY_NAME.match(entry)
        if not match or match["vt"] not in VTS:
            continue
        path = os.path.join(folder, entry)
        # Keep one name for a file that a link shows twice
        found.setdefault(os.path.realpath(path), path)
    if not found:
        raise KitError(f"{folder}: no Liberty file of the Vts {', '.join(VTS)}")
    return sorted(found.values())


def write_banned(banned, output):
    names = [cell["name"] for cell in banned]
    with open(os.path.join(output, "banned_cells.txt"), "w") as file:
        file.write("".join(f"{name}\n" for name in names))
    with open(os.path.join(output, "dont_use.tcl"), "w") as file:
        file.write("# Cells banned by the kit update\n\n")
        file.write("set kit_update_dont_use_cells {\n")
        file.write("".join(f"  {name}\n" for name in names))
        file.write("}\n")
        file.write("set_dont_use $kit_update_dont_use_cells\n")
    with open(os.path.join(output, "banned_cells.rpt"), "w") as file:
        file.write("# Each banned cell and the cells of its function and Vt, by drive resistance at SS (ohm) and area (um2)\n")
        for cell in banned:
            ranking = ", ".join(f"{member} {cell['ohms'][member]:.0f} {cell['area'][member]:.4g}" for member in cell["members"])
            file.write(f"{cell['name']}: {ranking}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the kit update's extraction rules, layer RC, banned cells and their replacements")
    parser.add_argument("platform", help="platform folder, such as $FLOW_HOME/platforms/asap7")
    parser.add_argument("output", help="output folder under the build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check", metavar="FILE", help="only check a replacement file against the kit's Liberty functions")
    arguments = parser.parse_args()
    started = time.time()

    # Check a replacement file alone
    if arguments.check:
        cells = read_cells(liberty_files(arguments.platform), arguments.threads)
        banned_names = {cell["name"] for cell in find_banned(cells)}
        check_replacement_file(arguments.check, cells, single_output_functions(cells), banned_names)
        return
    os.makedirs(arguments.output, exist_ok=True)

    # Scale the extraction rules
    layers = routing_layers(os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef"))
    rules = os.path.join(arguments.platform, "rcx_patterns.rules")
    counts = scale_rules(rules, os.path.join(arguments.output, "rcx_patterns.rules"), layers)
    for layer in layers:
        report(f"rules {layer}: {counts[layer]} capacitance rows times {CAPACITANCE_FACTORS.get(layer, 1.0):.2f}")
    for layer in CAPACITANCE_FACTORS:
        if counts[layer] == 0:
            raise KitError(f"{rules}: no capacitance table for {layer}")
    report(f"wrote {arguments.output}/rcx_patterns.rules from {rules}")

    # Scale the layer RC
    source = os.path.join(arguments.platform, "setRC.tcl")
    for layer, old, new, factor in scale_layer_rc(source, os.path.join(arguments.output, "setRC.tcl")):
        report(f"layer RC {layer}: {old} to {new} (times {factor:.2f})")
    report(f"wrote {arguments.output}/setRC.tcl from {source}")

    # Find and write the banned cells
    cells = read_cells(liberty_files(arguments.platform), arguments.threads)
    banned = find_banned(cells)
    for cell in banned:
        alone = " (its function keeps no cell)" if len(cell["members"]) == 1 else ""
        report(f"banned {cell['name']}, weakest of {len(cell['members'])}{alone}")
    write_banned(banned, arguments.output)
    report(f"wrote {len(banned)} banned cells to {arguments.output}/banned_cells.txt and dont_use.tcl")

    # Pick the replacements and check each one's function
    lines, functions, banned_names = find_replacements(cells, banned)
    write_replacements(lines, os.path.join(arguments.output, "replacements.txt"), cells, functions, banned_names)
    report(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL, {error}", file=sys.stderr, flush=True)
        sys.exit(1)

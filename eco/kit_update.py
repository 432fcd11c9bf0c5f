#!/usr/bin/env python3
# Kit update generator

import argparse
import collections
import gzip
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


# Banned cells
def find_banned(liberty_files, threads):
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
    parser = argparse.ArgumentParser(description="Write the kit update's extraction rules, layer RC and banned cells")
    parser.add_argument("platform", help="platform folder, such as $FLOW_HOME/platforms/asap7")
    parser.add_argument("output", help="output folder under the build folder")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    started = time.time()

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
    banned = find_banned(liberty_files(arguments.platform), arguments.threads)
    for cell in banned:
        alone = " (its function keeps no cell)" if len(cell["members"]) == 1 else ""
        report(f"banned {cell['name']}, weakest of {len(cell['members'])}{alone}")
    write_banned(banned, arguments.output)
    report(f"wrote {len(banned)} banned cells to {arguments.output}/banned_cells.txt and dont_use.tcl")
    report(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL, {error}", file=sys.stderr, flush=True)
        sys.exit(1)

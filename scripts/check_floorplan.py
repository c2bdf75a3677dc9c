#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import sys

# ===========================================================================
# Plan of each level
# ===========================================================================
# Floorplan and scan targets of each level, as the Portolan-TMO
# specification gives them in section 7. The flow's settings must agree
# with them, and the placed DEF must meet them.
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

EDGE_LAYERS = ["Metal3", "Metal5"]

PLANS = {
    "stripe_engine": {
        "utilization": 0.53,
        "pin_edges": [("*", "south", ["Metal2"])],
        "chains": 2,
        "signal_layers": SIGNAL_LAYERS,
        "top_supply_layer": "TopMetal1",
        "blocks": {},
    },
    "portolan_tmo": {
        "utilization": 0.52,
        "pin_edges": [
            ("rd*_axis_*",   "west",         EDGE_LAYERS),
            ("core_rst_n",   "west",         EDGE_LAYERS),
            ("fabric_rst_n", "west",         EDGE_LAYERS),
            ("scan_en",      "west",         EDGE_LAYERS),
            ("test_mode",    "west",         EDGE_LAYERS),
            ("scan_in*",     "west",         EDGE_LAYERS),
            ("scan_out*",    "west",         EDGE_LAYERS),
            ("status_*",     "west",         EDGE_LAYERS),
            ("wr*_axis_*",   "east",         EDGE_LAYERS),
            ("core_clk",     "south middle", ["Metal4"]),
            ("fabric_clk",   "south middle", ["Metal4"]),
        ],
        "chains": 12,
        "signal_layers": SIGNAL_LAYERS + ["TopMetal1"],
        "top_supply_layer": "TopMetal2",
        "blocks": {"stripe_engine": {"lef": "build/stripe_engine/views/stripe_engine.lef",
                                     "clock_pin": "core_clk"}},
        "block_sides": {"west": ["u_engine0", "u_engine1"], "east": ["u_engine2", "u_engine3"]},
        "plain_channel_um": 40.0,
    },
}

UTILIZATION_TOLERANCE = 0.01    # one point of the core
NETLIST_MATCH         = 0.80    # least share of synthesized instances that the DEF still holds; repair renames up to 10% at the top
MIDDLE_TOLERANCE      = 0.05    # clock pins within 5% of the die width of the middle
EDGE_TOLERANCE_UM     = 0.01
SHOWN                 = 5       # names printed for a failure

OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


class Unreadable(Exception):
    """An input that cannot be read or parsed; the check then fails."""


# ===========================================================================
# Tcl settings
# ===========================================================================
# Reads the plain 'set NAME VALUE' commands of a settings file. A value
# that needs evaluation (a variable or a command other than list) is kept
# as unparsed, and fails only where a check needs it. Brackets inside a
# bare word are glob characters, as the flow reads them (*.stage[12]*).
class Unparsed:
    def __init__(self, text):
        self.text = text


def tcl_words(text, start=0, stop_at_newline=True):
    """Words of one command from start; returns (words, kinds, next index)."""
    words, kinds = [], []
    index = start
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            index += 2
            continue
        if char in " \t\r":
            index += 1
            continue
        if char == ";" or (char == "\n" and stop_at_newline):
            return words, kinds, index + 1
        if char == "\n":
            index += 1
            continue
        if char == "{":
            depth, end = 1, index + 1
            while end < length and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise Unreadable("unbalanced braces")
            words.append(text[index + 1:end - 1])
            kinds.append("braced")
            index = end
        elif char == "[":
            depth, end = 1, index + 1
            while end < length and depth:
                if text[end] == "\\":
                    end += 2
                    continue
                depth += {"[": 1, "]": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise Unreadable("unbalanced brackets")
            words.append(text[index + 1:end - 1])
            kinds.append("command")
            index = end
        elif char == '"':
            end = index + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            words.append(text[index + 1:end])
            kinds.append("quoted")
            index = end + 1
        else:
            end = index
            while end < length and text[end] not in " \t\r\n;":
                end += 1
            words.append(text[index:end])
            kinds.append("bare")
            index = end
    return words, kinds, index


def tcl_list(text):
    words, kinds, _ = tcl_words(text, stop_at_newline=False)
    if any(kind == "command" for kind in kinds):
        raise Unreadable(f"list with a command in it: {text.strip()[:60]}")
    return words


def read_tcl_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    values = {}
    index = 0
    while index < len(text):
        while index < len(text) and text[index] in " \t\r\n;":
            index += 1
        if index >= len(text):
            break
        if text[index] == "#":
            while index < len(text) and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
            continue
        words, kinds, index = tcl_words(text, index)
        if len(words) != 3 or words[0] != "set":
            continue
        name, value, kind = words[1], words[2], kinds[2]
        if kind == "command":
            parts = value.split(None, 1)
            if parts and parts[0] == "list":
                values[name] = tcl_list(parts[1] if len(parts) > 1 else "")
            else:
                values[name] = Unparsed(value)
        elif kind == "braced":
            values[name] = value
        elif "$" in value or value.startswith("["):
            values[name] = Unparsed(value)
        else:
            values[name] = value
    return values


def setting(values, name, path, kind="text"):
    if name not in values:
        raise Unreadable(f"{path} sets no {name}")
    value = values[name]
    if isinstance(value, Unparsed):
        raise Unreadable(f"{path}: {name} needs evaluation ({value.text[:60]})")
    if kind == "list":
        return value if isinstance(value, list) else tcl_list(value)
    if isinstance(value, list):
        raise Unreadable(f"{path}: {name} is a list, not a value")
    if kind == "number":
        try:
            return float(value)
        except ValueError:
            raise Unreadable(f"{path}: {name} is not a number ({value})")
    return value


# ===========================================================================
# LEF
# ===========================================================================
def tokens_of(text, comment="#"):
    """Whitespace tokens, with quoted strings kept whole and comments removed."""
    tokens = []
    for line_number, line in enumerate(text.split("\n"), start=1):
        position = 0
        while position < len(line):
            if line[position].isspace():
                position += 1
                continue
            if comment and line[position] == comment:
                break
            if line[position] == '"':
                end = line.find('"', position + 1)
                if end < 0:
                    raise Unreadable(f"line {line_number}: unterminated string")
                tokens.append((line[position:end + 1], line_number))
                position = end + 1
                continue
            end = position
            while end < len(line) and not line[end].isspace():
                end += 1
            tokens.append((line[position:end], line_number))
            position = end
    return tokens


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ()
        self.width = None
        self.height = None
        self.pins = {}          # name: {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}

    @property
    def is_block(self):
        return bool(self.kind) and self.kind[0] == "BLOCK"

    @property
    def is_core(self):
        return bool(self.kind) and self.kind[0] == "CORE"

    def signal_pins(self, direction=None):
        return [name for name, pin in self.pins.items()
                if pin["use"] not in ("POWER", "GROUND")
                and (direction is None or pin["direction"] == direction)]


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index][0] != ";":
        index += 1
    return index + 1


def read_lef(path, masters, sites):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    try:
        tokens = tokens_of(text)
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")
    index = 0

    def expect(condition, what):
        if not condition:
            line = tokens[min(index, len(tokens) - 1)][1]
            raise Unreadable(f"{path} line {line}: {what}")

    while index < len(tokens):
        word = tokens[index][0]
        if word == "MACRO":
            master = Master(tokens[index + 1][0])
            index += 2
            while index < len(tokens) and not (tokens[index][0] == "END" and
                                               tokens[index + 1][0] == master.name):
                word = tokens[index][0]
                if word == "CLASS":
                    end = skip_statement(tokens, index)
                    master.kind = tuple(token for token, _ in tokens[index + 1:end - 1])
                    index = end
                elif word == "SIZE":
                    expect(tokens[index + 2][0] == "BY", f"SIZE of {master.name}")
                    master.width = float(tokens[index + 1][0])
                    master.height = float(tokens[index + 3][0])
                    index = skip_statement(tokens, index)
                elif word == "PIN":
                    pin_name = tokens[index + 1][0]
                    pin = {"direction": None, "use": None, "rects": []}
                    index += 2
                    layer = None
                    while index < len(tokens) and not (tokens[index][0] == "END" and
                                                       tokens[index + 1][0] == pin_name):
                        word = tokens[index][0]
                        if word == "DIRECTION":
                            pin["direction"] = tokens[index + 1][0]
                            index = skip_statement(tokens, index)
                        elif word == "USE":
                            pin["use"] = tokens[index + 1][0]
                            index = skip_statement(tokens, index)
                        elif word == "PORT":
                            index += 1
                        elif word == "END":
                            index += 1
                        elif word == "LAYER":
                            layer = tokens[index + 1][0]
                            index = skip_statement(tokens, index)
                        elif word == "RECT":
                            end = skip_statement(tokens, index)
                            numbers = [token for token, _ in tokens[index + 1:end - 1]
                                       if token not in ("MASK",)]
                            values = [float(value) for value in numbers[-4:]]
                            expect(layer is not None and len(values) == 4, f"RECT of {pin_name}")
                            pin["rects"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3])))
                            index = end
                        else:
                            index = skip_statement(tokens, index)
                    expect(index < len(tokens), f"pin {pin_name} has no END")
                    master.pins[pin_name] = pin
                    index += 2
                elif word == "OBS":
                    while index < len(tokens) and tokens[index][0] != "END":
                        index = skip_statement(tokens, index) if tokens[index][0] != "OBS" else index + 1
                    index += 1
                else:
                    index = skip_statement(tokens, index)
            expect(index < len(tokens), f"macro {master.name} has no END")
            expect(master.width is not None and master.kind, f"macro {master.name} lacks SIZE or CLASS")
            masters[master.name] = master
            index += 2
        elif word == "SITE":
            name = tokens[index + 1][0]
            index += 2
            while index < len(tokens) and not (tokens[index][0] == "END" and tokens[index + 1][0] == name):
                if tokens[index][0] == "SIZE":
                    sites[name] = (float(tokens[index + 1][0]), float(tokens[index + 3][0]))
                index = skip_statement(tokens, index)
            index += 2
        elif word in ("PROPERTYDEFINITIONS", "UNITS"):
            while index < len(tokens) and not (tokens[index][0] == "END" and tokens[index + 1][0] == word):
                index += 1
            index += 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                      "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING"):
            index = skip_statement(tokens, index)
        else:
            raise Unreadable(f"{path} line {tokens[index][1]}: unexpected {word} in a cell LEF")


# ===========================================================================
# DEF
# ===========================================================================
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SKIPPED_SECTIONS = ("VIAS", "REGIONS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULES", "STYLES", "FILLS", "SCANCHAINS", "PINPROPERTIES")


def unescape(name):
    return name.replace("\\", "")


def transform_rect(rect, orientation, width, height, origin):
    """A rectangle of a cell or pin frame, placed at origin in orientation."""
    turn = ORIENTATIONS[orientation]
    corners = [turn(0, 0), turn(width, height)]
    shift_x = origin[0] - min(x for x, _ in corners)
    shift_y = origin[1] - min(y for _, y in corners)
    points = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []              # (site, x, y, count_x, count_y, step_x, step_y)
        self.components = {}        # name: (master, status, x, y, orientation)
        self.pins = {}              # name: {"net", "direction", "use", "shapes": [(layer, x0, y0, x1, y1)]}
        self.nets = {}              # name: [(instance or "PIN", pin)]
        self.net_layers = {}        # name: set of layers of its wires
        self.special_layers = {}    # name: set of layers
        self.sites = {}             # site name: (width, height) in um, from the LEF


def def_statements(tokens, index, section):
    """Statements of one section, each a token list without its ';'."""
    statements = []
    current = []
    while index < len(tokens):
        token, line = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == section:
            if current:
                raise Unreadable(f"line {line}: statement in {section} has no ';'")
            return statements, index + 2
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append((token, line))
        index += 1
    raise Unreadable(f"section {section} has no END")


def wire_layers(words, keywords=("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON")):
    """Layers named after the routing keywords of a net; a patch's RECT names none."""
    layers = set()
    for position, word in enumerate(words[:-1]):
        following = words[position + 1]
        if word in keywords and following != "(" and not following.lstrip("-").isdigit():
            layers.add(following)
    return layers


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    tokens = tokens_of(text)
    design = Design()
    index = 0

    def number(token, line):
        try:
            return int(token)
        except ValueError:
            raise Unreadable(f"{path} line {line}: {token} is not a number")

    while index < len(tokens):
        word, line = tokens[index]
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY"):
            index = skip_statement(tokens, index)
        elif word == "DESIGN":
            design.name = tokens[index + 1][0]
            index = skip_statement(tokens, index)
        elif word == "UNITS":
            design.units = number(tokens[index + 3][0], line)
            index = skip_statement(tokens, index)
        elif word == "DIEAREA":
            end = skip_statement(tokens, index)
            values = [number(token, line) for token, _ in tokens[index + 1:end - 1] if token not in "()"]
            if len(values) != 4:
                raise Unreadable(f"{path} line {line}: DIEAREA is not a rectangle")
            design.die = (min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3]))
            index = end
        elif word == "ROW":
            end = skip_statement(tokens, index)
            words = [token for token, _ in tokens[index:end - 1]]
            if len(words) < 6:
                raise Unreadable(f"{path} line {line}: unparsed ROW")
            count_x = count_y = 1
            step_x = step_y = 0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = number(words[at + 1], line), number(words[at + 3], line)
            if "STEP" in words:
                at = words.index("STEP")
                step_x, step_y = number(words[at + 1], line), number(words[at + 2], line)
            design.rows.append((words[2], number(words[3], line), number(words[4], line),
                                count_x, count_y, step_x, step_y))
            index = end
        elif word in SKIPPED_SECTIONS:
            _, index = def_statements(tokens, skip_statement(tokens, index), word)
        elif word in ("TRACKS", "GCELLGRID"):
            index = skip_statement(tokens, index)
        elif word == "COMPONENTS":
            statements, index = def_statements(tokens, skip_statement(tokens, index), word)
            for statement in statements:
                words = [token for token, _ in statement]
                line = statement[0][1]
                if len(words) < 3 or words[0] != "-":
                    raise Unreadable(f"{path} line {line}: unparsed component")
                status, x, y, orientation = None, None, None, None
                for position, item in enumerate(words):
                    if item in ("PLACED", "FIXED", "COVER", "FIRM") and words[position - 1] == "+":
                        if words[position + 1] != "(" or words[position + 4] != ")":
                            raise Unreadable(f"{path} line {line}: unparsed placement")
                        status = item
                        x, y = number(words[position + 2], line), number(words[position + 3], line)
                        orientation = words[position + 5]
                    elif item == "UNPLACED" and words[position - 1] == "+":
                        status = item
                if orientation is not None and orientation not in ORIENTATIONS:
                    raise Unreadable(f"{path} line {line}: orientation {orientation}")
                design.components[unescape(words[1])] = (words[2], status, x, y, orientation)
        elif word == "PINS":
            statements, index = def_statements(tokens, skip_statement(tokens, index), word)
            for statement in statements:
                words = [token for token, _ in statement]
                line = statement[0][1]
                if len(words) < 2 or words[0] != "-":
                    raise Unreadable(f"{path} line {line}: unparsed pin")
                pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
                ports = []          # each: [shapes relative to its origin, placement]
                position = 2
                while position < len(words):
                    item = words[position]
                    if item != "+":
                        raise Unreadable(f"{path} line {line}: unparsed pin field {item}")
                    key = words[position + 1]
                    position += 2
                    if key == "NET":
                        pin["net"] = unescape(words[position])
                        position += 1
                    elif key == "DIRECTION":
                        pin["direction"] = words[position]
                        position += 1
                    elif key == "USE":
                        pin["use"] = words[position]
                        position += 1
                    elif key == "SPECIAL":
                        pass
                    elif key == "PORT":
                        ports.append([[], None])
                    elif key == "LAYER":
                        if not ports:
                            ports.append([[], None])
                        layer = words[position]
                        position += 1
                        while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                            position += 2
                        if words[position] != "(" or words[position + 3] != ")" or \
                           words[position + 4] != "(" or words[position + 7] != ")":
                            raise Unreadable(f"{path} line {line}: unparsed pin rectangle")
                        values = [number(words[position + offset], line) for offset in (1, 2, 5, 6)]
                        ports[-1][0].append((layer, *values))
                        position += 8
                    elif key in ("PLACED", "FIXED", "COVER"):
                        if not ports:
                            ports.append([[], None])
                        if words[position] != "(" or words[position + 3] != ")":
                            raise Unreadable(f"{path} line {line}: unparsed pin placement")
                        ports[-1][1] = (number(words[position + 1], line), number(words[position + 2], line),
                                        words[position + 4])
                        position += 5
                    elif key == "POLYGON":
                        raise Unreadable(f"{path} line {line}: polygon pins are not read")
                    else:
                        raise Unreadable(f"{path} line {line}: unparsed pin field {key}")
                for shapes, placement in ports:
                    if placement is None:
                        continue
                    x, y, orientation = placement
                    if orientation not in ORIENTATIONS:
                        raise Unreadable(f"{path} line {line}: orientation {orientation}")
                    turn = ORIENTATIONS[orientation]
                    for layer, x0, y0, x1, y1 in shapes:
                        points = [turn(x0, y0), turn(x1, y1)]
                        pin["shapes"].append((layer, x + min(p[0] for p in points), y + min(p[1] for p in points),
                                              x + max(p[0] for p in points), y + max(p[1] for p in points)))
                design.pins[unescape(words[1])] = pin
        elif word in ("NETS", "SPECIALNETS"):
            section = word
            statements, index = def_statements(tokens, skip_statement(tokens, index), word)
            for statement in statements:
                words = [token for token, _ in statement]
                line = statement[0][1]
                if len(words) < 2 or words[0] != "-":
                    raise Unreadable(f"{path} line {line}: unparsed net")
                name = unescape(words[1])
                position = 2
                connections = []
                while position < len(words) and words[position] == "(":
                    if position + 3 >= len(words) or words[position + 3] != ")":
                        raise Unreadable(f"{path} line {line}: unparsed connection of {name}")
                    connections.append((unescape(words[position + 1]), unescape(words[position + 2])))
                    position += 4
                    if position + 1 < len(words) and words[position] == "+" and words[position + 1] == "SYNTHESIZED":
                        position += 2
                if position < len(words) and words[position] != "+":
                    raise Unreadable(f"{path} line {line}: unparsed field {words[position]} of {name}")
                layers = wire_layers(words[position:])
                if section == "NETS":
                    design.nets[name] = connections
                    design.net_layers[name] = layers
                else:
                    design.special_layers[name] = layers
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "DESIGN":
            break
        else:
            raise Unreadable(f"{path} line {line}: unexpected {word}")
    if design.units is None or design.die is None or not design.rows:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW")
    return design


# ===========================================================================
# Synthesized netlist
# ===========================================================================
NETLIST_KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


def read_netlist(path, top):
    """Instances of the top module of a flat gate netlist, as {name: master}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    while "/*" in text:
        start = text.index("/*")
        end = text.find("*/", start)
        if end < 0:
            raise Unreadable(f"{path}: unterminated comment")
        text = text[:start] + text[end + 2:]
    text = "\n".join(line.split("//", 1)[0] for line in text.split("\n"))
    instances = {}
    in_top = False
    found = False
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            in_top = words[1].split("(")[0] == top
            found = found or in_top
            continue
        if words[0] == "endmodule":
            in_top = False
            if len(words) > 1:
                words = words[1:]
            else:
                continue
        if not in_top or words[0] in NETLIST_KEYWORDS:
            continue
        if len(words) < 2:
            raise Unreadable(f"{path}: unparsed statement {statement.strip()[:60]}")
        master, name = words[0], words[1]
        if name.startswith("\\"):
            name = name[1:]
        elif "(" in name:
            name = name.split("(")[0]
        if not name or "(" not in statement:
            raise Unreadable(f"{path}: unparsed statement {statement.strip()[:60]}")
        instances[name] = master
    if not found:
        raise Unreadable(f"{path}: no module {top}")
    return instances


# ===========================================================================
# Checks
# ===========================================================================
class Report:
    def __init__(self):
        self.failed = False

    def result(self, passed, check, text):
        print(f"{'PASS' if passed else 'FAIL':5} {check:12} {text}")
        self.failed = self.failed or not passed

    def error(self, check, text):
        print(f"{'ERROR':5} {check:12} {text}")
        self.failed = True

    def note(self, check, text):
        print(f"{'NOTE':5} {check:12} {text}")


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def microns(design, value):
    return value / design.units


def component_box(design, masters, name):
    master_name, status, x, y, orientation = design.components[name]
    master = masters[master_name]
    if status in (None, "UNPLACED"):
        return None
    width, height = master.width * design.units, master.height * design.units
    return transform_rect((0, 0, width, height), orientation, width, height, (x, y))


def row_boxes(design, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise Unreadable(f"site {site} of a row is in no LEF")
        width, height = (value * design.units for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return boxes


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(report, plan, target, design, masters, sites, netlist):
    blocks = set(plan["blocks"])
    cells = macros = 0.0
    for name, master_name in netlist.items():
        master = masters.get(master_name)
        if master is None:
            raise Unreadable(f"the netlist's {master_name} is in no LEF")
        if master_name in blocks:
            continue
        if master.is_block:
            macros += master.width * master.height
        else:
            cells += master.width * master.height

    # The netlist must be the one that the DEF was placed from
    kept = sum(1 for name in netlist if name in design.components)
    if kept < NETLIST_MATCH * len(netlist):
        report.result(False, "utilization", f"the DEF holds only {kept} of the netlist's {len(netlist)} "
                                            f"instances, so they come from different runs")
        return

    core = core_box(design, sites)
    core_area = microns(design, core[2] - core[0]) * microns(design, core[3] - core[1])
    footprints = 0.0
    for name, (master_name, *_rest) in design.components.items():
        if master_name in blocks:
            footprints += masters[master_name].width * masters[master_name].height
    utilization = (cells + macros) / (core_area - footprints)

    if abs(plan["utilization"] - target) > 1e-9:
        report.result(False, "utilization",
                      f"the settings' target {100 * target:.1f}% is not the specification's "
                      f"{100 * plan['utilization']:.1f}%")
    passed = abs(utilization - plan["utilization"]) <= UTILIZATION_TOLERANCE
    report.result(passed, "utilization",
                  f"{100 * utilization:.2f}% (synthesized cells {cells:.0f} um2 and SRAMs {macros:.0f} um2 "
                  f"over a core of {core_area:.0f} um2" +
                  (f" less {footprints:.0f} um2 of hardened blocks" if footprints else "") +
                  f"), target {100 * plan['utilization']:.0f}% within one point")

    placed = 0.0
    for name, (master_name, *_rest) in design.components.items():
        master = masters[master_name]
        if master_name not in blocks and (master.is_block or master.is_core):
            placed += master.width * master.height
    report.note("utilization", f"{100 * placed / (core_area - footprints):.2f}% with every placed cell, "
                               f"repair, scan and fill included")

    # Spare cells and their ties are placed after synthesis, so the target
    # leaves them out and they are reported beside it
    spares = [masters[master_name] for name, (master_name, *_rest) in design.components.items()
              if name.startswith(SPARE_PREFIX)]
    if spares:
        area = sum(master.width * master.height for master in spares)
        report.note("utilization", f"spare cells and their ties: {len(spares)} cells, {area:.0f} um2, "
                                   f"{100 * area / (core_area - footprints):.2f}% of the core"
                                   + (" less hardened blocks" if footprints else ""))


def on_rows(design, masters, sites):
    """Placed standard cells whose origin is not on a row's site grid."""
    grid = {}
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        step = step_x or round(sites[site][0] * design.units)
        for line in range(count_y):
            grid.setdefault(y + line * step_y, []).append((x, x + (count_x - 1) * step, step))
    off = []
    for name, (master_name, status, x, y, _orientation) in design.components.items():
        if status in (None, "UNPLACED") or not masters[master_name].is_core:
            continue
        if not any(first <= x <= last and (x - first) % step == 0 for first, last, step in grid.get(y, [])):
            off.append(name)
    return off


def check_halos(report, halo, design, masters, sites):
    margin = halo * design.units
    macros = [name for name, component in design.components.items() if masters[component[0]].is_block]
    if not macros:
        report.result(False, "keep-out", "the DEF holds no macro")
        return
    boxes = {}
    for name in macros:
        box = component_box(design, masters, name)
        if box is None:
            report.result(False, "keep-out", f"macro {name} is not placed")
            return
        boxes[name] = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)

    # Rows, which decide where legalization can put a cell
    problems = []
    for macro, keep_out in sorted(boxes.items()):
        rows = [row for row in row_boxes(design, sites) if overlaps(row, keep_out)]
        if rows:
            problems.append(f"{len(rows)} rows reach within {halo:g} um of {macro}")

    # Cells, once they are legal
    unplaced = on_rows(design, masters, sites)
    if unplaced:
        report.note("keep-out", f"{len(unplaced)} cells are off the row grid (not yet legalized), "
                                f"so only the rows were held to the keep-out")
    else:
        for macro, keep_out in sorted(boxes.items()):
            intruders = []
            for name, component in design.components.items():
                if not masters[component[0]].is_core:
                    continue
                box = component_box(design, masters, name)
                if box is not None and overlaps(box, keep_out):
                    intruders.append(name)
            if intruders:
                problems.append(f"{len(intruders)} cells within {halo:g} um of {macro}: {listed(intruders)}")

    for problem in problems:
        report.result(False, "keep-out", problem)
    if not problems:
        judged = "row reaches" if unplaced else "row or cell lies"
        report.result(True, "keep-out", f"no {judged} within {halo:g} um of any of the {len(macros)} macros")


def pin_edge(design, shapes):
    die = design.die
    tolerance = EDGE_TOLERANCE_UM * design.units
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= die[0] + tolerance:
            edges.add("west")
        if x1 >= die[2] - tolerance:
            edges.add("east")
        if y0 <= die[1] + tolerance:
            edges.add("south")
        if y1 >= die[3] - tolerance:
            edges.add("north")
    return edges


def check_pins(report, plan, design):
    wrong, unplanned, unplaced = [], [], []
    count = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        planned, layers = next(((edge, layers) for pattern, edge, layers in plan["pin_edges"]
                                if fnmatch.fnmatchcase(name, pattern)), (None, None))
        if planned is None:
            unplanned.append(name)
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        edges = pin_edge(design, pin["shapes"])
        side = planned.split()[0]
        if edges != {side}:
            wrong.append(f"{name} ({'/'.join(sorted(edges)) or 'inside'}, not {side})")
            continue
        off_layer = sorted({shape[0] for shape in pin["shapes"]} - set(layers))
        if off_layer:
            wrong.append(f"{name} (on {' '.join(off_layer)}, not {' or '.join(layers)})")
            continue
        if planned.endswith("middle"):
            middle = (design.die[0] + design.die[2]) / 2
            centre = sum((shape[1] + shape[3]) / 2 for shape in pin["shapes"]) / len(pin["shapes"])
            if abs(centre - middle) > MIDDLE_TOLERANCE * (design.die[2] - design.die[0]):
                wrong.append(f"{name} ({microns(design, centre - middle):+.0f} um from the middle of the {side} edge)")
    if unplanned:
        report.result(False, "pins", f"{len(unplanned)} signal ports have no planned edge: {listed(unplanned)}")
    if unplaced:
        report.result(False, "pins", f"{len(unplaced)} signal ports are not placed: {listed(unplaced)}")
    if wrong:
        report.result(False, "pins", f"{len(wrong)} signal pins off their planned edge or layer: {listed(wrong)}")
    if not (unplanned or unplaced or wrong):
        edges = sorted({edge for _, edge, _ in plan["pin_edges"]})
        report.result(True, "pins", f"all {count} signal pins on their planned edges and layers ({', '.join(edges)})")


def pin_side(design, masters, name):
    """The edge of a placed macro that its signal pins lie on, or None."""
    master_name, _status, x, y, orientation = design.components[name]
    master = masters[master_name]
    width, height = master.width * design.units, master.height * design.units
    box = component_box(design, masters, name)
    sides = set()
    for pin_name in master.signal_pins():
        for _layer, x0, y0, x1, y1 in master.pins[pin_name]["rects"]:
            rect = transform_rect((x0 * design.units, y0 * design.units, x1 * design.units, y1 * design.units),
                                  orientation, width, height, (x, y))
            distances = {"west": rect[0] - box[0], "east": box[2] - rect[2],
                         "south": rect[1] - box[1], "north": box[3] - rect[3]}
            sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


def in_front(box, side, other):
    """Whether other lies beyond the given side of box and overlaps it across that side."""
    if side in ("north", "south"):
        if not (other[0] < box[2] and box[0] < other[2]):
            return None
        gap = other[1] - box[3] if side == "north" else box[1] - other[3]
    else:
        if not (other[1] < box[3] and box[1] < other[3]):
            return None
        gap = other[0] - box[2] if side == "east" else box[0] - other[2]
    return gap if gap >= 0 else None


def check_block_row(plan, design, boxes, problems):
    """Engines in one row on the north core edge, each side of the banks in order."""
    core = core_box(design, design.sites)
    tolerance = EDGE_TOLERANCE_UM * design.units
    engines = {name: boxes[name] for name in boxes if design.components[name][0] in plan["blocks"]}
    banks = [box for name, box in boxes.items() if name not in engines]

    for name, box in sorted(engines.items()):
        if abs(box[3] - core[3]) > tolerance:
            problems.append(f"{name}: north edge {microns(design, box[3] - core[3]):+.2f} um from the north "
                            f"core edge, planned on it")

    # Order along the row
    sides = plan["block_sides"]
    missing = [name for name in sides["west"] + sides["east"] if name not in engines]
    if missing:
        problems.append(f"no placed engine {listed(missing)}")
    elif banks:
        section = (min(box[0] for box in banks), max(box[2] for box in banks))
        for name in sides["west"]:
            if engines[name][2] > section[0]:
                problems.append(f"{name} is not west of the bank section")
        for name in sides["east"]:
            if engines[name][0] < section[1]:
                problems.append(f"{name} is not east of the bank section")
        for first, second in zip(sides["west"][:-1] + sides["east"][:-1], sides["west"][1:] + sides["east"][1:]):
            if engines[first][0] >= engines[second][0]:
                problems.append(f"{first} is not west of {second}")

    # Plain channels: engines next to each other with no macro between
    widths = []
    ordered = sorted(engines, key=lambda name: engines[name][0])
    for west, east in zip(ordered, ordered[1:]):
        left, right = engines[west], engines[east]
        channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        if any(overlaps(box, channel) for name, box in boxes.items() if name not in (west, east)):
            continue
        width = microns(design, right[0] - left[2])
        widths.append(width)
        if width < 0:
            problems.append(f"{west} and {east} overlap by {-width:.2f} um")
        elif width > plan["plain_channel_um"] + EDGE_TOLERANCE_UM:
            problems.append(f"plain channel between {west} and {east} is {width:.2f} um wide, "
                            f"limit {plan['plain_channel_um']:g} um")
    return widths


def check_macros(report, plan, level, values, settings_path, design, masters):
    macros = sorted(name for name, component in design.components.items() if masters[component[0]].is_block)
    boxes = {name: component_box(design, masters, name) for name in macros}
    sides = {name: pin_side(design, masters, name) for name in macros}
    problems = []

    for name in macros:
        if sides[name] is None:
            problems.append(f"{name} has signal pins on several edges")

    def select(pattern, count, what):
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(found) != count:
            problems.append(f"{len(found)} {what} match {pattern}, planned {count}")
            return None
        return found

    def facing(upper, lower, what):
        if None in (sides[upper], sides[lower]):
            return
        if in_front(boxes[upper], sides[upper], boxes[lower]) is None or \
           in_front(boxes[lower], sides[lower], boxes[upper]) is None:
            problems.append(f"{what}: {upper} ({design.components[upper][4]}, pins {sides[upper]}) and "
                            f"{lower} ({design.components[lower][4]}, pins {sides[lower]}) do not face each other")

    def facing_side(names, side, what):
        for name in names:
            if sides[name] is not None and sides[name] != side:
                problems.append(f"{what}: {name} ({design.components[name][4]}) turns its pins {sides[name]}, "
                                f"not {side}")

    # Planned arrangement
    if level == "stripe_engine":
        level0 = select("u_line_buffer_l0.*", 2, "level-0 SRAMs")
        level1 = select("u_line_buffer_l1.*", 1, "level-1 SRAMs")
        if level0:
            facing(level0[0], level0[1], "level-0 pair")
        if level1:
            facing_side(level1, "south", "level-1 SRAM")
        if level0 and level1:
            below = [name for name in level0 if boxes[name][1] < boxes[level1[0]][3]]
            if below:
                problems.append(f"level-0 pair: {listed(below)} not north of the level-1 SRAM {level1[0]}")
        arranged = "the level-0 pair faces across its channel north of the level-1 SRAM, which faces south"
    else:
        pairs = setting(values, "floorplan(pairs)", settings_path, "list")
        sum_bank = setting(values, "floorplan(sum_bank)", settings_path)
        count_bank = setting(values, "floorplan(count_bank)", settings_path)
        for pair in pairs:
            upper = select(f"*{pair}.{sum_bank}.*", 1, f"{pair} sum banks")
            lower = select(f"*{pair}.{count_bank}.*", 1, f"{pair} count banks")
            if upper and lower:
                facing(upper[0], lower[0], f"pair {pair}")
        for block in plan["blocks"]:
            engines = [name for name in macros if design.components[name][0] == block]
            if len(engines) != 4:
                problems.append(f"{len(engines)} {block} instances, planned 4")
            facing_side(engines, "south", block)
        widths = check_block_row(plan, design, boxes, problems)
        arranged = (f"the {len(pairs)} bank pairs face across their channels, the engines face south in one row "
                    f"on the north core edge, two each side of the banks, with plain channels of "
                    f"{', '.join(f'{width:.2f}' for width in widths) or 'none'} um")

    # No SRAM pin edge against another macro's body
    for name in macros:
        if masters[design.components[name][0]].name in plan["blocks"] or sides[name] is None:
            continue
        ahead = [(in_front(boxes[name], sides[name], boxes[other]), other)
                 for other in macros if other != name]
        ahead = [item for item in ahead if item[0] is not None]
        if ahead:
            _gap, nearest = min(ahead)
            if sides[nearest] != OPPOSITE[sides[name]] or \
               in_front(boxes[nearest], sides[nearest], boxes[name]) is None:
                problems.append(f"{name} turns its pins {sides[name]} onto the body of {nearest}")

    if problems:
        for problem in problems:
            report.result(False, "macros", problem)
    else:
        report.result(True, "macros", f"{len(macros)} macros: {arranged}, and no SRAM's pins face a macro body")


class Netlist:
    """Connectivity of the placed DEF, with the LEF's pin directions."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
        self.clock_cache = {}

    def master(self, instance):
        return self.masters[self.design.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design.pins[pin]["direction"] == "INPUT" else "INPUT"
        return self.master(instance).pins.get(pin, {}).get("direction")

    def driver(self, net):
        drivers = [item for item in self.design.nets.get(net, []) if self.direction(*item) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def passes(self, instance):
        """A buffer, inverter or delay cell: one signal input and one output."""
        master = self.master(instance)
        if not master.is_core or {"CLK", "SCD"} & set(master.pins):
            return None
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def clock_source(self, net, depth=0):
        """The port whose clock reaches a net through buffers and clock gates."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        source = None
        driver = self.driver(net)
        if driver is not None and depth < 200:
            instance, pin = driver
            if instance == "PIN":
                source = pin
            elif "GCLK" in self.master(instance).pins and pin == "GCLK":
                upstream = self.pin_net.get((instance, "CLK"))
                source = self.clock_source(upstream, depth + 1) if upstream else None
            elif self.passes(instance):
                upstream = self.pin_net.get((instance, self.passes(instance)[0]))
                source = self.clock_source(upstream, depth + 1) if upstream else None
        self.clock_cache[net] = source
        return source


SPARE_PREFIX = "spare_c"


def is_scan_flop(master):
    return master.is_core and "SCD" in master.pins and "SCE" in master.pins


def is_flop(master):
    return master.is_core and "CLK" in master.pins and "GCLK" not in master.pins and \
        ("Q" in master.pins or "Q_N" in master.pins)


def check_chains(report, plan, values, settings_path, design, masters):
    flops = [name for name, component in design.components.items() if is_flop(masters[component[0]])]
    scan_flops = [name for name in flops if is_scan_flop(masters[design.components[name][0]])]
    # Spare flops stay off the chains, so they count apart
    spare_flops = sorted(name for name in scan_flops if name.startswith(SPARE_PREFIX))
    scan_flops = [name for name in scan_flops if not name.startswith(SPARE_PREFIX)]
    netlist = Netlist(design, masters)
    plain = sorted(set(flops) - set(scan_flops) - set(spare_flops))

    if not scan_flops:
        report.result(False, "chains", f"no scan flop among {len(flops)} flops, so the DEF is from before the "
                                       f"scan swap")
        return
    tied = [name for name in scan_flops
            if netlist.pin_net.get((name, "SCD")) is not None and
            netlist.pin_net.get((name, "SCD")) == netlist.pin_net.get((name, "D"))]
    if len(tied) == len(scan_flops):
        report.result(False, "chains", f"{len(scan_flops)} scan flops, none stitched (scan input on D), so the "
                                       f"DEF is from before the stitch")
        return
    if plain:
        report.result(False, "chains", f"{len(plain)} flops have no scan input, so scan is not full: {listed(plain)}")

    no_end = setting(values, "scan(no_chain_end)", settings_path)
    planned_pairs = setting(values, "scan(chains)", settings_path, "list")
    chained = set()
    chains = []
    problems = []
    scan_inputs = sorted((name for name in design.pins if fnmatch.fnmatchcase(name, "scan_in*")),
                         key=lambda text: int(text.split("[")[1].rstrip("]")) if "[" in text else -1)
    for port in scan_inputs:
        net = design.pins[port]["net"]
        clocks, count, last, end = set(), 0, None, None
        visited = set()
        while net is not None and end is None:
            if net in visited:
                problems.append(f"chain from {port} loops at net {net}")
                break
            visited.add(net)
            frontier, steps = [net], []
            while frontier:
                current = frontier.pop()
                for instance, pin in design.nets.get(current, []):
                    if instance == "PIN":
                        if fnmatch.fnmatchcase(pin, "scan_out*"):
                            steps.append(("end", pin))
                        continue
                    master = netlist.master(instance)
                    if is_scan_flop(master) and pin == "SCD":
                        steps.append(("flop", instance))
                    elif master.name in plan["blocks"] and fnmatch.fnmatchcase(pin, "scan_in*"):
                        steps.append(("block", (instance, pin)))
                    elif netlist.passes(instance) and pin == netlist.passes(instance)[0]:
                        output = netlist.pin_net.get((instance, netlist.passes(instance)[1]))
                        if output is not None and output not in visited:
                            visited.add(output)
                            frontier.append(output)
            if len(steps) != 1:
                where = "nothing" if not steps else listed([str(step[1]) for step in steps])
                after = f"{last}, element {count}" if last else "the port"
                problems.append(f"chain from {port} continues to {where} after {after} (net {net})")
                break
            kind, item = steps[0]
            if kind == "end":
                end = item
            elif kind == "flop":
                count += 1
                last = item
                chained.add(item)
                clocks.add(netlist.clock_source(netlist.pin_net.get((item, "CLK"))))
                net = netlist.pin_net.get((item, "Q"))
            else:
                instance, pin = item
                count += 1
                last = f"{instance}/{pin.replace('scan_in', 'scan_out')}"
                clock_pin = plan["blocks"][netlist.master(instance).name]["clock_pin"]
                clocks.add(netlist.clock_source(netlist.pin_net.get((instance, clock_pin))))
                net = netlist.pin_net.get((instance, pin.replace("scan_in", "scan_out")))
                if net is None:
                    problems.append(f"chain from {port} ends at {instance}/{pin.replace('scan_in', 'scan_out')}, "
                                    f"which drives nothing")
        if end is None:
            continue
        chains.append((port, end, count, clocks, last))
        if end != port.replace("scan_in", "scan_out"):
            problems.append(f"chain from {port} ends at {end}")
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {port} to {end} is clocked by {', '.join(sorted(map(str, clocks)))}")
        if last is not None and fnmatch.fnmatchcase(last, no_end):
            problems.append(f"chain {port} to {end} ends on {last}, a synchronizer stage")

    if len(scan_inputs) != plan["chains"]:
        problems.append(f"{len(scan_inputs)} scan inputs, planned {plan['chains']} chains")
    if len(chains) != plan["chains"]:
        problems.append(f"{len(chains)} complete chains, planned {plan['chains']}")
    for clock, ports in zip(planned_pairs[0::2], planned_pairs[1::2]):
        for scan_in in tcl_list(ports)[0::2]:
            found = [chain for chain in chains if chain[0] == scan_in]
            if not found:
                problems.append(f"the settings' chain {scan_in} on {clock} is not complete")
            elif len(found[0][3]) == 1 and found[0][3] != {clock}:
                problems.append(f"chain {scan_in} to {found[0][1]} is clocked by {found[0][3].copy().pop()}, "
                                f"planned {clock}")
    loose = sorted(set(scan_flops) - chained)
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain: {listed(loose)}")
    spares_chained = sorted(set(spare_flops) & chained)
    if spares_chained:
        problems.append(f"{len(spares_chained)} spare flops are on a chain: {listed(spares_chained)}")
    elif spare_flops:
        report.note("chains", f"{len(spare_flops)} spare flops, on no chain")

    for problem in problems:
        report.result(False, "chains", problem)
    if not problems:
        lengths = ", ".join(f"{chain[2]}" for chain in chains)
        report.result(True, "chains", f"{len(chains)} chains, one clock each ({lengths} elements)")


def check_layers(report, plan, level, tech, tech_path, design):
    layers = setting(tech, "tech(layers)", tech_path, "list")
    signal = setting(tech, f"tech({level},signal_layers)", tech_path, "list")
    grid = setting(tech, f"tech({level},grid_layers)", tech_path, "list")
    problems = []
    for layer in plan["signal_layers"] + [plan["top_supply_layer"]]:
        if layer not in layers:
            raise Unreadable(f"{tech_path}: tech(layers) lacks {layer}")
    supply = layers[:layers.index(plan["top_supply_layer"]) + 1]

    if signal != plan["signal_layers"]:
        problems.append(f"the flow routes signals on {' '.join(signal)}, planned {' '.join(plan['signal_layers'])}")
    if set(grid) - set(supply):
        problems.append(f"the flow's grid uses {' '.join(sorted(set(grid) - set(supply)))}, "
                        f"above {plan['top_supply_layer']}")

    pin_layers = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            if shape[0] not in plan["signal_layers"]:
                pin_layers.setdefault(shape[0], []).append(name)
    for layer, names in sorted(pin_layers.items()):
        problems.append(f"{len(names)} signal pins on {layer}: {listed(names)}")

    routed = {name: used for name, used in design.net_layers.items() if used}
    for name, used in sorted(routed.items()):
        if used - set(plan["signal_layers"]):
            problems.append(f"signal net {name} has wires on {' '.join(sorted(used - set(plan['signal_layers'])))}")
    for name, used in sorted(design.special_layers.items()):
        if used - set(supply):
            problems.append(f"supply net {name} has wires on {' '.join(sorted(used - set(supply)))}")

    for problem in problems[:20]:
        report.result(False, "layers", problem)
    if len(problems) > 20:
        report.result(False, "layers", f"and {len(problems) - 20} more")
    if not problems:
        report.result(True, "layers", f"signals on {signal[0]} to {signal[-1]}, supplies up to "
                                      f"{plan['top_supply_layer']} ({len(routed)} routed signal nets)")
    if not routed:
        report.note("layers", "no signal net is routed in this DEF, so only pins and supply wires were judged")


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/detail_place.def)")
    parser.add_argument("--netlist", help="synthesized netlist (default build/LEVEL/synth.v)")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--tech", default="build/tech/tech.tcl", help="technology set-up of the flow")
    parser.add_argument("--lef", action="append", default=[], help="a hardened block's LEF, in place of the plan's")
    arguments = parser.parse_args()

    level = arguments.level
    plan = PLANS[level]
    def_path = arguments.def_path or f"build/{level}/detail_place.def"
    netlist_path = arguments.netlist or f"build/{level}/synth.v"
    settings_path = arguments.settings or f"flow/{level}/settings.tcl"
    report = Report()
    print(f"floorplan check of {level}: {def_path}, {netlist_path}, {settings_path}")

    try:
        tech = read_tcl_settings(arguments.tech)
        values = read_tcl_settings(settings_path)
        masters, sites = {}, {}
        block_lefs = arguments.lef or [block["lef"] for block in plan["blocks"].values()]
        for path in setting(tech, "tech(cell_lef)", arguments.tech, "list") + \
                setting(tech, "tech(macro_lef)", arguments.tech, "list") + block_lefs:
            read_lef(path, masters, sites)
        for block in plan["blocks"]:
            if block not in masters:
                raise Unreadable(f"no LEF defines the block {block}")
        design = read_def(def_path)
        design.sites = sites
        if design.name != level:
            raise Unreadable(f"{def_path} holds {design.name}, not {level}")
        missing = sorted({component[0] for component in design.components.values()} - set(masters))
        if missing:
            raise Unreadable(f"{def_path}: cells in no LEF: {listed(missing)}")
        netlist = read_netlist(netlist_path, level)
    except Unreadable as error:
        report.error("inputs", str(error))
        print(f"FLOORPLAN FAIL {level}: an input could not be read")
        return 1
    except (ValueError, IndexError) as error:
        report.error("inputs", f"an input ends early or holds an unparsed line ({error})")
        print(f"FLOORPLAN FAIL {level}: an input could not be read")
        return 1

    checks = [
        ("utilization", lambda: check_utilization(report, plan,
                                                  setting(values, "floorplan(utilization)", settings_path, "number"),
                                                  design, masters, sites, netlist)),
        ("keep-out", lambda: check_halos(report, setting(values, "floorplan(halo)", settings_path, "number"),
                                         design, masters, sites)),
        ("pins", lambda: check_pins(report, plan, design)),
        ("macros", lambda: check_macros(report, plan, level, values, settings_path, design, masters)),
        ("chains", lambda: check_chains(report, plan, values, settings_path, design, masters)),
        ("layers", lambda: check_layers(report, plan, level, tech, arguments.tech, design)),
    ]
    for name, check in checks:
        try:
            check()
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            report.error(name, f"could not run: {error}")

    print(f"FLOORPLAN {'FAIL' if report.failed else 'PASS'} {level}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

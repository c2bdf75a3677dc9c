#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# view_check.py
# Checks of the hand-off views of one level
# ---------------------------------------------------------------------------

import argparse
import bisect
import hashlib
import json
import math
import os
import re
import sys


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no file {path} ({error.strerror})")
    if not text.strip():
        fail(f"no file {path} (empty)")
    return text


# ===========================================================================
# Liberty
# ===========================================================================
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            fail(f"{path}:{line}: unparsed text {text[position:match.start()][:40]!r}")
        token = match.group()
        position = match.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            line += token.count("\n")
            continue
        tokens.append((token, line))
        line += token.count("\n")
    if position != len(text):
        fail(f"{path}:{line}: unparsed text {text[position:][:40]!r}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            fail(f"{path}: the file ends before '{value}'")
        if tokens[index][0] != value:
            fail(f"{path}:{tokens[index][1]}: expected '{value}', found '{tokens[index][0]}'")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            index += 1
            if index >= len(tokens):
                fail(f"{path}:{line}: statement {name} ends the file")
            token = tokens[index][0]
            if token == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] not in (";", "}"):
                    value.append(unquote(tokens[index][0]))
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                group.attributes[name] = " ".join(value)
            elif token == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(unquote(tokens[index][0]))
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(name, args)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                fail(f"{path}:{line}: unparsed statement {name} {token}")

    root = Group("file", [])
    statements(root)
    if index != len(tokens):
        fail(f"{path}:{tokens[index][1]}: unmatched '}}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def liberty_cell(path, cell_name):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")
    return library, cells[0]


def bus_bits(library, bus, path):
    types = {group.name(): group for group in library.children("type")}
    type_name = bus.attributes.get("bus_type", "")
    if type_name not in types:
        fail(f"{path}: bus {bus.name()} has no type {type_name!r}")
    kind = types[type_name]
    try:
        first = int(kind.attributes["bit_from"])
        last = int(kind.attributes["bit_to"])
    except (KeyError, ValueError):
        fail(f"{path}: type {type_name} has no bit_from and bit_to")
    step = 1 if last >= first else -1
    return [f"{bus.name()}[{bit}]" for bit in range(first, last + step, step)]


def liberty_pins(library, cell, path):
    """Signal pins with their direction, and each pin's group."""
    pins = {}
    groups = {}
    for pin in cell.children("pin"):
        direction = pin.attributes.get("direction")
        if direction is None:
            fail(f"{path}: pin {pin.name()} has no direction")
        pins[pin.name()] = direction
        groups[pin.name()] = pin
    for bus in cell.children("bus"):
        direction = bus.attributes.get("direction")
        bits = bus_bits(library, bus, path)
        inner = {pin.name(): pin for pin in bus.children("pin")}
        for bit in bits:
            pin = inner.get(bit)
            bit_direction = pin.attributes.get("direction", direction) if pin else direction
            if bit_direction is None:
                fail(f"{path}: bus bit {bit} has no direction")
            pins[bit] = bit_direction
            if pin is not None:
                groups[bit] = pin
        for name in inner:
            if name not in bits:
                fail(f"{path}: pin {name} lies outside the range of bus {bus.name()}")
    return pins, groups


# ===========================================================================
# LEF and netlist
# ===========================================================================
def lef_pins(path, macro):
    pins = {}
    uses = {}
    inside = False
    found = False
    pin = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if not inside:
            if words[0] == "MACRO" and len(words) > 1 and words[1] == macro:
                inside = found = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro and pin is None:
            inside = False
            continue
        if pin is None:
            if words[0] == "PIN":
                if len(words) < 2:
                    fail(f"{path}:{number}: PIN without a name")
                pin = words[1]
                pins[pin] = None
                uses[pin] = "SIGNAL"
            continue
        if words[0] == "END":
            if len(words) > 1 and words[1] == pin:
                if pins[pin] is None:
                    fail(f"{path}:{number}: pin {pin} has no DIRECTION")
                pin = None
            continue
        if words[0] == "DIRECTION" and len(words) > 1:
            pins[pin] = words[1].lower()
        elif words[0] == "USE" and len(words) > 1:
            uses[pin] = words[1].upper()
    if not found:
        fail(f"{path}: no MACRO {macro}")
    if inside or pin is not None:
        fail(f"{path}: MACRO {macro} does not end")
    signals = {name: direction for name, direction in pins.items()
               if uses[name] not in ("POWER", "GROUND")}
    return signals, {name for name in pins if uses[name] in ("POWER", "GROUND")}


VERILOG_DECLARATION = re.compile(r"^(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$",
                                 re.S)


def netlist_pins(path, module):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        fail(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body_end = text.find("endmodule", match.end())
    if body_end < 0:
        fail(f"{path}: module {module} does not end")
    pins = {}
    declared = set()
    for statement in text[match.end():body_end].split(";"):
        statement = " ".join(statement.split())
        declaration = VERILOG_DECLARATION.match(statement)
        if not declaration:
            continue
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", name):
                fail(f"{path}: unparsed port declaration '{statement}'")
            declared.add(name)
            if high is None:
                pins[name] = direction
            else:
                first, last = int(high), int(low)
                step = 1 if last >= first else -1
                for bit in range(first, last + step, step):
                    pins[f"{name}[{bit}]"] = direction
    missing = [name for name in header if name not in declared]
    if missing:
        fail(f"{path}: ports without a direction: {' '.join(missing[:5])}")
    extra = declared - set(header)
    if extra:
        fail(f"{path}: declared ports outside the port list: {' '.join(sorted(extra)[:5])}")
    return pins


# ===========================================================================
# Pins and directions
# ===========================================================================
def compare_pins(reference_name, reference, other_name, other):
    differences = []
    for pin in sorted(set(reference) | set(other)):
        if pin not in other:
            differences.append(f"{pin}: {reference[pin]} in {reference_name}, missing in {other_name}")
        elif pin not in reference:
            differences.append(f"{pin}: missing in {reference_name}, {other[pin]} in {other_name}")
        elif reference[pin] != other[pin]:
            differences.append(f"{pin}: {reference[pin]} in {reference_name}, {other[pin]} in {other_name}")
    return differences


def check_pins(args):
    lef, supplies = lef_pins(args.lef, args.level)
    netlist = netlist_pins(args.netlist, args.level)
    views = [("lef", args.lef, lef)]
    for path in args.liberty:
        library, cell = liberty_cell(path, args.level)
        pins, _ = liberty_pins(library, cell, path)
        pg_pins = {group.name() for group in cell.children("pg_pin")}
        if pg_pins != supplies:
            fail(f"{path}: supply pins {' '.join(sorted(pg_pins))} against the LEF's {' '.join(sorted(supplies))}")
        views.append((path.rsplit("/", 1)[-1], path, pins))
    lines = [f"{'level':<40} {args.level}", f"{'netlist_pins':<40} {len(netlist)}",
             f"{'netlist_inputs':<40} {sum(1 for d in netlist.values() if d == 'input')}",
             f"{'netlist_outputs':<40} {sum(1 for d in netlist.values() if d == 'output')}",
             f"{'supply_pins':<40} {' '.join(sorted(supplies))}"]
    failures = 0
    for name, path, pins in views:
        differences = compare_pins("the netlist", netlist, name, pins)
        lines.append(f"{'pins ' + name:<40} {len(pins)}")
        lines.append(f"{'differences ' + name:<40} {len(differences)}")
        for difference in differences[:20]:
            lines.append(f"  {difference}")
        failures += len(differences)
    lines.append(f"{'result':<40} {'pass' if failures == 0 else 'FAIL'}")
    write_report(args.report, lines)
    if failures:
        fail(f"{args.level}: {failures} pin differences between the netlist and the views")


# ===========================================================================
# Clock-to-output by corner
# ===========================================================================
def numbers(text, path, what):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        fail(f"{path}: unparsed numbers in {what}: {text[:40]!r}")


def table(library, group, path, what):
    """(index_1, index_2, rows) of a delay table, from its template."""
    templates = {template.name(): template for template in library.children("lu_table_template")}
    values = group.complex.get("values")
    if not values:
        fail(f"{path}: {what} has no values")
    rows = [numbers(row, path, what) for row in values[0]]
    indexes = []
    for key in ("index_1", "index_2"):
        if key in group.complex:
            indexes.append(numbers(group.complex[key][0][0], path, what))
        elif group.name() in templates and key in templates[group.name()].complex:
            indexes.append(numbers(templates[group.name()].complex[key][0][0], path, what))
        elif group.name() != "scalar":
            indexes.append(None)
    while indexes and indexes[-1] is None:
        indexes.pop()
    if None in indexes:
        fail(f"{path}: {what} has no index")
    if len(indexes) == 0:
        first, second = [0.0], [0.0]
    elif len(indexes) == 1:
        first, second = [0.0], indexes[0]
    else:
        first, second = indexes
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        fail(f"{path}: {what} does not fit its index")
    return first, second, rows


def lookup(first, second, rows, x, y):
    def span(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        low, high = index[position], index[position + 1]
        return position, position + 1, (value - low) / (high - low)
    i0, i1, fx = span(first, x)
    j0, j1, fy = span(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


def output_arcs(path, level):
    """Delay tables of every arc that ends at an output pin, by key."""
    library, cell = liberty_cell(path, level)
    pins, groups = liberty_pins(library, cell, path)
    arcs = {}
    for pin, direction in pins.items():
        if direction != "output":
            continue
        if pin not in groups:
            fail(f"{path}: output {pin} has no pin group")
        seen = {}
        for timing in groups[pin].children("timing"):
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            if related is None:
                fail(f"{path}: an arc of {pin} has no related_pin")
            bound = "early" if "sdf_cond" in timing.attributes else "late"
            key = (pin, related, kind, bound)
            if key in seen:
                fail(f"{path}: two {bound} {kind} arcs from {related} to {pin}")
            seen[key] = True
            for delay in ("cell_rise", "cell_fall"):
                tables = timing.children(delay)
                if len(tables) != 1:
                    fail(f"{path}: {bound} {kind} arc from {related} to {pin} has {len(tables)} {delay} tables")
                arcs[key + (delay,)] = table(library, tables[0], path, f"{delay} of {related} to {pin}")
    if not arcs:
        fail(f"{path}: no arc ends at an output of {level}")
    return arcs


def check_corners(args):
    corners = ("slow", "typical", "fast")
    arcs = {corner: output_arcs(getattr(args, corner), args.level) for corner in corners}
    keys = set(arcs["slow"])
    for corner in corners[1:]:
        if set(arcs[corner]) != keys:
            missing = sorted(keys ^ set(arcs[corner]))
            fail(f"{args.level}: the {corner} view's output arcs differ from the slow view's, "
                 f"for example {' '.join(map(str, missing[0]))}")
    worst_fast = 0.0
    worst_typical = 0.0
    least_step = math.inf
    failures = []
    for key in sorted(keys):
        first, second, rows = arcs["slow"][key]
        for i, x in enumerate(first):
            for j, y in enumerate(second):
                slow = rows[i][j]
                typical = lookup(*arcs["typical"][key], x, y)
                fast = lookup(*arcs["fast"][key], x, y)
                if slow <= 0:
                    failures.append(f"{' '.join(key)} at ({x:g}, {y:g}): slow {slow:.4f} ns is not positive")
                    continue
                worst_fast = max(worst_fast, fast / slow)
                worst_typical = max(worst_typical, typical / slow)
                least_step = min(least_step, (typical - fast) / slow)
                if fast > args.max_fast_ratio * slow:
                    failures.append(f"{' '.join(key)} at ({x:g}, {y:g}): fast {fast:.4f} ns against "
                                    f"slow {slow:.4f} ns")
                elif not fast < typical < slow:
                    failures.append(f"{' '.join(key)} at ({x:g}, {y:g}): typical {typical:.4f} ns is not "
                                    f"between fast {fast:.4f} and slow {slow:.4f} ns")
    outputs = {key[0] for key in keys}
    lines = [f"{'level':<28} {args.level}",
             f"{'outputs':<28} {len(outputs)}",
             f"{'arc_tables':<28} {len(keys)}",
             f"{'max_fast_ratio_limit':<28} {args.max_fast_ratio:.2f}",
             f"{'worst_fast_ratio':<28} {worst_fast:.3f}",
             f"{'worst_typical_ratio':<28} {worst_typical:.3f}",
             f"{'least_typical_fast_step':<28} {least_step:.3f}",
             f"{'failing_entries':<28} {len(failures)}"]
    lines += [f"  {failure}" for failure in failures[:20]]
    lines.append(f"{'result':<28} {'pass' if not failures else 'FAIL'}")
    write_report(args.report, lines)
    if failures:
        fail(f"{args.level}: {len(failures)} clock-to-output entries where the corners do not differ "
             f"as they should (fast at most {args.max_fast_ratio:g} of slow, typical between)")


# ===========================================================================
# Wrapper netlist of a timing model
# ===========================================================================
def write_wrapper(args):
    library, cell = liberty_cell(args.liberty, args.level)
    pins, _ = liberty_pins(library, cell, args.liberty)
    ports = {}
    for pin, direction in pins.items():
        name, _, bit = pin.partition("[")
        ports.setdefault(name, [direction, []])
        if bit:
            ports[name][1].append(int(bit.rstrip("]")))
    lines = [f"// generated by scripts/view_check.py wrapper from {args.liberty.rsplit('/', 1)[-1]}",
             f"module {args.module} ({', '.join(sorted(ports))});"]
    for name in sorted(ports):
        direction, bits = ports[name]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    connections = [f"    .{name}({name})" for name in sorted(ports)]
    lines.append(f"  {args.level} u_view (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ===========================================================================
# Model against flat timing
# ===========================================================================
def read_figures(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] not in ("setup", "hold"):
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
        if words[3] == "none":
            figures[(words[0], words[1], words[2])] = None
            continue
        try:
            figures[(words[0], words[1], words[2])] = float(words[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack '{words[3]}'")
    if not figures:
        fail(f"{path}: no figures")
    return figures


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"no file {path} ({error.strerror})")
    return digest.hexdigest()


def check_flat(args):
    flat = read_figures(args.flat)
    model = read_figures(args.model)
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        fail(f"{args.corner}: the flat and model runs time different ports, for example {' '.join(missing[0])}")
    worst = {}
    failures = []
    untimed = []
    for key in sorted(flat):
        check, port, direction = key
        if flat[key] is None or model[key] is None:
            if flat[key] is None and model[key] is None:
                untimed.append(key)
            else:
                failures.append(f"{check} {direction} {port}: model {model[key]} ns, flat {flat[key]} ns")
            continue
        difference = model[key] - flat[key]
        group = (check, direction)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port)
        if abs(difference) > args.bound:
            failures.append(f"{check} {direction} {port}: model {model[key]:.3f} ns, flat {flat[key]:.3f} ns")
    lines = [f"{'corner':<28} {args.corner}"]
    for path in args.inputs:
        lines.append(f"{'input':<28} {file_digest(path)[:16]} {path}")
    lines += [f"{'ports':<28} {len({key[1] for key in flat})}",
             f"{'bound_ns':<28} {args.bound:.3f}"]
    for (check, direction), (difference, port) in sorted(worst.items()):
        lines.append(f"{check + '_' + direction + '_worst_ns':<28} {difference:+.3f} {port}")
    differences = sorted((model[key] - flat[key], key) for key in flat
                         if flat[key] is not None and model[key] is not None)
    if not differences:
        fail(f"{args.corner}: no port check is timed on both sides")
    lines.append(f"{'untimed_on_both_sides':<28} {len(untimed)} "
                 f"{' '.join(sorted({key[1] for key in untimed}))}".rstrip())
    lines.append(f"{'most_pessimistic_ns':<28} {differences[0][0]:+.3f} {' '.join(differences[0][1])}")
    lines.append(f"{'most_optimistic_ns':<28} {differences[-1][0]:+.3f} {' '.join(differences[-1][1])}")
    lines.append(f"{'outside_bound':<28} {len(failures)}")
    lines += [f"  {failure}" for failure in failures[:20]]
    lines.append(f"{'result':<28} {'pass' if not failures else 'FAIL'}")
    write_report(args.report, lines)
    if failures:
        fail(f"{args.corner}: {len(failures)} port slacks of the model differ from flat timing "
             f"by more than {args.bound:g} ns")


# ===========================================================================
# Exceptions that timing models leave out
# ===========================================================================
EXCEPTION_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")


def drop_exceptions(args):
    kept = []
    dropped = []
    for number, line in enumerate(read_text(args.sdc).splitlines(), 1):
        words = line.split()
        if words and words[0] in EXCEPTION_COMMANDS:
            if line.rstrip().endswith("\\"):
                fail(f"{args.sdc}:{number}: an exception continued on the next line is not read")
            if "-to" in words or "-through" in words:
                dropped.append(f"{number}: {' '.join(words)}")
                continue
        kept.append(line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    lines = [f"{'sdc':<28} {args.sdc}", f"{'dropped':<28} {len(dropped)}"] + [f"  {line}" for line in dropped]
    write_report(args.report, lines)


def compare_ports(args):
    full = read_figures(args.full)
    reduced = read_figures(args.reduced)
    if set(full) != set(reduced):
        missing = sorted(set(full) ^ set(reduced))
        fail(f"the two runs time different ports, for example {' '.join(missing[0])}")
    changed = []
    for key in sorted(full):
        a, b = full[key], reduced[key]
        if (a is None) != (b is None) or (a is not None and abs(a - b) > args.bound):
            changed.append(f"{' '.join(key)}: {a} ns with every exception, {b} ns without")
    timed = sum(1 for value in full.values() if value is not None)
    lines = [f"{'corner':<28} {args.corner}",
             f"{'port_checks':<28} {len(full)}",
             f"{'port_checks_timed':<28} {timed}",
             f"{'changed':<28} {len(changed)}"] + [f"  {line}" for line in changed[:20]]
    lines.append(f"{'result':<28} {'pass' if not changed else 'FAIL'}")
    write_report(args.report, lines)
    if not timed:
        fail(f"{args.corner}: no port path is timed")
    if changed:
        fail(f"{args.corner}: {len(changed)} port slacks change without the exceptions that the models leave out")


# ===========================================================================
# Sign-off's extraction of each corner
# ===========================================================================
SIGNOFF_CORNER_PREFIX = {"slow": "slow_", "typical": "typ_", "fast": "fast_"}


def signoff_spef(args):
    try:
        with open(args.signoff_report) as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        fail(f"no sign-off report {args.signoff_report} ({error})")
    if args.def_key not in inputs:
        fail(f"{args.signoff_report} names no input {args.def_key}")
    if inputs[args.def_key] != file_digest(args.def_file):
        fail(f"{args.signoff_report} was made from another {args.def_key} than {args.def_file}")
    folder = os.path.join(args.out, args.level)
    os.makedirs(folder, exist_ok=True)
    for corner in args.corners:
        prefix = SIGNOFF_CORNER_PREFIX.get(corner)
        if prefix is None:
            fail(f"no sign-off corner for {corner}")
        try:
            found = sorted(name for name in os.listdir(args.parasitics)
                           if name.startswith(prefix) and name.endswith(".spef"))
        except OSError as error:
            fail(f"no folder {args.parasitics} ({error.strerror})")
        if len(found) != 1:
            fail(f"{len(found)} {prefix}*.spef files in {args.parasitics}, expected one")
        link = os.path.join(folder, f"{args.level}_{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(args.parasitics, found[0])), link)
        print(f"{args.level} {corner}: {os.path.join(args.parasitics, found[0])}")


# ===========================================================================
# Main
# ===========================================================================
def write_report(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins")
    pins.add_argument("--level", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--liberty", required=True, nargs="+")
    pins.add_argument("--report", required=True)

    corners = commands.add_parser("corners")
    corners.add_argument("--level", required=True)
    corners.add_argument("--slow", required=True)
    corners.add_argument("--typical", required=True)
    corners.add_argument("--fast", required=True)
    corners.add_argument("--max-fast-ratio", type=float, required=True)
    corners.add_argument("--report", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--level", required=True)
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--output", required=True)

    flat = commands.add_parser("flat")
    flat.add_argument("--corner", required=True)
    flat.add_argument("--flat", required=True)
    flat.add_argument("--model", required=True)
    flat.add_argument("--bound", type=float, required=True)
    flat.add_argument("--inputs", nargs="*", default=[])
    flat.add_argument("--report", required=True)

    exceptions = commands.add_parser("exceptions")
    exceptions.add_argument("--sdc", required=True)
    exceptions.add_argument("--output", required=True)
    exceptions.add_argument("--report", required=True)

    ports = commands.add_parser("ports")
    ports.add_argument("--corner", required=True)
    ports.add_argument("--full", required=True)
    ports.add_argument("--reduced", required=True)
    ports.add_argument("--bound", type=float, required=True)
    ports.add_argument("--report", required=True)

    spef = commands.add_parser("signoff-spef")
    spef.add_argument("--level", required=True)
    spef.add_argument("--signoff-report", required=True)
    spef.add_argument("--def-key", required=True)
    spef.add_argument("--def-file", required=True)
    spef.add_argument("--parasitics", required=True)
    spef.add_argument("--corners", nargs="+", required=True)
    spef.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"pins": check_pins, "corners": check_corners, "wrapper": write_wrapper, "flat": check_flat,
         "exceptions": drop_exceptions, "ports": compare_ports, "signoff-spef": signoff_spef}[args.command](args)
    except CheckError as error:
        print(f"Error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

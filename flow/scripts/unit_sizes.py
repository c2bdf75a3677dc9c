#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# unit_sizes.py
# Cells and area by unit of a level
# ---------------------------------------------------------------------------
"""Size table by unit, from a netlist whose units were kept as modules.

Usage:
  unit_sizes.py table --level LEVEL --units CSV --netlist KEPT.v --flat FLAT.v
                      --commit HASH [--block NAME] LIBERTY.. > TABLE
  unit_sizes.py splice --table TABLE --document RST [--check]

table: every instance at the top of the kept netlist must fall in exactly
one row of the units file (a row whose instances are "-" takes the level's
own cells).  A row whose instance names hold a dot, such as
u_grid_arbiter.u_bank_rmw*, shows a part of the row above and is left out
of the sums.  A row of several instances of one module is labelled with
their number.  Flops of each row are compared with the registers of the flat
netlist under the same instance names.  A cell that no Liberty file
describes stops the table.

splice: the table replaces the lines between the document's markers
".. unit-sizes LEVEL begin" and ".. unit-sizes LEVEL end"; with --check the
document is left alone and any difference but in the comment, which names
the commit, fails.
"""

import argparse
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_report import CLASSES, liberty_areas  # noqa: E402

# Classes of the table, from cell_report's classes
GROUPS = {
    "scan flops":  "flops",
    "flops":       "flops",
    "latches":     "flops",
    "buffers":     "buffers",
    "inverters":   "buffers",
    "delay cells": "buffers",
    "clock gates": "logic",
    "tie cells":   "logic",
}
GROUP_NAMES = ("flops", "logic", "buffers")
REASON_WIDTH = 36
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    sys.exit(f"Error: unit_sizes.py: {message}")


def base_name(module):
    """A kept module's name without the suffixes of its variants."""
    return re.split(r"__|\$", module)[0]


def group_of(master):
    for label, pattern in CLASSES:
        if re.match(pattern, master):
            return GROUPS[label]
    return "logic"


def clean(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)


def read_modules(path):
    """Module name to its list of (master, instance) pairs."""
    text = clean(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        instances = []
        for master, instance in re.findall(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\(", match.group(2), re.M):
            if master in KEYWORDS:
                continue
            instances.append((master.lstrip("\\"), instance.lstrip("\\")))
        modules[name] = instances
    if not modules:
        fail(f"no module in {path}")
    return modules


class Size:
    def __init__(self):
        self.count = dict.fromkeys(GROUP_NAMES, 0)
        self.area = dict.fromkeys(GROUP_NAMES, 0.0)
        self.srams = 0

    def add(self, other, times=1):
        for group in GROUP_NAMES:
            self.count[group] += times * other.count[group]
            self.area[group] += times * other.area[group]
        self.srams += times * other.srams

    def cells(self):
        return sum(self.count.values())

    def cell_area(self):
        return sum(self.area.values())


def module_size(name, modules, areas, blocks, memo):
    """Standard cells and SRAMs of a module and everything below it."""
    if name in memo:
        return memo[name]
    size = Size()
    for master, instance in modules[name]:
        if master in modules:
            size.add(module_size(master, modules, areas, blocks, memo))
        elif master in blocks:
            continue
        elif master not in areas:
            fail(f"cell {master} of {name}/{instance} is in no Liberty file")
        elif master.startswith("RM_"):
            size.srams += 1
        else:
            group = group_of(master)
            size.count[group] += 1
            size.area[group] += areas[master]
    memo[name] = size
    return size


def read_units(path, level):
    rows = []
    with open(path, newline="") as handle:
        for record in csv.DictReader(handle):
            if record["level"] != level:
                continue
            estimate = record["estimate"].strip()
            rows.append({
                "unit": record["unit"],
                "patterns": record["instances"].split(),
                "estimate": int(estimate) if estimate else None,
                "reason": record["reason"].strip(),
            })
    if not rows:
        fail(f"no unit of {level} in {path}")
    return rows


def flat_flops(path, areas):
    """Flop instance names of a flat netlist."""
    names = []
    modules = read_modules(path)
    if len(modules) != 1:
        fail(f"expected one flat module in {path}, found {len(modules)}")
    for master, instance in next(iter(modules.values())):
        if master in areas and group_of(master) == "flops":
            names.append(instance)
    return names


def wrap(text, width):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}".strip()
    return lines + ([line] if line else [])


def table(arguments):
    areas = liberty_areas(arguments.liberty)
    modules = read_modules(arguments.netlist)
    if arguments.level not in modules:
        fail(f"no module {arguments.level} in {arguments.netlist}")
    rows = read_units(arguments.units, arguments.level)
    blocks = set(arguments.block)
    memo = {}

    # Instances of the level's top by row
    own_rows = [row for row in rows if row["patterns"] == ["-"]]
    if len(own_rows) > 1:
        fail("more than one row takes the level's own cells")
    for row in rows:
        row["size"] = Size()
        row["instances"] = 0
        row["modules"] = set()
        row["part"] = any("." in p for p in row["patterns"])
    parts = [row for row in rows if row["part"]]
    rows_whole = [row for row in rows if not row["part"]]

    # Parts of a unit, one level below the level's top
    for row in parts:
        for master, instance in modules[arguments.level]:
            for pattern in row["patterns"]:
                outer, inner = pattern.split(".", 1)
                if master not in modules or not fnmatch.fnmatchcase(instance, outer):
                    continue
                for sub_master, sub_instance in modules[master]:
                    if sub_master in modules and fnmatch.fnmatchcase(sub_instance, inner):
                        row["size"].add(module_size(sub_master, modules, areas, blocks, memo))
                        row["instances"] += 1
                        row["modules"].add(base_name(sub_master))

    for master, instance in modules[arguments.level]:
        if master in blocks:
            continue
        matched = [row for row in rows_whole if any(fnmatch.fnmatchcase(instance, p) for p in row["patterns"])]
        if master in modules:
            if len(matched) != 1:
                fail(f"instance {instance} ({master}) matches {len(matched)} rows of {arguments.units}")
            matched[0]["size"].add(module_size(master, modules, areas, blocks, memo))
            matched[0]["instances"] += 1
            matched[0]["modules"].add(base_name(master))
        elif matched:
            fail(f"cell {instance} ({master}) matches a unit row but is no kept module")
        elif not own_rows:
            fail(f"cell {instance} ({master}) is outside every unit and no row takes the level's own cells")
        else:
            single = {arguments.level: [(master, instance)]}
            own_rows[0]["size"].add(module_size(arguments.level, single, areas, blocks, {}))
    for row in rows:
        if row["patterns"] != ["-"] and not row["instances"]:
            fail(f"unit row {row['unit']} matches no instance")

    # Flops by register name in the flat netlist
    flat_names = flat_flops(arguments.flat, areas)
    flat_size = module_size(next(iter(read_modules(arguments.flat))), read_modules(arguments.flat), areas,
                            blocks, {})
    flop_notes = []
    for row in rows:
        if row["patterns"] == ["-"]:
            patterns = [p for other in rows_whole if other is not row for p in other["patterns"]]
            flat = sum(1 for name in flat_names if not any(fnmatch.fnmatchcase(name, p + ".*") for p in patterns))
        else:
            flat = sum(1 for name in flat_names if any(fnmatch.fnmatchcase(name, p + ".*") for p in row["patterns"]))
        if flat != row["size"].count["flops"]:
            flop_notes.append(f"{row['unit']} {row['size'].count['flops']} kept, {flat} flat")

    total = Size()
    for row in rows_whole:
        total.add(row["size"])

    # Spare cells of the final layout, a class of their own
    spare_size = None
    if arguments.spares:
        spare_size = Size()
        final = read_modules(arguments.spares)
        if len(final) != 1:
            fail(f"expected one flat module in {arguments.spares}, found {len(final)}")
        spare_cells = [(master, instance) for master, instance in next(iter(final.values()))
                       if instance.startswith("spare_c")]
        if not spare_cells:
            fail(f"no spare cell in {arguments.spares}")
        spare_size.add(module_size("spares", {"spares": spare_cells}, areas, blocks, {}))

    # Table
    def figures(size):
        return (f"{size.cells():,}", f"{size.count['flops']:,}", f"{size.count['logic']:,}",
                f"{size.count['buffers']:,}", f"{size.cell_area():,.0f}", f"{size.area['flops']:,.0f}",
                f"{size.area['logic']:,.0f}", f"{size.area['buffers']:,.0f}")

    labels = []
    for row in rows:
        label = row["unit"]
        if row["instances"] > 1 and len(row["modules"]) == 1:
            label = f"{label} x {row['instances']}"
        if row["size"].srams:
            label = f"{label} ({row['size'].srams} SRAM{'s' if row['size'].srams > 1 else ''})"
        labels.append(label)
    heads = ("Unit", "Estimate", "Cells", "Flops", "Logic", "Buffers", "Area um2", "Flops um2", "Logic um2",
             "Buffers um2", "Main reason for the difference")
    numbers = [figures(row["size"]) for row in rows] + [figures(total), figures(flat_size)]
    if spare_size:
        numbers.append(figures(spare_size))
    widths = [max(12, *(len(label) for label in labels)), 8]
    widths += [max(len(heads[2 + i]), *(len(entry[i]) for entry in numbers)) for i in range(8)]
    widths += [REASON_WIDTH]
    rule = " ".join("=" * width for width in widths)

    def line(fields):
        cells = []
        for index, (field, width) in enumerate(zip(fields, widths)):
            cells.append(f"{field:<{width}}" if index in (0, len(widths) - 1) else f"{field:>{width}}")
        return " ".join(cells).rstrip()

    out = []
    out.append(".. Generated by make unit-sizes (flow/scripts/unit_sizes.py) from the synthesis of")
    out.append(f"   {arguments.level} with its units kept, sources of commit {arguments.commit}.")
    out.append("   Estimates and reasons come from flow/unit_sizes.csv.  Do not edit by hand.")
    out.append("")
    out.append(rule)
    out.append(line(heads))
    out.append(rule)
    for row, label in zip(rows, labels):
        estimate = f"{row['estimate']:,}" if row["estimate"] is not None else "-"
        reason = wrap(row["reason"], widths[-1]) or [""]
        out.append(line((label, estimate) + figures(row["size"]) + (reason[0],)))
        for more in reason[1:]:
            out.append(line(("",) * (len(widths) - 1) + (more,)))
    out.append(rule.replace("=", "-"))
    estimates = sum(row["estimate"] or 0 for row in rows_whole)
    out.append(line(("units kept", f"{estimates:,}") + figures(total) + ("",)))
    out.append(line(("flat netlist", "") + figures(flat_size) + ("",)))
    if spare_size:
        out.append(rule.replace("=", "-"))
        reason = wrap("Added at layout in clusters, inputs tied, outputs open; tie cells count as logic.",
                      widths[-1])
        out.append(line(("spare cells (layout)", "-") + figures(spare_size) + (reason[0],)))
        for more in reason[1:]:
            out.append(line(("",) * (len(widths) - 1) + (more,)))
    out.append(rule)
    print("\n".join(out))

    difference = (total.cells() - flat_size.cells()) / flat_size.cells()
    print(f"unit_sizes: {arguments.level} units kept {total.cells()} cells, flat {flat_size.cells()}, "
          f"difference {100 * difference:+.1f}%; SRAMs {total.srams} kept, {flat_size.srams} flat", file=sys.stderr)
    if flop_notes:
        print("unit_sizes: flops differ from the flat netlist's registers: " + "; ".join(flop_notes),
              file=sys.stderr)
    else:
        print("unit_sizes: every row's flops match the flat netlist's registers by name", file=sys.stderr)


def without_comments(lines):
    """The lines of a block without its comments, which name the commit."""
    kept, comment = [], False
    for line in lines:
        if line.startswith(".. "):
            comment = True
        elif not (comment and line.startswith("   ")):
            comment = False
            kept.append(line)
    return kept


def splice(arguments):
    block = open(arguments.table).read().rstrip("\n").split("\n")
    document = open(arguments.document).read().split("\n")
    level = arguments.level
    begin = f".. unit-sizes {level} begin"
    end = f".. unit-sizes {level} end"
    if document.count(begin) != 1 or document.count(end) != 1:
        fail(f"{arguments.document} must hold one '{begin}' and one '{end}' line")
    first, last = document.index(begin), document.index(end)
    if last < first:
        fail(f"'{end}' stands before '{begin}' in {arguments.document}")
    current = document[first + 1:last]
    wanted = [""] + block + [""]
    if arguments.check:
        if without_comments(current) != without_comments(wanted):
            fail(f"the {level} table of {arguments.document} differs from {arguments.table}")
        print(f"unit_sizes: the {level} table of {arguments.document} matches {arguments.table}")
        return
    document[first + 1:last] = wanted
    with open(arguments.document, "w") as handle:
        handle.write("\n".join(document))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("table")
    make.add_argument("--level", required=True)
    make.add_argument("--units", required=True)
    make.add_argument("--netlist", required=True)
    make.add_argument("--flat", required=True)
    make.add_argument("--commit", required=True)
    make.add_argument("--block", action="append", default=[])
    make.add_argument("--spares", help="final netlist whose spare cells get a row of their own")
    make.add_argument("liberty", nargs="+")
    place = commands.add_parser("splice")
    place.add_argument("--level", required=True)
    place.add_argument("--table", required=True)
    place.add_argument("--document", required=True)
    place.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    table(arguments) if arguments.command == "table" else splice(arguments)


if __name__ == "__main__":
    main()

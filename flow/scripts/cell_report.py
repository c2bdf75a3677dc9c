#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_report.py
# Cell counts and areas of a gate netlist
# ---------------------------------------------------------------------------
"""Count the cells of a flat gate netlist by class, with Liberty areas.

Usage: cell_report.py NETLIST LIBERTY.. > report
Macros (Liberty cells without a footprint in the standard-cell library,
named RM_*) are counted apart from standard cells.  A cell that no Liberty
file describes stops the report.
"""

import re
import sys

CLASSES = [
    ("scan flops",  r"sg13g2_sdf"),
    ("flops",       r"sg13g2_df"),
    ("latches",     r"sg13g2_dl[hl]"),
    ("clock gates", r"sg13g2_(s?lgcp)"),
    ("buffers",     r"sg13g2_buf_"),
    ("inverters",   r"sg13g2_inv_"),
    ("delay cells", r"sg13g2_dlygate"),
    ("tie cells",   r"sg13g2_tie"),
]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path, encoding="latin-1"):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def netlist_cells(path, known):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if len(modules) != 1:
        sys.exit(f"cell_report.py: expected one flat module in {path}, found {len(modules)}")
    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in known:
            sys.exit(f"cell_report.py: cell {master} is in no Liberty file")
        counts[master] = counts.get(master, 0) + 1
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas = liberty_areas(sys.argv[2:])
    counts = netlist_cells(sys.argv[1], areas)

    macros = {name: count for name, count in counts.items() if name.startswith("RM_")}
    cells = {name: count for name, count in counts.items() if name not in macros}
    rows = []
    for label, pattern in CLASSES:
        names = [name for name in cells if re.match(pattern, name)]
        rows.append((label, sum(cells[n] for n in names), sum(cells[n] * areas[n] for n in names)))
        for name in names:
            del cells[name]
    rows.append(("logic", sum(cells.values()), sum(count * areas[n] for n, count in cells.items())))

    cell_count = sum(row[1] for row in rows)
    cell_area = sum(row[2] for row in rows)
    macro_count = sum(macros.values())
    macro_area = sum(count * areas[n] for n, count in macros.items())
    buffers = sum(row[1] for row in rows if row[0] in ("buffers", "inverters"))
    buffer_area = sum(row[2] for row in rows if row[0] in ("buffers", "inverters"))

    print(f"# cell report of {sys.argv[1]}")
    print(f"{'class':<34} {'count':>8} {'area_um2':>12}")
    for label, count, area in rows:
        print(f"{label:<34} {count:>8} {area:>12.1f}")
    print(f"{'standard cells':<34} {cell_count:>8} {cell_area:>12.1f}")
    print(f"{'  without buffers':<34} {cell_count - buffers:>8} {cell_area - buffer_area:>12.1f}")
    for name, count in sorted(macros.items()):
        print(f"{name:<34} {count:>8} {count * areas[name]:>12.1f}")
    print(f"{'SRAMs':<34} {macro_count:>8} {macro_area:>12.1f}")
    print(f"{'total':<34} {cell_count + macro_count:>8} {cell_area + macro_area:>12.1f}")


if __name__ == "__main__":
    main()

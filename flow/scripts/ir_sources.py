#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sources.py
# Supply feed points of both levels for sign-off
# ---------------------------------------------------------------------------
"""Write the feed points of the static IR analysis of both levels.

Usage: ir_sources.py --top-def TOP.def --engine-def ENGINE.def
                     --top-out TOP.toml --engine-out ENGINE.toml [--check]

The engine is fed where the top's TopMetal2 straps cross its TopMetal1
supply pins, through the vias that the top's grid places there.  Every
engine sits at the same height, so the points are the same in each
engine's own coordinates; they are taken from the first engine.

The top is fed where the chip's TopMetal2 ring meets the ends of its
TopMetal2 straps, on the west and east edges of the die.

With --check the files are compared with what the layouts give, and any
difference fails.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    """Die, components and supply stripes of a DEF, in microns."""
    units = None
    die = None
    components = {}
    stripes = {net: [] for net in NETS}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    components[match.group(1)] = (match.group(2), float(match.group(3)),
                                                  float(match.group(4)), match.group(5))
            elif section == "specialnets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                  r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if match and net in stripes:
                    x1, y1 = float(match.group(3)), float(match.group(4))
                    x2 = x1 if match.group(5) == "*" else float(match.group(5))
                    y2 = y1 if match.group(6) == "*" else float(match.group(6))
                    stripes[net].append((match.group(1), float(match.group(2)), x1, y1, x2, y2))
    if units is None or die is None:
        sys.exit(f"ir_sources: {path} has no UNITS or DIEAREA line")
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = {name: (master, x * scale, y * scale, orient)
                  for name, (master, x, y, orient) in components.items()}
    for net in NETS:
        stripes[net] = [(layer, width * scale, x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                        for layer, width, x1, y1, x2, y2 in stripes[net]]
        if not stripes[net]:
            sys.exit(f"ir_sources: {path} has no supply stripes on {net}")
    return die, components, stripes


def horizontal(stripes, layer):
    return sorted({y1 for name, width, x1, y1, x2, y2 in stripes if name == layer and y1 == y2 and x1 != x2})


def vertical(stripes, layer):
    return sorted({x1 for name, width, x1, y1, x2, y2 in stripes if name == layer and x1 == x2 and y1 != y2})


def engine_points(top, engine):
    top_die, components, top_stripes = top
    engine_die, _, engine_stripes = engine
    engines = sorted((x, y, orient) for master, x, y, orient in components.values() if master == "stripe_engine")
    if not engines:
        sys.exit("ir_sources: the top's DEF places no stripe_engine")
    if any(orient != "N" for _, _, orient in engines) or len({y for _, y, _ in engines}) != 1:
        sys.exit("ir_sources: the engines are not all at one height in orientation N")
    origin_y = engines[0][1]
    height = engine_die[3] - engine_die[1]
    points = {}
    for net in NETS:
        rows = [y - origin_y for y in horizontal(top_stripes[net], "TopMetal2") if 0.0 < y - origin_y < height]
        columns = vertical(engine_stripes[net], "TopMetal1")
        if not rows or not columns:
            sys.exit(f"ir_sources: no TopMetal2 crossing of the engine's TopMetal1 pins on {net}")
        points[net] = [("TopMetal1", x, y) for y in rows for x in columns]
    return points


def top_points(top):
    die, _, stripes = top
    west, east = die[0] + 1.0, die[2] - 1.0
    points = {}
    for net in NETS:
        rows = horizontal(stripes[net], "TopMetal2")
        if not rows:
            sys.exit(f"ir_sources: the top has no TopMetal2 straps on {net}")
        points[net] = [("TopMetal2", x, y) for y in rows for x in (west, east)]
    return points


def render(title, text, points):
    lines = [
        "# " + "=" * 75,
        f"# {title}",
        "# " + "=" * 75,
        "# Generated by flow/scripts/ir_sources.py from the routed layouts",
        "# (make ir-sources); do not edit.",
    ]
    lines += [f"# {line}" for line in text]
    lines.append("[power]")
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in points[net]:
            lines.append(f'    ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--engine-out", required=True)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    top = read_def(arguments.top_def)
    engine = read_def(arguments.engine_def)
    files = {
        arguments.engine_out: render(
            "stripe_engine.sources.toml  Engine feed points",
            ["Where the top's TopMetal2 straps cross the engine's TopMetal1",
             "supply pins, in the engine's coordinates."],
            engine_points(top, engine)),
        arguments.top_out: render(
            "portolan_tmo.sources.toml  Top feed points",
            ["Where the chip's TopMetal2 ring meets the ends of the top's",
             "TopMetal2 straps on the west and east edges of the die."],
            top_points(top)),
    }

    failed = False
    for path, text in files.items():
        if arguments.check:
            try:
                committed = open(path).read()
            except OSError:
                committed = None
            if committed != text:
                print(f"ir_sources: {path} differs from the feed points of the layouts")
                failed = True
            else:
                count = text.count("[\"Top")
                print(f"ir_sources: {path} matches the layouts ({count} points)")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"ir_sources: wrote {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_trace.py
# Tables of the traced nets and the level's route spread
# ---------------------------------------------------------------------------
"""Reads what scripts/rc_trace.tcl wrote for one level and prints the
report: the nets of every traced path, then global-route length over
detailed-route length over all routed signal nets."""

import argparse
import re
import statistics
import sys

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO_LIMIT = 1.3
REPAIR_PREFIXES = ("rebuffer", "hold", "split", "fanout", "max_cap", "max_length", "wire",
                   "load_slew", "spare", "antenna", "eco")


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# ===========================================================================
# Readers
# ===========================================================================
def tcl_list(text):
    """Splits one Tcl list into its elements, braces kept for nesting"""
    items, depth, item, index, quoted = [], 0, "", 0, False
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            item += text[index:index + 2]
            index += 2
            continue
        if char == "{":
            if depth:
                item += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                item += char
            elif depth < 0:
                fail(f"unbalanced list: {text[:80]}")
        elif char.isspace() and not depth:
            if item or quoted:
                items.append(item)
            item, quoted = "", False
        else:
            item += char
        if char == "}" and not depth:
            quoted = True
        index += 1
    if depth:
        fail(f"unbalanced list: {text[:80]}")
    if item or quoted:
        items.append(item)
    return items


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = tcl_list(line.strip())
            if len(fields) != 7:
                fail(f"unparsed net line in {path}: {line[:80]}")
            name, fanout, cells, pins, guides, kind, span = fields
            boxes = []
            for guide in tcl_list(guides):
                parts = tcl_list(guide)
                boxes.append((parts[0], parts[1], *map(float, parts[2:6])))
            nets[plain(name)] = {
                "fanout": int(fanout), "cells": int(cells), "pins": [plain(pin) for pin in tcl_list(pins)],
                "guides": boxes, "kind": kind, "span": float(span),
            }
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_grid(path):
    grid = {}
    with open(path) as handle:
        for line in handle:
            fields = tcl_list(line.strip())
            grid[fields[0]] = [int(value) for value in tcl_list(fields[1])]
    return grid


def read_detailed(path):
    """Net lengths by layer from report_wire_length -detailed_route -verbose"""
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        layers = [column[:-3] for column in header[5:] if column.endswith("_wl")]
        if len(layers) != len(header) - 5:
            fail(f"unknown columns in {path}: {header}")
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "drt:" or len(fields) < len(layers) + 5:
                fail(f"unparsed line in {path}: {line[:80]}")
            name = plain(" ".join(fields[1:len(fields) - len(layers) - 3]))
            lengths[name] = dict(zip(layers, map(float, fields[-len(layers):])))
    return lengths


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net"""
    names, totals = {}, {}
    c_scale = r_scale = None
    section, net, resistance = "", None, 0.0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2]]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                net = plain(names.get(fields[1], fields[1]))
                totals[net] = [float(fields[2]) * c_scale, 0.0]
                resistance, section = 0.0, "net"
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = "net"
            elif key == "*END":
                totals[net][1] = resistance
                section = ""
            elif section == "map" and re.fullmatch(r"\*[0-9]+", key):
                names[key] = " ".join(fields[1:])
            elif section == "map" and key.startswith("*"):
                section = ""
            elif section == "res":
                if len(fields) != 4:
                    fail(f"unparsed resistor line in {path}: {line[:80]}")
                resistance += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path} gives no capacitance or resistance unit")
    return totals


def read_def_wires(path, wanted):
    """Wire segments of the wanted nets from a DEF, as (layer, x0, y0, x1, y1) in um"""
    wires = {name: [] for name in wanted}
    scale = None
    in_nets, current, text = False, None, ""
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = name if name in wanted else None
                text = ""
            if current is not None:
                text += " " + stripped
                if stripped.endswith(";"):
                    wires[current] = def_segments(text, scale)
                    current = None
    missing = [name for name in wanted if not wires[name]]
    if missing:
        fail(f"no routed wire in {path} for {', '.join(missing)}")
    return wires


def def_segments(text, scale):
    segments = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = part.split()
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        if "RECT" in tokens or len(points) < 2:
            if points:
                x, y = float(points[0][0]), float(points[0][1])
                segments.append((layer, x / scale, y / scale, x / scale, y / scale))
            continue
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            if previous is not None:
                segments.append((layer, previous[0] / scale, previous[1] / scale, x / scale, y / scale))
            previous = (x, y)
    return segments


# ===========================================================================
# Measures
# ===========================================================================
def guide_lengths(guides, gcell):
    """Wire guides' full extent by layer, and the same less one gcell a
    guide (centre to centre), in um"""
    full, centres = {}, {}
    for layer, via_layer, x0, y0, x1, y1 in guides:
        if layer != via_layer:
            continue
        extent = max(x1 - x0, y1 - y0)
        full[layer] = full.get(layer, 0.0) + extent
        centres[layer] = centres.get(layer, 0.0) + max(extent - gcell, 0.0)
    return full, centres


def untouched_guides(guides, segments):
    """Wire guides of a layer that no wire of that layer enters"""
    left = []
    for guide in guides:
        layer, via_layer, x0, y0, x1, y1 = guide
        if layer != via_layer:
            continue
        touched = any(wire[0] == layer and min(wire[1], wire[3]) <= x1 and max(wire[1], wire[3]) >= x0
                      and min(wire[2], wire[4]) <= y1 and max(wire[2], wire[4]) >= y0 for wire in segments)
        if not touched:
            left.append(guide)
    return left


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def origin(final, stage):
    """What happened to a net between the global route and the final layout"""
    if stage is None:
        return "new"
    if final["pins"] != stage["pins"]:
        return "pins changed"
    if final["guides"] != stage["guides"]:
        return "guides changed"
    return "unchanged"


def layer_text(lengths):
    return " ".join(f"{layer[0]}{layer[-1]}:{lengths[layer]:.0f}"
                    for layer in WIRE_LAYERS if lengths.get(layer, 0.0) > 0.05) or "-"


def quantiles(values):
    ordered = sorted(values)
    pick = lambda share: ordered[min(len(ordered) - 1, int(share * len(ordered)))]
    return {share: pick(share) for share in (0.01, 0.10, 0.25, 0.50, 0.75, 0.90, 0.99)} | {1.0: ordered[-1]}


# ===========================================================================
# Report
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    work = args.work
    final = read_nets(f"{work}/final.nets")
    stage = read_nets(f"{work}/global_route.nets")
    grid = read_grid(f"{work}/final.grid")
    gcell = (grid["x"][1] - grid["x"][0]) / 1000.0
    detailed = read_detailed(f"{work}/detailed.txt")
    estimate = read_spef(f"{work}/estimate.spef")
    extracted = read_spef(f"{work}/extracted.spef")

    paths = []
    with open(f"{work}/paths.txt") as handle:
        for line in handle:
            run, endpoint, slack, start, nets = tcl_list(line.strip())
            paths.append((run, plain(endpoint), float(slack), plain(start), [plain(n) for n in tcl_list(nets)]))
    traced = []
    for path in paths:
        traced += [net for net in path[4] if net not in traced]
    wires = read_def_wires(args.def_file, set(traced))

    print(f"level {args.level}, gcell {gcell:.2f} um")
    print()
    print("Worst path to each endpoint in each run")
    for run, endpoint, slack, start, nets in paths:
        print(f"  {run:9s} {slack:7.3f} ns  {endpoint}  from {start}  ({len(nets)} nets)")
    print()
    print("Traced nets: lengths in um by layer (guide full extent; detailed), C in pF, R in ohm")
    header = (f"{'net':34s} {'fo':>3s} {'gr_um':>7s} {'gr_ctr':>7s} {'dr_um':>7s} {'hpwl':>7s} {'est_C':>7s} "
              f"{'ext_C':>7s} {'est_R':>7s} {'ext_R':>7s} {'left':>5s} {'left_um':>7s}  origin")
    print(header)
    details = []
    for name in traced:
        net = final[name]
        full, centres = guide_lengths(net["guides"], gcell)
        drawn = detailed.get(name)
        if drawn is None:
            fail(f"net {name} has no detailed length")
        if name not in estimate or name not in extracted:
            fail(f"net {name} is missing from a SPEF file")
        left = untouched_guides(net["guides"], wires[name])
        left_length = sum(max(g[4] - g[2], g[5] - g[3]) for g in left)
        print(f"{name[-34:]:34s} {net['fanout']:3d} {sum(full.values()):7.1f} {sum(centres.values()):7.1f} "
              f"{sum(drawn.values()):7.1f} {net['span']:7.1f} {estimate[name][0]:7.4f} {extracted[name][0]:7.4f} "
              f"{estimate[name][1]:7.1f} {extracted[name][1]:7.1f} {len(left):5d} {left_length:7.1f}  "
              f"{origin(net, stage.get(name))}")
        guide_box = box_of([(g[2], g[3]) for g in net["guides"]] + [(g[4], g[5]) for g in net["guides"]])
        wire_box = box_of([(w[1], w[2]) for w in wires[name]] + [(w[3], w[4]) for w in wires[name]])
        details.append((name, full, drawn, guide_box, wire_box, left))
    print()
    print("Traced nets by layer, and where the routes part (boxes in um)")
    for name, full, drawn, guide_box, wire_box, left in details:
        print(f"  {name}")
        print(f"    global   {layer_text(full)}   guides' box {tuple(round(v, 1) for v in guide_box)}")
        print(f"    detailed {layer_text(drawn)}   wires' box  {tuple(round(v, 1) for v in wire_box)}")
        for guide in sorted(left, key=lambda g: -max(g[4] - g[2], g[5] - g[3]))[:4]:
            print(f"    no wire in {guide[0]} guide {guide[2]:.1f} {guide[3]:.1f} {guide[4]:.1f} {guide[5]:.1f}")

    # Level-wide spread over routed signal nets with a detailed length
    rows = []
    unrouted = 0
    unguided = []
    for name, net in final.items():
        if net["kind"] != "SIGNAL":
            continue
        drawn = detailed.get(name)
        if drawn is None or sum(drawn.values()) <= 0:
            continue
        full, centres = guide_lengths(net["guides"], gcell)
        if not full:
            unrouted += 1
            unguided.append((name, origin(net, stage.get(name)), bool(stage.get(name, {}).get("guides"))))
            continue
        rows.append((name, sum(full.values()) / sum(drawn.values()), sum(centres.values()) / sum(drawn.values()),
                     net, full, drawn, origin(net, stage.get(name))))
    print()
    print(f"Level spread: {len(rows)} routed signal nets with guides, {unrouted} routed without a wire guide (guides of one gcell only)")
    for label, index in (("full extent", 1), ("centre to centre", 2)):
        marks = quantiles([row[index] for row in rows])
        print(f"  global over detailed ({label}): " +
              " ".join(f"q{int(share * 100)}={value:.2f}" for share, value in marks.items()))
    classes = {}
    for name, how, had in unguided:
        key = f"{how}, {'had guides' if had else 'no guides'} at global route"
        classes[key] = classes.get(key, 0) + 1
    for key, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"  routed without a wire guide: {count:6d} {key}")
    high = [row for row in rows if row[2] > RATIO_LIMIT]
    print(f"  nets above {RATIO_LIMIT} (centre to centre): {len(high)}; "
          f"(full extent): {sum(1 for row in rows if row[1] > RATIO_LIMIT)}")

    def share_table(title, key):
        counts_all, counts_high = {}, {}
        for row in rows:
            counts_all[key(row)] = counts_all.get(key(row), 0) + 1
        for row in high:
            counts_high[key(row)] = counts_high.get(key(row), 0) + 1
        print(f"  {title}: class, nets above / all nets")
        for value in sorted(counts_all, key=lambda v: -counts_all[v]):
            print(f"    {str(value):28s} {counts_high.get(value, 0):6d} / {counts_all[value]:6d}")

    def length_class(row):
        total = sum(row[5].values())
        return next(f"detailed < {limit} um" for limit in (20, 50, 100, 200, 500, 1000, 10 ** 9) if total < limit)

    def detour_class(row):
        span = row[3]["span"]
        total = sum(row[4].values())
        if span <= 0:
            return "pins at one point"
        ratio = total / span
        return next(f"guides/hpwl < {limit}" for limit in (1.5, 2, 3, 10 ** 9) if ratio < limit)

    share_table("since global route", lambda row: row[6])
    share_table("name", lambda row: next((p for p in REPAIR_PREFIXES if row[0].startswith(p)), "other"))
    share_table("fanout", lambda row: min(row[3]["fanout"], 8) if row[3]["fanout"] < 8 else "8 and more")
    share_table("pins' gcells", lambda row: "one gcell" if row[3]["cells"] <= 1 else "several gcells")
    share_table("detailed length", length_class)
    share_table("longest global layer", lambda row: max(row[4], key=row[4].get))
    share_table("guide length over pins' half perimeter", detour_class)
    print()
    print("Nets above the limit, longest excess first (global and detailed in um)")
    high.sort(key=lambda row: -(sum(row[4].values()) - sum(row[5].values())))
    for name, full_ratio, ratio, net, full, drawn, how in high[:15]:
        print(f"  {name[-40:]:40s} fo {net['fanout']:3d} gr {sum(full.values()):7.1f} dr {sum(drawn.values()):7.1f} "
              f"hpwl {net['span']:7.1f} {how}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_tech.py
# Technology set-up generated from the installed kit
# ---------------------------------------------------------------------------
"""Write the technology set-up of one kit into a build folder.

The set-up only narrows what the kit and its platform folder give: it picks
views by corner, bars cells and sets layers and tracks.  Every pattern and
file named here must match something in the kit, or the run stops.
"""

import argparse
import glob
import hashlib
import os
import re
import sys

# Corners by role: Liberty files end in _ROLE_VOLTAGE_TEMPERATURE.lib
CORNERS = {
    "slow":    "slow_1p08V",
    "typical": "typ_1p20V",
    "fast":    "fast_1p32V",
}

# Cells barred everywhere
DONT_USE = [
    "sg13g2_lgcp_1",       # the clock gate with a test enable is the only one allowed
    "sg13g2_sighold",      # bus keeper
    "sg13g2_dlygate*",     # freed again for hold repair only
    "sg13g2_antennanp",    # placed by the router's antenna repair
]

# Further cells barred in synthesis: scan flops come from the scan swap
DONT_USE_SYNTH = [
    "sg13g2_sdfrbp*",
    "sg13g2_sdfbbp*",
]

# Clock nets: the kit's buffers, inverters and clock gate
CLOCK_CELLS = ["sg13g2_buf_*", "sg13g2_inv_*", "sg13g2_slgcp_1"]

# Track pitches in um (x, y) on the lower layers, on the cells' own grid
TRACK_PITCH = (0.48, 0.42)


def fail(message):
    sys.exit(f"make_tech.py: {message}")


def one_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        fail(f"expected one file for {pattern}, found {len(found)}")
    return found[0]


def liberty_cells(path):
    text = open(path, encoding="latin-1").read()
    return re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M)


def expand(patterns, cells):
    names = []
    for pattern in patterns:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matched = sorted(cell for cell in cells if regex.match(cell))
        if not matched:
            fail(f"cell pattern {pattern} matches no cell of the kit")
        names += [name for name in matched if name not in names]
    return names


def lef_layers(path):
    """Routing layers in order, each as (name, direction, pitch, offset)."""
    layers = []
    block = None
    for line in open(path, encoding="latin-1"):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and block is None:
            block = {"name": words[1]}
        elif block is not None and words[0] == "END" and words[1:2] == [block["name"]]:
            if block.get("type") == "ROUTING":
                layers.append((block["name"], block["direction"],
                               float(block["pitch"]), float(block.get("offset", 0.0))))
            block = None
        elif block is not None and words[0] in ("TYPE", "DIRECTION", "PITCH", "OFFSET"):
            if words[0].lower() not in block:
                block[words[0].lower()] = words[1]
    if not layers:
        fail(f"no routing layer in {path}")
    return layers


def lef_cuts(path):
    """Cut layers with their resistance per cut in ohm, in order."""
    cuts = []
    block = None
    for line in open(path, encoding="latin-1"):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and block is None:
            block = {"name": words[1]}
        elif block is not None and words[0] == "END" and words[1:2] == [block["name"]]:
            if block.get("type") == "CUT":
                if "resistance" not in block:
                    fail(f"cut layer {block['name']} of {path} has no resistance")
                cuts.append((block["name"], float(block["resistance"])))
            block = None
        elif block is not None and words[0] in ("TYPE", "RESISTANCE") and len(words) == 2:
            block[words[0].lower()] = words[1]
    if not cuts:
        fail(f"no cut layer in {path}")
    return cuts


def layer_span(names, low, high):
    for layer in (low, high):
        if layer not in names:
            fail(f"layer {layer} is not a routing layer of the kit")
    span = names[names.index(low):names.index(high) + 1]
    if not span:
        fail(f"layer range {low}-{high} is empty")
    return span


def parse_level(text, names):
    # NAME=LOW-HIGH:GRID1,GRID2
    match = re.fullmatch(r"(\w+)=(\w+)-(\w+):([\w,]+)", text)
    if not match:
        fail(f"level {text} is not NAME=LOW-HIGH:GRID,..")
    name, low, high, grid = match.groups()
    signal = layer_span(names, low, high)
    grid = grid.split(",")
    for layer in grid:
        if layer not in names:
            fail(f"grid layer {layer} of {name} is not a routing layer")
    return name, signal, grid


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--library", default="sg13g2_stdcell")
    parser.add_argument("--macro", action="append", default=[], help="SRAM or other macro of the kit")
    parser.add_argument("--level", action="append", default=[], help="NAME=LOW-HIGH:GRID,..")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(args.kit, "libs.ref")
    cells_dir = os.path.join(kit, args.library)
    sram_dir = os.path.join(kit, "sg13g2_sram")

    # Views
    tech_lef = one_file(os.path.join(args.platform, "lef", "sg13g2_tech.lef"))
    cell_lef = one_file(os.path.join(cells_dir, "lef", f"{args.library}.lef"))
    cell_gds = one_file(os.path.join(cells_dir, "gds", f"{args.library}.gds"))
    macro_lef = [one_file(os.path.join(sram_dir, "lef", f"{name}.lef")) for name in args.macro]
    macro_gds = [one_file(os.path.join(sram_dir, "gds", f"{name}.gds")) for name in args.macro]
    liberty = {}
    for role, stem in CORNERS.items():
        liberty[role] = [one_file(os.path.join(cells_dir, "lib", f"{args.library}_{stem}_*.lib"))]
        liberty[role] += [one_file(os.path.join(sram_dir, "lib", f"{name}_{stem}_*.lib")) for name in args.macro]

    # RC settings and extraction rules of the platform
    set_rc = one_file(os.path.join(args.platform, "setRC.tcl"))
    rcx_rules = one_file(os.path.join(args.platform, "rcx_patterns.rules"))

    # Cell lists
    cells = liberty_cells(liberty["slow"][0])
    dont_use = expand(DONT_USE, cells)
    dont_use_synth = dont_use + expand(DONT_USE_SYNTH, cells)
    hold_cells = expand(["sg13g2_dlygate*"], cells)
    clock_cells = expand(CLOCK_CELLS, cells)
    tie_high = expand(["sg13g2_tiehi"], cells)[0]
    tie_low = expand(["sg13g2_tielo"], cells)[0]
    fill_cells = expand(["sg13g2_fill_*"], cells)

    # Layers and tracks
    layers = lef_layers(tech_lef)
    names = [layer[0] for layer in layers]
    lower = layer_span(names, "Metal1", "Metal5")
    tracks = []
    for name, direction, pitch, offset in layers:
        if name in lower:
            tracks.append(f"make_tracks {name:<9} -x_offset 0.0 -x_pitch {TRACK_PITCH[0]}"
                          f" -y_offset 0.0 -y_pitch {TRACK_PITCH[1]}")
        else:
            tracks.append(f"make_tracks {name:<9} -x_offset {offset} -x_pitch {pitch}"
                          f" -y_offset {offset} -y_pitch {pitch}")
    levels = [parse_level(text, names) for text in args.level]
    cuts = lef_cuts(tech_lef)

    # Sources of the set-up, for the record
    sources = [tech_lef, cell_lef, cell_gds, set_rc, rcx_rules] + macro_lef + macro_gds
    for role in CORNERS:
        sources += liberty[role]
    digest = hashlib.sha256()
    for path in sources:
        digest.update(open(path, "rb").read())

    os.makedirs(args.out, exist_ok=True)
    banner = ["generated by flow/tech/make_tech.py from the installed kit; do not edit",
              f"kit sources sha256 {digest.hexdigest()}"]

    # Make variables
    make = ["# " + line for line in banner] + [""]
    def make_var(name, values):
        make.append(f"{name:<16} := " + " \\\n                    ".join(values))
    make_var("TECH_LEF", [tech_lef])
    make_var("CELL_LEF", [cell_lef])
    make_var("MACRO_LEF", macro_lef)
    make_var("GDS_FILES", [cell_gds] + macro_gds)
    for role in CORNERS:
        make_var(f"LIB_{role.upper()}", liberty[role])
    make_var("SET_RC", [set_rc])
    make_var("RCX_RULES", [rcx_rules])
    make_var("DONT_USE", dont_use)
    make_var("DONT_USE_SYNTH", dont_use_synth)
    make_var("TIE_HIGH", [tie_high])
    make_var("TIE_LOW", [tie_low])
    for name, signal, grid in levels:
        make_var(f"{name.upper()}_SIGNAL_LAYERS", [signal[0], signal[-1]])
        make_var(f"{name.upper()}_GRID_LAYERS", grid)
    write(os.path.join(args.out, "tech.mk"), make)

    # Tcl variables
    tcl = ["# " + line for line in banner] + [""]
    def tcl_var(name, values):
        tcl.append(f"set tech({name}) " + "[list \\\n    " + " \\\n    ".join(values) + "]")
    tcl_var("tech_lef", [tech_lef])
    tcl_var("cell_lef", [cell_lef])
    tcl_var("macro_lef", macro_lef)
    tcl_var("gds", [cell_gds] + macro_gds)
    for role in CORNERS:
        tcl_var(f"lib,{role}", liberty[role])
    tcl_var("set_rc", [set_rc])
    tcl_var("rcx_rules", [rcx_rules])
    tcl_var("cut_rc", [f"{name} {ohms:g}" for name, ohms in cuts])
    tcl_var("site", ["CoreSite"])
    tcl_var("macros", args.macro)
    tcl_var("dont_use", dont_use)
    tcl_var("dont_use_synth", dont_use_synth)
    tcl_var("hold_cells", hold_cells)
    tcl_var("clock_cells", clock_cells)
    tcl_var("tie_high", [tie_high, "L_HI"])
    tcl_var("tie_low", [tie_low, "L_LO"])
    tcl_var("fill_cells", fill_cells)
    tcl_var("layers", names)
    for name, signal, grid in levels:
        tcl_var(f"{name},signal_layers", signal)
        tcl_var(f"{name},grid_layers", grid)
    write(os.path.join(args.out, "tech.tcl"), tcl)

    # Tracks on the cells' grid below Metal5, the kit's own above
    write(os.path.join(args.out, "tracks.tcl"), ["# " + line for line in banner] + [""] + tracks)

    # Plain lists, a file a line, for scripts outside the layout tools
    for role in CORNERS:
        write(os.path.join(args.out, f"{role}.lib.list"), liberty[role])
    write(os.path.join(args.out, "lef.list"), [tech_lef, cell_lef] + macro_lef)
    write(os.path.join(args.out, "gds.list"), [cell_gds] + macro_gds)


def write(path, lines):
    text = "\n".join(lines) + "\n"
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


if __name__ == "__main__":
    main()

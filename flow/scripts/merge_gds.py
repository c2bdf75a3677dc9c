#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the kit's cell layouts
# ---------------------------------------------------------------------------
"""Stream a routed DEF to GDS with KLayout, and put the kit's layouts in
place of the LEF abstracts of every standard cell and SRAM."""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"merge_gds.py: {message}")


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds-list", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = read_list(args.lef_list)
    gds_files = read_list(args.gds_list)

    # Layer map of the platform that gave the technology LEF: pins on
    # datatype 2 and their labels on datatype 25, as the kit's LVS reads them
    platform = os.path.dirname(os.path.dirname(lefs[0]))
    layer_map = os.path.join(platform, "sg13g2.map")
    if not os.path.isfile(layer_map):
        fail(f"no layer map {layer_map}")

    # DEF with the LEF abstracts
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_pin_names = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    # Masters used by the design, before the libraries are read
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)

    # Kit layouts replace the abstracts of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path, merge)

    # Every master but the router's vias has a layout from the kit
    abstract = sorted(name for name in used if name not in drawn and not name.startswith("VIA_"))
    if abstract:
        fail("no kit layout for " + ", ".join(abstract[:20]) + (" ..." if len(abstract) > 20 else ""))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out + ".new", save)
    os.replace(args.out + ".new", args.out)
    print(f"merge_gds.py: wrote {args.out}, {len(used)} masters, top {args.top}")


if __name__ == "__main__":
    main()

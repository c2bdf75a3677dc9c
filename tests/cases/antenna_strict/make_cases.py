"""Layouts for the self-test of the stricter antenna check.

Each case is one transistor gate of 0.2 um2 (GatPoly 0.2 um wide across
Activ 1 um tall) whose poly runs onto field oxide, up through a contact to a
square Metal1 plate.  Nothing else joins the net, so the plate's area over
the gate's area is the net's Metal1 ratio:

    over_limit   plate 10 x 10 um   ratio about 500  (the check must fail)
    in_margin    plate 6.4 x 6.4 um ratio about 205  (over 200, within 220)
    clean        plate 4 x 4 um     ratio about 80   (the check must pass)

Run with KLayout's Python module: make_cases.py OUT_FOLDER.
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0)}
CASES = {"over_limit": 10.0, "in_margin": 6.4, "clean": 4.0}


def draw(path, plate_um):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    layer = {name: layout.layer(*spec) for name, spec in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        cell.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    box("Activ", 0.0, 0.0, 2.0, 1.0)             # source and drain either side
    box("GatPoly", 0.9, -0.3, 1.1, 1.6)          # gate 0.2 x 1.0 um
    box("GatPoly", 0.8, 1.6, 1.2, 2.0)           # contact landing on field
    box("Cont", 0.93, 1.73, 1.07, 1.87)
    box("Metal1", 0.8, 1.6, 0.8 + plate_um, 1.6 + plate_um)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_FOLDER")
    os.makedirs(sys.argv[1], exist_ok=True)
    for name, plate in CASES.items():
        draw(os.path.join(sys.argv[1], name + ".gds"), plate)


if __name__ == "__main__":
    main()

"""Writes the two layouts of the antenna check's case (generator of
tests/cases/antenna; the layouts are written into the build folder, not
committed).

Each has one gate of 0.2 um2 (GatPoly over Activ) whose poly is contacted
off the active area and taken up through Metal1, Metal2 and Metal3 to a
Metal4 wire of 100 um by 1 um, a ratio of 500 against the limit of 200 of
the layout rules (Ant.b). The second layout adds a diffusion of 1 um2,
contacted to the gate's Metal1, which protects it from Metal1 up.

usage: make_case.py OUT_FOLDER
"""
import os
import sys

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # transistor: Activ 1.0 x 0.5 um crossed by a 0.4 um gate
    box(top, layout, "Activ", 0.0, 0.0, 1.0, 0.5)
    box(top, layout, "GatPoly", 0.3, -0.2, 0.7, 1.5)
    # gate contact and the stack up to Metal4, 1 um above the active area
    box(top, layout, "Cont", 0.42, 1.2, 0.58, 1.36)
    box(top, layout, "Metal1", 0.2, 1.1, 3.0, 1.5)
    box(top, layout, "Via1", 2.5, 1.2, 2.69, 1.39)
    box(top, layout, "Metal2", 2.4, 1.1, 2.8, 1.5)
    box(top, layout, "Via2", 2.5, 1.2, 2.69, 1.39)
    box(top, layout, "Metal3", 2.4, 1.1, 2.8, 1.5)
    box(top, layout, "Via3", 2.5, 1.2, 2.69, 1.39)
    box(top, layout, "Metal4", 2.3, 1.0, 102.3, 2.0)
    if diode:
        box(top, layout, "Activ", 2.0, 3.0, 3.0, 4.0)
        box(top, layout, "Cont", 2.42, 3.42, 2.58, 3.58)
        box(top, layout, "Metal1", 2.2, 1.1, 2.8, 3.8)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "no_diode.gds"), False)
    write(os.path.join(out, "diode.gds"), True)


if __name__ == "__main__":
    main()

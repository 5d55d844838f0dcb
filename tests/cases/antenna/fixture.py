"""Writes two small layouts for the strict antenna check: an inverter whose
input carries a long Metal4 wire that its driver joins only on Metal5, and
the same with a diode beside the inverter joined on Metal1."""
import os
import sys

import klayout.db as db

out = sys.argv[1]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

METAL = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}
VIA = {1: (19, 0), 2: (29, 0), 3: (49, 0), 4: (66, 0)}


def stack(top, layout, x, y, low, high):
    for level in range(low, high + 1):
        top.shapes(layout.layer(*METAL[level])).insert(db.DBox(x - 0.2, y - 0.2, x + 0.2, y + 0.2))
        if level < high:
            top.shapes(layout.layer(*VIA[level])).insert(db.DBox(x - 0.1, y - 0.1, x + 0.1, y + 0.1))


def write(name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(cells)
    top = layout.create_cell("antenna_fixture")
    inverter = layout.cell("sg13g2_inv_1").cell_index()
    # the gate: inverter A at (0.47, 1.68), 800 um of Metal4 on it
    top.insert(db.DCellInstArray(inverter, db.DTrans(0, 0)))
    stack(top, layout, 0.47, 1.68, 1, 4)
    top.shapes(layout.layer(*METAL[4])).insert(db.DBox(0.37, 1.58, 800.47, 1.78))
    # the driver: a second inverter's Y, joined to the wire on Metal5 only
    top.insert(db.DCellInstArray(inverter, db.DTrans(db.DVector(800, 10))))
    stack(top, layout, 800.97, 11.9, 1, 5)
    stack(top, layout, 800.47, 1.68, 4, 5)
    top.shapes(layout.layer(*METAL[5])).insert(db.DBox(800.27, 1.48, 801.17, 12.1))
    if diode:
        antenna = layout.cell("sg13g2_antennanp").cell_index()
        top.insert(db.DCellInstArray(antenna, db.DTrans(db.DVector(-3, 0))))
        top.shapes(layout.layer(*METAL[1])).insert(db.DBox(-2.5, 1.58, 0.6, 1.78))
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, name), options)


os.makedirs(out, exist_ok=True)
write("unprotected.gds", False)
write("protected.gds", True)

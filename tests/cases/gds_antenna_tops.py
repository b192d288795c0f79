# Usage: python gds_antenna_tops.py WORK_DIR
import os
import sys

import klayout.db as db

work = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001

DIFF = layout.layer(65, 20)
POLY = layout.layer(66, 20)
LICON = layout.layer(66, 44)
LI1 = layout.layer(67, 20)
MCON = layout.layer(67, 44)
MET1 = layout.layer(68, 20)
VIA = layout.layer(68, 44)
MET2 = layout.layer(69, 20)
NSDM = layout.layer(93, 44)
DIODE = layout.layer(81, 23)


def box(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def contact(cell, x, y):
    box(cell, LICON, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, LI1, x - 0.165, y - 0.165, x + 0.165, y + 0.165)
    box(cell, MCON, x - 0.085, y - 0.085, x + 0.085, y + 0.085)
    box(cell, MET1, x - 0.145, y - 0.145, x + 0.145, y + 0.145)


def via(cell, x, y):
    box(cell, VIA, x - 0.075, y - 0.075, x + 0.075, y + 0.075)
    box(cell, MET2, x - 0.16, y - 0.16, x + 0.16, y + 0.16)


def top(name, wire_length, diode=None):
    cell = layout.create_cell(name)

    # Transistor of 0.15 x 0.42 um, its source and drain left open
    box(cell, DIFF, 0.0, 0.0, 0.7, 0.42)
    box(cell, POLY, 0.275, -0.13, 0.425, 0.8)
    box(cell, POLY, 0.18, 0.8, 0.52, 1.14)
    contact(cell, 0.35, 0.97)

    # Wire along x from the gate contact
    box(cell, MET1, 0.35, 0.9, 0.35 + wire_length, 1.04)

    # Diffusion of 1 um2 at the wire's end, joined on met1 or through a met2 jumper
    if diode:
        x = 0.15 + wire_length
        box(cell, DIFF, x - 0.5, 2.0, x + 0.5, 3.0)
        box(cell, NSDM, x - 0.625, 1.875, x + 0.625, 3.125)
        box(cell, DIODE, x - 0.5, 2.0, x + 0.5, 3.0)
        contact(cell, x, 2.5)
        if diode == "met1":
            box(cell, MET1, x - 0.07, 0.9, x + 0.07, 2.5)
        else:
            via(cell, x, 0.97)
            via(cell, x, 2.5)
            box(cell, MET2, x - 0.07, 0.97, x + 0.07, 2.5)

    path = os.path.join(work, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(path, options)
    print(f"{name}: met1 wire of {wire_length:g} um, diode {diode or 'none'}")


top("long_wire", 100.0)
top("long_wire_diode", 100.0, "met1")
top("long_wire_diode_met2", 100.0, "met2")
top("short_wire", 10.0)

# Usage: python sram_drc_tops.py WORK_DIR
import os
import sys

import klayout.db as db

work = sys.argv[1]
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"
kit_gds = os.path.join(os.environ["PDK_ROOT"], f"sky130A/libs.ref/sky130_sram_macros/gds/{sram_name}.gds")

layout = db.Layout()
layout.read(kit_gds)
sram = layout.cell(sram_name)
center = sram.bbox().center()


def nearest_cut(layer, size):
    cuts = db.Region(sram.begin_shapes_rec(layout.layer(layer, 44))).merged()
    squares = [polygon.bbox() for polygon in cuts.each() if polygon.is_box()]
    squares = [box for box in squares if box.width() == size and box.height() == size]
    if not squares:
        sys.exit(f"no {size} nm cut on {layer}/44 in {kit_gds}")
    return min(squares, key=lambda box: box.center().distance(center)), cuts


def place(top_name, trans):
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(sram.cell_index(), trans))
    return top


def write(top, path):
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


# SRAM ALONE
alone = place("sram_alone", db.Trans(db.Trans.R0, db.Vector(20000, 30000)))
write(alone, os.path.join(work, "sram_alone.gds"))

# SRAM WITH TWO FAULTY VIAS
# Mirrored (MX) so that the fault positions pass through the instance's transform
trans = db.Trans(db.Trans.M0, db.Vector(20000, 30000 + sram.bbox().height()))
faulty = place("sram_vias", trans)

# Moved 45 nm in x and y, the via1 covers half of the cut, and their union is
# not a rectangle.
via1_cut, _ = nearest_cut(68, 150)
via1 = via1_cut.moved(45, 45)

via3_cut, via3_cuts = nearest_cut(70, 200)
via3 = db.Box(via3_cut.right + 100, via3_cut.bottom, via3_cut.right + 300, via3_cut.top)
crowded = via3_cuts.interacting(db.Region(via3.enlarged(199, 199)))
if crowded.count() != 1:
    sys.exit(f"the via3 beside {via3_cut} is near {crowded.count()} cuts of the SRAM, not one")

faulty.shapes(layout.layer(68, 44)).insert(trans * via1)
faulty.shapes(layout.layer(70, 44)).insert(trans * via3)
write(faulty, os.path.join(work, "sram_vias.gds"))

for name, box in (("via1", via1), ("via3", via3)):
    placed = (trans * box).to_dtype(layout.dbu)
    print(f"{name} at {placed.center().x:.3f} {placed.center().y:.3f} um in sram_vias")

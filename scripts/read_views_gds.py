# Usage: python read_views_gds.py GDS LEF_SIZE SRAM_COUNT
import sys

import klayout.db as db

gds_path, size_path, sram_path = sys.argv[1:4]
top_name = "iq_crosspoint"
sram_name = "sky130_sram_2kbyte_1rw1r_32x512_8"


def result(ok, name, detail):
    print(("PASS" if ok else "FAIL") + f" {name}: {detail}")


layout = db.Layout()
layout.read(gds_path)

# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top_name], "gds_top", f"top cells {tops}")
top = layout.cell(top_name)
if top is None:
    sys.exit(0)

# OUTLINE
# The stream holds no boundary shape, but the straps and pins reach every
# edge, so the bounding box is the die.
with open(size_path) as size_file:
    width, height = (float(value) for value in size_file.read().split())
box = top.dbbox()
same = max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) < 0.0005
result(same, "gds_outline", f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, LEF size {width:.3f} x {height:.3f}")

# SRAMS
with open(sram_path) as sram_file:
    expected = int(sram_file.read())
sram = layout.cell(sram_name)
placed = 0 if sram is None else sum(1 for inst in top.each_inst() if inst.cell_index == sram.cell_index())
result(sram is not None and placed == expected, "gds_srams", f"{placed} instances of {sram_name}, the netlist has {expected}")

# CELLS
# A cell without shapes or children was streamed without its layout
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
used = sum(1 for _ in top.each_child_cell())
result(not empty, "gds_cells", f"{used} cells placed in the top, {len(empty)} without layout" + (f", first {empty[0]}" if empty else ""))

IQ crosspoint floorplan
=======================

The block is one flat level with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` buffers in two
columns of four against the east side, a west strip for the link ports and the crosspoint, and
five channels between the SRAM rows. The crosspoint is one stack of eight slot banks in the west
strip, output 0 at the north, and the channels hold only the logic at their SRAMs' faces. The
outline, the SRAM positions, the lanes, the channel heights and the bank boxes all follow from the
synthesized netlist and the port list, so a new netlist gets a new floorplan without a hand edit.
The floorplan is built by ``flow/scripts/floorplan.tcl``, its budgets are written by
``flow/scripts/budget.tcl`` into ``build/OUTLINE/reports/budget.txt``, the tiles and fences are
placed by ``flow/scripts/tiles.tcl`` and ``flow/scripts/fences.tcl`` at the start of placement,
and ``scripts/check_floorplan.tcl`` holds a database to the rules below.

This is the third floorplan. The first put four slot banks into each read channel, and the
placer tore them in two (runs 22 to 25). The second split the crosspoint into two clusters at
the read-channel mouths, and no run of it reached a clean global route (runs 26 to 96): every
mouth carried the broadcast in and the TX words out, and global placement spread the banks
through the channels.

Outline
-------

Utilization is the standard-cell area of the netlist entering placement, after synthesis and scan
replacement and before taps, clock tree and repair, over the core area less the SRAMs. The floorplan
stage measures that area on the scan-replaced netlist and sizes the core from it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Base
     - Revision B
   * - Netlist cell area ``A`` (34,822 cells)
     - 443,920 um2
     - 443,920 um2
   * - SRAM area ``S = 8 x 683.1 x 416.54``
     - 2,276,308 um2
     - 2,276,308 um2
   * - Free area ``F``
     - 1,056,889 um2
     - 929,267 um2
   * - Core, width x height
     - 1,633.92 x 2,040.00 um
     - 1,571.36 x 2,040.00 um
   * - Die (core plus 5.52 um and 5.44 um margins)
     - 1,644.96 x 2,050.88 um (3,373,616 um2)
     - 1,582.40 x 2,050.88 um (3,245,313 um2)
   * - Utilization ``A / F``
     - 42.00%
     - 47.77%

For the base outline ``F = A / 0.42`` and the core area is ``C = F + S``. We take the height
``H = sqrt(1.25 C)`` and then the width ``W = C / H``, each rounded up to a whole row (2.72 um)
and site (0.46 um), so that utilization never lands above 42%. The floorplan stage takes ``A``
from the netlist that it reads, so the outline follows each RTL freeze.

Revision B removes a band of at least ``0.12 F / H`` from the east edge, rounded up to whole
sites: 142 sites (65.32 um, 12.08% of ``F``) on the netlist of release 1.1, 136 sites on those of
the stack and of release 1.0 and 138 sites on that of commit 289b2b4. Rounding to the nearest
site gave 137 sites and 11.97% on the netlist of commit 6d0bd4d, short of the requirement. The
band holds only free area, because the SRAM columns move west with it.

The register ring's netlist first kept the stack's outline and entered placement at 44.23% and
50.30% (run 123). The outline of release 1.1 is derived from the netlist of commit a0052dd
(467,398 um2): a base core of 1,646.34 x 2,059.04 um and die of 1,657.38 x 2,069.92 um
(3,430,644 um2, 41.97%), and a Revision B core of 1,581.02 um by the same height and die of
1,592.06 x 2,069.92 um (3,295,436 um2, 47.74%). Both lie within the specification's
``die_area_um2`` limits of 3,436,000 um2 and 3,301,800 um2, which follow that freeze. On the
netlist of commit cd09195 (467,194 um2) the same derivation gives a base core of 1,645.88 x
2,059.04 um and die of 1,656.92 x 2,069.92 um (3,429,692 um2, 41.99%), and Revision B keeps its
die with a band of 141 sites (64.86 um, 12.00% of ``F``) at 47.72% (runs 151 and 152). The
table above gives the stack's figures, from the floorplan stage on the RTL of the crosspoint
stack.

SRAM array
----------

Rows are counted from the south. Link ``l`` is in row ``3 - l / 2``, and even links are in the
west column. Rows 0 and 2 are placed in R0 and rows 1 and 3 in MX, so the read ports (``dout1``)
of rows 0 and 1 face the south read channel and those of rows 2 and 3 the north read channel. The
write ports face the south margin, the middle write channel and the north margin.

The gap between the columns and the east margin are lanes that carry wires only. Their rows are
removed after the rows are cut around the SRAMs. Each lane is sized so that its wires take 60% of
the derated vertical tracks, ``(1 - 0.35) / 0.46 + (1 - 0.10) / 0.92 = 2.39`` per micrometre
(met2 and met4 with the global router's adjustments), rounded up to whole sites:

- The gap carries, at the height of the port-0 address pins, the west SRAM's port-1 address pins
  and the east SRAM's port-0 address and control pins (14 wires), and the 9 wires that an
  east-column link sends between its ingress and its reader across the row: 23 wires, 16.10 um.
- The east margin carries the east SRAM's port-1 address pins (6 wires) and the timer's read
  schedule between the two read channels, which run 97 measured at 23 wires: 29 wires, 20.24 um.
  A 10 um lane for the side pins alone carried 30 to 34 wires there in run 97 (124% to 141%).

The west strip is what is left, 231.38 um wide in the base and 168.82 um in Revision B.

Each SRAM's top edge is placed 0.8 um above a multiple of 6.9 um, because the sign-off command's
notes on closing sky130hd (``signoff help closing``) report that SRAMs on that grid routed and
others overflowed. Every SRAM has a keep-out of 5 um, the rows are cut around it, and the SRAMs
are ``FIRM``.

Channels
--------

A margin carries the RX buses of its two links east to their SRAMs' port-0 pins (34 wires a link:
valid, BF and HF strobes, parity and 30 data bits), and back west to the strip the pair's counter
read-back (18 wires), the 9 crossing wires of its west-column link and 3 link controls a link:
101 wires. The write channel carries the same for four links. The horizontal layers give
``(1 - 0.45) / 0.34 + (1 - 0.10) / 0.68 = 2.94`` derated tracks per micrometre of height (met1
and met3), so a margin needs ``101 / (0.6 x 2.94) = 57.2`` um and the write channel 114.5 um. The
two read channels carry only their column streams and the readers' controls, and share the rest
of the 379.8 um of free height.

The rows then snap to the 6.9 um grid. The margins and the write channel are rounded up, and the
pair of rows around the write channel is centred between the outer rows.

.. list-table:: Base outline, floorplan stage of run 100
   :header-rows: 1
   :widths: 30 16 16 38

   * - Channel
     - Planned
     - Placed
     - Holds
   * - North margin
     - 57.23 um
     - 57.44 um
     - write stages and counters of links 0 and 1
   * - North read channel
     - 72.45 um
     - 66.46 um
     - readers of links 0 to 3, the two column stream registers
   * - Write channel
     - 114.47 um
     - 114.76 um
     - write stages and counters of links 2 to 5
   * - South read channel
     - 72.45 um
     - 73.36 um
     - readers of links 4 to 7, the two column stream registers
   * - South margin
     - 57.23 um
     - 61.82 um
     - write stages and counters of links 6 and 7

The control registers, the timer and the register port are placed freely in what the fences
leave of the channels, east of the write stages and readers.

Slot bank stack and tiles
-------------------------

The eight slot banks stand in the west strip in output order from the north, each over an eighth
of the core height (255 um). Banks 2 and 3 lie north of the write channel and 4 and 5 south of
it. A band of 27 um along the west edge, beside each bank, holds that link's RX and TX port
registers and its egress, and the link's west pins stand at the middle of its bank. The bank
boxes are kept on the block as the property ``region bank_N``, where the tiles, the fences, the
region table and the floorplan check read them.

Before global placement the tile stage places every cell of each slot bit as one tile in one
row: a tap, the source select (``mux4_1``), the slot register, a tap, the shift select
(``mux2_1``) and the shift register, 34.04 um in all. The taps of the tapcell stage in the tile
rows are replaced by these, and a closing tap ends each row of tiles, so no two taps of a row are
more than 20 um apart. Bit ``b`` of every slot takes column ``b mod T`` of its slot's rows, so each
trunk line runs straight down its column through the whole stack. The east end of each row keeps
at least 30 um for the slot's entries, match logic and clock gates, and where the bank has the
rows a free row follows each slot for the trunk's repeaters and the slot's hold buffers. In the
base ``T = 4`` tiles a row, 9 rows a slot and 72 rows a bank, from x 32.66 to 168.82 um, centred
in the bank's 93 or 94 rows. In Revision B ``T = 3``, 11 rows a slot without a free row and 88
rows a bank, from x 32.66 to 134.78 um. There the tiles of the four banks beside the two read
mouths (banks 1, 2, 5 and 6) stand against the bank edge away from the mouth, because centred
tiles would leave less than half of the mouth band on the mouth side. The tile stage records
each bank's tile rows as the property ``tiles bank_N``. The fanout limit of the flow is 80, above the 64 source-select inputs of a trunk line, so that
repair does not split a line into parts that each run the whole stack.

Each trunk line is cut into a chain of repeaters after global placement
(``flow/scripts/trunk.tcl``): one ``buf_6`` at each bank's edge nearer the line's mouth, in the
line's tile column, drives that bank's eight source selects and the next repeater. Left to
repair, each line became a small tree whose two or three branches ran side by side up the strip
(run 123). The chain's nets are marked ``dont_touch``, so that neither repair nor timing repair
builds a tree on them again.

The tiles are ``FIRM``. Repair may resize a tile cell, and the cell then overlaps its neighbour,
so each tile cell carries its master as the property ``tile_master`` and gets it back before each
legalization (``flow/scripts/legalize.tcl``). Runs 97 and 98 instead let the legalizer move the
tiles, and it moved 3,209 of the 7,936 tile cells, 3,067 of them to another row.

Runs 37 to 39 fixed only the flops and selects of banks that were split between the strip and a
channel, and the placer drew the select drivers and clock gates away, so the control nets
doubled. Here every bank is in the one column, and the bank's other cells are held in its box.

Fences
------

Global placement takes the SRAMs as crossable, so the units that talk to one SRAM port are held in
an exclusive region until global placement ends, and the regions are removed before repair and
legalization:

- each link's write stage and counters (its ingress without the RX port registers) in the half of
  the channel at its SRAM's port-0 face, over the west half of the SRAM, where the data and mask
  pins lie;
- each reader in the half of the channel at its SRAM's port-1 face, over the west 82% of the
  SRAM, which takes in the data pins; the column stream register goes with the reader of its
  group-0 link;
- each read channel's mouth and broadcast registers in a band across the strip at the middle of
  the channel's mouth, 48 um high or the free rows between the two banks' tiles if those are
  fewer. In Revision B the free rows there are 29.9 um high and the registers would fill 94% of
  them, above the placement density of 65%, so both mouth fences are left out and global
  placement places those registers;
- each link's RX and TX port registers in the pin band, from the west core edge to the stack, at
  the height of its bank;
- the register stops of each west-column link at the east end of their SRAM face, against the
  gap, in a box sized for half density (the east-column links' stops stay in their write and
  read fences, which begin at the gap), so that the register ring enters each channel from the
  lanes and crosses no west column cut.

The banks' other cells and the egress units are placed freely. With the banks' cells fenced in
their boxes and the egress in the pin band beside each bank, the overflow after the tree was
77,756 (run 101) against 24,368 without those fences (run 102). Without their fence the RX and
TX port registers of some links stood far from their pins (run 104), and the TX outputs missed
their budget by up to 3.7 ns at sign-off (run 108). The port-register fence brought setup with
global-route parasitics from -7.229 ns (run 104) to -2.092 ns (run 107) and -1.811 ns (run 109)
at a cost of about 1,800 to 2,500 of overflow, and it is in the flow from run 109 on.

Budgets
-------

The floorplan stage writes the region and cut tables into ``build/OUTLINE/reports/budget.txt``
before any placement, and the global route stage measures the same zones and cuts into
``region_table.txt``.

Wire to beat
~~~~~~~~~~~~

``scripts/wire_by_source.tcl`` sums the global route's guides by the first cell ahead of each net
that is not a buffer. A guide is one gcell wide, so it counts a guide's length less one gcell, and
a pin or via adds nothing. On run 92's global route after the tree (the second floorplan's last
sign-off run) it reads:

.. list-table:: Run 92 (base) and run 93 (Revision B), guides after the tree
   :header-rows: 1
   :widths: 40 20 20

   * - Source
     - Run 92
     - Run 93
   * - Slot banks
     - 648 mm
     - 865 mm
   * - Broadcast registers
     - 284 mm
     - 281 mm
   * - Transport registers
     - 182 mm
     - 235 mm
   * - Crosspoint, other (table reads, buffers)
     - 174 mm
     - 99 mm
   * - Crosspoint in all
     - 1,288 mm (45%)
     - 1,480 mm (48%)
   * - Ingress units
     - 364 mm
     - 421 mm
   * - Everything
     - 2,851 mm
     - 3,094 mm

The stack is judged against the base: after the tree its crosspoint must take at most 429 mm (a
third of run 92's), its total at most 2,281 mm (80%), and its global route must leave the mouths
clear and no overflow.

Region table
~~~~~~~~~~~~

A zone's placed area is the netlist area of the units planned for it times 1.08, the growth from
netlist to global placement that the runs measured. Each slot bank goes to its box in the stack,
the egress units and mouth registers to the strip, each ingress unit and its counters to the
channel that faces its SRAM's port-0 pins, the readers and column stream registers to their read
channel, and the rest (control registers, register port, timer, resets, port buffers) is spread
over the open zones to one common density. The budget is 70% for a bank box, which holds its
tiles, and 65% elsewhere.

.. list-table:: Region table, planned at the floorplan stage and measured on run 104's global route after the tree (base)
   :header-rows: 1
   :widths: 28 14 14 12 14 12 8

   * - Zone
     - Area (um2)
     - Planned (um2)
     - Planned density
     - Run 104 (um2)
     - Run 104 density
     - Budget
   * - Slot bank 0
     - 50,977
     - 34,385
     - 67.5%
     - 36,635
     - 71.9%
     - 70%
   * - Slot bank 1
     - 50,435
     - 34,399
     - 68.2%
     - 43,035
     - 85.3%
     - 70%
   * - Slot bank 2
     - 50,977
     - 34,399
     - 67.5%
     - 39,802
     - 78.1%
     - 70%
   * - Slot bank 3
     - 50,977
     - 34,397
     - 67.5%
     - 41,970
     - 82.3%
     - 70%
   * - Slot bank 4
     - 50,977
     - 34,389
     - 67.5%
     - 40,981
     - 80.4%
     - 70%
   * - Slot bank 5
     - 50,435
     - 34,405
     - 68.2%
     - 42,785
     - 84.8%
     - 70%
   * - Slot bank 6
     - 50,977
     - 34,405
     - 67.5%
     - 40,824
     - 80.1%
     - 70%
   * - Slot bank 7
     - 50,977
     - 34,397
     - 67.5%
     - 37,642
     - 73.8%
     - 70%
   * - Strip north of the write channel
     - 32,460
     - 20,622
     - 63.5%
     - 20,249
     - 62.4%
     - 65%
   * - Strip south of the write channel
     - 32,820
     - 20,622
     - 62.8%
     - 18,473
     - 56.3%
     - 65%
   * - North margin
     - 79,399
     - 25,919
     - 32.6%
     - 24,420
     - 30.8%
     - 65%
   * - North read channel
     - 91,868
     - 28,099
     - 30.6%
     - 20,431
     - 22.2%
     - 65%
   * - Write channel
     - 158,633
     - 51,841
     - 32.7%
     - 76,284
     - 48.1%
     - 65%
   * - South read channel
     - 101,406
     - 31,016
     - 30.6%
     - 20,387
     - 20.1%
     - 65%
   * - South margin
     - 85,454
     - 26,137
     - 30.6%
     - 25,244
     - 29.5%
     - 65%
   * - East margin lane
     - 41,290
     - 0
     - 0.0%
     - 1,724
     - 4.2%
     - 65%

In Revision B the bank boxes are 136.82 um wide and each bank would fill 98% of its box, so
Revision B has no tiled floorplan that meets the budget. Runs 110 and 113 placed it all the
same, with three tiles a row.

Cut table
~~~~~~~~~

A cut's wires are those that the plan sends across it, and its tracks are the derated tracks of
the layers that cross it. Channels are cut at their mouth and at the middle of each SRAM column,
the lanes at the height of the port-0 side pins of each SRAM row, and the strip at each boundary
between banks and at the middle of each channel's mouth. A strip cut carries the 124 trunk lines
with the 16 controls of both mouths, the 23 wires of the mapping bus, and the RX buses of the
links whose pins lie on one side of it and whose write face lies on the other.

.. list-table:: Cut table, planned at the floorplan stage and measured on run 104's global route after the tree (base)
   :header-rows: 1
   :widths: 24 9 9 9 9 9 31

   * - Cut
     - Planned wires
     - Run 104 guides
     - Derated tracks
     - Planned share
     - Run 104 share
     - Planned buses
   * - ``north_margin_mouth``
     - 95
     - 142
     - 169
     - 56.2%
     - 84.1%
     - RX of two links, read-back, west link's crossing
   * - ``north_margin_west_column``
     - 40
     - 158
     - 169
     - 23.7%
     - 93.5%
     - RX of the east link, link controls
   * - ``north_margin_east_column``
     - 6
     - 30
     - 169
     - 3.6%
     - 17.8%
     - link controls
   * - ``north_read_mouth``
     - 70
     - 119
     - 195
     - 35.8%
     - 60.9%
     - two column streams with controls
   * - ``north_read_west_column``
     - 52
     - 136
     - 195
     - 26.6%
     - 69.6%
     - east column stream, schedule, west readers' controls
   * - ``north_read_east_column``
     - 35
     - 158
     - 195
     - 17.9%
     - 80.8%
     - schedule, readers' controls
   * - ``middle_write_mouth``
     - 190
     - 351
     - 338
     - 56.3%
     - 104.0%
     - RX of four links, read-backs, west links' crossings
   * - ``middle_write_west_column``
     - 80
     - 360
     - 338
     - 23.7%
     - 106.7%
     - RX of the east links, link controls
   * - ``middle_write_east_column``
     - 12
     - 171
     - 338
     - 3.6%
     - 50.7%
     - link controls
   * - ``south_read_mouth``
     - 70
     - 148
     - 216
     - 32.4%
     - 68.6%
     - two column streams with controls
   * - ``south_read_west_column``
     - 52
     - 166
     - 216
     - 24.1%
     - 76.9%
     - east column stream, schedule, west readers' controls
   * - ``south_read_east_column``
     - 35
     - 176
     - 216
     - 16.2%
     - 81.6%
     - schedule, readers' controls
   * - ``south_margin_mouth``
     - 95
     - 161
     - 182
     - 52.2%
     - 88.5%
     - RX of two links, read-back, west link's crossing
   * - ``south_margin_west_column``
     - 40
     - 170
     - 182
     - 22.0%
     - 93.5%
     - RX of the east link, link controls
   * - ``south_margin_east_column``
     - 6
     - 38
     - 182
     - 3.3%
     - 20.9%
     - link controls
   * - ``gap_row0``
     - 23
     - 30
     - 38
     - 59.7%
     - 77.9%
     - side pins, east link's crossing
   * - ``east_margin_row0``
     - 29
     - 39
     - 48
     - 59.9%
     - 80.6%
     - side pins, timer schedule
   * - ``gap_row1``
     - 23
     - 35
     - 38
     - 59.7%
     - 90.9%
     - side pins, east link's crossing
   * - ``east_margin_row1``
     - 29
     - 33
     - 48
     - 59.9%
     - 68.2%
     - side pins, timer schedule
   * - ``gap_row2``
     - 23
     - 48
     - 38
     - 59.7%
     - 124.7%
     - side pins, east link's crossing
   * - ``east_margin_row2``
     - 29
     - 33
     - 48
     - 59.9%
     - 68.2%
     - side pins, timer schedule
   * - ``gap_row3``
     - 23
     - 22
     - 38
     - 59.7%
     - 57.1%
     - side pins, east link's crossing
   * - ``east_margin_row3``
     - 29
     - 27
     - 48
     - 59.9%
     - 55.8%
     - side pins, timer schedule
   * - ``strip_bank0_1``
     - 197
     - 616
     - 553
     - 35.6%
     - 111.3%
     - trunk with controls, mapping, RX of 1 links
   * - ``strip_bank1_2``
     - 163
     - 529
     - 553
     - 29.5%
     - 95.6%
     - trunk with controls, mapping, RX of 0 links
   * - ``strip_bank2_3``
     - 197
     - 490
     - 553
     - 35.6%
     - 88.6%
     - trunk with controls, mapping, RX of 1 links
   * - ``strip_bank3_4``
     - 231
     - 398
     - 553
     - 41.7%
     - 71.9%
     - trunk with controls, mapping, RX of 2 links
   * - ``strip_bank4_5``
     - 197
     - 400
     - 553
     - 35.6%
     - 72.3%
     - trunk with controls, mapping, RX of 1 links
   * - ``strip_bank5_6``
     - 163
     - 443
     - 553
     - 29.5%
     - 80.1%
     - trunk with controls, mapping, RX of 0 links
   * - ``strip_bank6_7``
     - 197
     - 483
     - 553
     - 35.6%
     - 87.3%
     - trunk with controls, mapping, RX of 1 links
   * - ``strip_north_read_mouth``
     - 163
     - 529
     - 553
     - 29.5%
     - 95.6%
     - trunk with controls, mapping, RX of 0 links
   * - ``strip_middle_write_mouth``
     - 163
     - 390
     - 553
     - 29.5%
     - 70.5%
     - trunk with controls, mapping, RX of 0 links
   * - ``strip_south_read_mouth``
     - 163
     - 440
     - 553
     - 29.5%
     - 79.5%
     - trunk with controls, mapping, RX of 0 links

The measured figures count the global route's guides on the layers that cross each cut, so a net
that crosses a cut on two layers or at two places counts twice, and they include the clock tree
and every repair buffer. The measured densities include the tree and the buffers as well.

Wire census of the stack
------------------------

Three floorplans missed a clean global route, so the fourth revision changes the netlist's wire
where it crosses the SRAM rows. Before any RTL change we counted run 118 (base) and run 119
(Revision B) after the tree with ``scripts/wire_census.tcl``::

    DB=build/OUTLINE/7_grt.odb FLOW_DIR=flow OUT=census.txt openroad -exit scripts/wire_census.tcl

The script walks every net back through its repair and tree buffers to the first cell that is not
a buffer, so a buffer's wire is counted once, with its source. The unit is that cell's, and the
class follows from the source and the RTL name of the root net (top-level interconnect keeps its
name). The tables below are the script's output, copied by hand. The planned columns are the
script's too: the measured nets less the root nets that a change removes, plus the wires it adds.

Guides by class
~~~~~~~~~~~~~~~

.. list-table:: Guides after the tree, by class of the root net
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - Run 118 (base)
     - Run 119 (Revision B)
   * - Data (slot, stream, SRAM and unit-internal words)
     - 821 mm
     - 1,604 mm
   * - RX transport (ports and RX port registers to the write stage)
     - 469 mm
     - 429 mm
   * - Trunk (broadcast registers)
     - 345 mm
     - 485 mm
   * - Counter strobes and read-back
     - 277 mm
     - 289 mm
   * - TX transport (crosspoint to egress and TX ports)
     - 255 mm
     - 284 mm
   * - Scan
     - 167 mm
     - 174 mm
   * - Timer schedule (read schedule, write BF index, crosspoint tags)
     - 160 mm
     - 130 mm
   * - Select and enable
     - 148 mm
     - 179 mm
   * - Configuration (link delay and enable, mapping bus)
     - 116 mm
     - 124 mm
   * - Clock and gated clock
     - 114 mm
     - 117 mm
   * - Status (alignment, events, ready)
     - 76 mm
     - 67 mm
   * - Reset
     - 72 mm
     - 92 mm
   * - Register port
     - 67 mm
     - 58 mm
   * - Total
     - 3,086 mm
     - 4,032 mm

By unit the slot banks take 549 mm and 1,286 mm, the broadcast registers 345 mm and 485 mm,
the RX ports and port registers 767 mm and 728 mm, and the link counters with their read-back
224 mm and 248 mm. In Revision B the slot banks' data alone grows by 740 mm, because the stack
does not fit its strip and spills into the channels.

Crossing table
~~~~~~~~~~~~~~

A net crosses an SRAM row when its pins lie both north and south of the row. The strip cannot
take these nets. At the middle of every row the stack's own guides already fill 552 to 655 of
the strip's 553 derated vertical tracks in the base and 487 to 634 of 404 in Revision B, and
the crossing nets used the strip for 0 to 6 guides in the base. Every crossing net is therefore
charged to the lanes, the gap (38 tracks) and the east margin (48 tracks), and the mark is 60%
of their 87 tracks, 52 nets. At the middle of rows 1 and 2 the crossing nets ran 66 and 71
guides through the SRAMs themselves, where 14,380 of run 118's overflow lies.

The plan removes, in the ring change, the link delays and enables, the counter strobes,
address and read-back, the counters' own buses and the alignment bus, and in the strobe change
the readers' read schedule and the write BF index. It adds twice the ring's nine wires, the four
wires between each link's ingress and reader (both links of the row), and the timer's three
strobes to each read channel, which cross rows 1 and 2.

.. list-table:: Crossing table, nets in the lanes at each SRAM row (87 derated tracks, mark 52)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Row (links)
     - Base, run 118
     - Base, kept
     - Base, planned
     - Revision B, run 119
     - Revision B, kept
     - Revision B, planned
   * - 3 (0, 1)
     - 53 (61%)
     - 12
     - 38 (44%)
     - 174 (200%)
     - 134
     - 160 (184%)
   * - 2 (2, 3)
     - 105 (121%)
     - 23
     - 52 (60%)
     - 171 (197%)
     - 103
     - 132 (152%)
   * - 1 (4, 5)
     - 102 (117%)
     - 23
     - 52 (60%)
     - 137 (157%)
     - 85
     - 114 (131%)
   * - 0 (6, 7)
     - 56 (64%)
     - 17
     - 43 (49%)
     - 155 (178%)
     - 117
     - 143 (165%)

In the base the nets left after the changes are scan, reset, the event wires of the alarms and
the crosspoint's own tags (16 to 23 a row), and the ring and the new wires bring rows 1 and 2
to 52 nets, exactly the mark. The gap alone would carry the ring both ways (18), the SRAM side
pins (14) and the east link's four wires, 95% of its 38 tracks, so the ring must return through
the east margin. In Revision B 53 to 134 nets a row cross outside the strip even after the
changes, mostly the stack's own data and selects, which stand in the channels because the strip
is too narrow. No change to the link wiring closes Revision B's table in its present floorplan.

Cut table of the channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The cuts are those of the region table above. A cut counts the nets with a guide across it on
the layers that cross it. The guide count is higher (it counts a net twice where guides of two
layers overlap at a via) and is given for the write channel. The register stops stand between
the two column cuts of their channel, beside the gap, so the ring crosses no west column cut and
no mouth, and it is charged twice to each east column cut.

.. list-table:: Cut table of the channels, nets (share of derated tracks)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cut
     - Base, run 118
     - Base, planned
     - Revision B, run 119
     - Revision B, planned
   * - ``middle_write_mouth`` (guides 324, 640)
     - 194 (57%)
     - 192 (57%)
     - 295 (87%)
     - 294 (87%)
   * - ``middle_write_west_column`` (guides 334, 644)
     - 210 (62%)
     - 111 (33%)
     - 327 (97%)
     - 157 (47%)
   * - ``middle_write_east_column`` (guides 196, 314)
     - 159 (47%)
     - 156 (46%)
     - 184 (54%)
     - 176 (52%)
   * - ``north_margin_mouth``
     - 86 (51%)
     - 86 (51%)
     - 149 (88%)
     - 149 (88%)
   * - ``north_margin_west_column``
     - 101 (60%)
     - 51 (30%)
     - 200 (118%)
     - 113 (67%)
   * - ``north_margin_east_column``
     - 25 (15%)
     - 26 (15%)
     - 76 (45%)
     - 87 (51%)
   * - ``north_read_mouth``
     - 95 (49%)
     - 89 (46%)
     - 181 (93%)
     - 181 (93%)
   * - ``north_read_west_column``
     - 119 (61%)
     - 97 (50%)
     - 178 (91%)
     - 167 (85%)
   * - ``north_read_east_column``
     - 118 (60%)
     - 112 (57%)
     - 141 (72%)
     - 139 (71%)
   * - ``south_read_mouth``
     - 118 (55%)
     - 116 (54%)
     - 311 (144%)
     - 311 (144%)
   * - ``south_read_west_column``
     - 142 (66%)
     - 126 (58%)
     - 177 (82%)
     - 161 (75%)
   * - ``south_read_east_column``
     - 134 (62%)
     - 117 (54%)
     - 154 (71%)
     - 149 (69%)
   * - ``south_margin_mouth``
     - 87 (48%)
     - 85 (47%)
     - 169 (93%)
     - 169 (93%)
   * - ``south_margin_west_column``
     - 131 (72%)
     - 75 (41%)
     - 250 (137%)
     - 88 (48%)
   * - ``south_margin_east_column``
     - 35 (19%)
     - 28 (15%)
     - 64 (35%)
     - 72 (40%)

With the stops beside the gap every planned entry of the base lies at or under 60%, the
south read channel's west column highest at 58%. Had the stops stood at the west end of their
faces, the ring would add 18 to the west column cuts and that cut would reach 67%.

The strip's cuts between the banks are the stack's own and the link changes leave them as they
are: 52% to 82% of nets in the base (``strip_bank2_3`` 82%, ``strip_bank0_1`` 73%,
``strip_bank4_5`` 68%) and 84% to 112% in Revision B. They are not entries of the two tables,
and they are the target of the slot-bank wiring change, whose paper table is not done.

Decision
~~~~~~~~

- Base: the ring and the read strobes close the crossing table (44% to 60%) and the cut table
  of the channels (15% to 58%) on paper, with the stops placed beside the gap and the ring
  returning through the east margin. Both changes go ahead. The strip's cuts stay above 60%.
- Revision B: in its present floorplan the crossing table stays at 131% to 184% and four
  mouths at 87% to 144% after both changes, because its strip cannot hold the stack. The
  changes do not close it. No other arrangement closes on paper either (below), so this is
  Revision B's fourth missed attempt, recorded before any run, and the base goes on alone.
- Resets are no lever here. The wide datapath registers already have no reset, and reset nets
  take 72 mm (2.3%) of the base.

Measured on the ring's netlist at global route after the tree (run 123), the crossing table
held at 42, 46, 44 and 37 nets (48% to 53%), close to its plan, and the channels' cuts at 28% to
65% except the north read channel's west column (82%), which cuts through the readers of links 0
and 2, now twice their old size, and the write channel's mouth (65%). The overflow stayed at
17,720, because the strip, which neither table covers, is full at every SRAM row (record "Runs
123 to 129: the register ring and the read strobes, to global route and sign-off").

Revision B's arrangements
~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B keeps the base's west, north and south pins, which the floorplan already does (the
east pins move west with the band), so the pins of both outlines are set together as they
stand. With the SRAMs in R0 and MX, eight macros of 683.1 x 416.54 um fit the core height of
2,040 um only as two columns of four, and the strip is then what the two columns and the lanes
leave, 168.82 um. Moving the SRAMs within that arrangement changes no table above.

The macro's LEF also allows R90, where three columns of 416.5 um would leave a strip of about
320 um beside them. ``scripts/sram_r90_trial.sh`` builds one macro in R90 and one in R0 in a
small die with the project's grid (met4 straps at 27.14 um, met5 straps at 27.2 um with via4 onto
the ring) and routes twelve of its pins from buffers 20 um away::

    sh scripts/sram_r90_trial.sh BUILD_DIR 4

.. list-table:: One SRAM macro with the project's grid and router
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - R0
     - R90
   * - via4 onto the ring (VDD / VSS)
     - 30 / 30
     - 254 / 0
   * - ``check_power_grid`` (VDD / VSS)
     - pass / pass
     - pass / fail
   * - Detailed route violations, 12 pins
     - 0
     - 9, all on the six met4 pins
   * - Pin access errors
     - 0
     - 0

In R90 the met4 part of the ring runs horizontally under the met5 straps, so via4 lands only
where a strap happens to lie on it, and the VDD and VSS segments of one side are 3.4 um apart
while the straps alternate every 13.6 um, so no placement catches both nets. The met4 pins
face east and west, and the router's met4 jog onto each runs into the obstruction 0.6 um away.
Moving the macro onto the met3 tracks and allowing vias in the pins left 6 and 9 violations.
R90 would need a grid of its own round each macro and another pin access, which this revision
does not have, so no R90 arrangement was tabled. The picture is
``runs/images/sram_r90_trial.png``.

Pins
----

The pin order is ``flow/pin_order.txt``, which lists each edge's groups. West and east run from
north to south and south runs from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Edge
     - Ports
     - Placement
   * - West
     - RX and TX buses, 544 pins
     - link 0 at the north, each link's RX group followed by its TX group, two met3 tracks apart
       (1.36 um), centred on the height of the link's slot bank, so that the 68 pins of a link
       span 91 um of its bank's 255 um
   * - East
     - register port with ``reg_clk`` and ``reg_rst_n``, timing inputs, status, 104 pins
     - each group centred in the channel opening that the pin order names, at least 5 um from
       the SRAM rows, two met3 tracks apart where the opening has room and one track apart where
       it has not: the request side of the register port (48 pins, one track apart) in the north
       read channel, its acknowledge and read data (33) in the write channel, status and timing
       (23) in the south read channel
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, 20 pins
     - four met2 tracks apart (1.84 um), from 10 um east of the core's west edge, under the west
       strip
   * - North
     - none
     -

Positions are computed from the base outline. In Revision B the east pins keep their order and
heights and move west with the edge by the band's width, and every other pin stays where it was.
``scripts/check_floorplan.tcl`` proves this against the base floorplan.

Power grid
----------

The grid has met1 rails on every row, met4 straps 1.6 um wide at a 27.14 um pitch and met5 straps
1.6 um wide at a 27.2 um pitch over the whole block, SRAMs included. The met4 straps stop at the
SRAM obstructions, and the met5 straps cross each SRAM and drop via4 onto its met4 ring
(``vccd1``, ``vssd1``). The SRAM supply pins join ``VDD`` and ``VSS``.

Both strap layers run out to the die edge, and the supply pins lie only at the strap ends: met5
on the west and east edges and met4 on the north and south edges. These are the feed points
where the hub's ring will connect.

Results at global route
-----------------------

The runs on the stack are given in the record "Runs 97 to 108: the crosspoint stack at global
route". All are base runs through the global route after the tree, and none has reached a clean
global route.

.. list-table:: Global route after the tree, base
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 92 (second floorplan)
     - Run 104 (stack)
     - Mark
   * - Overflow
     - 25,662
     - 22,963
     - 0
   * - Usage of the derated met1 to met4 capacity
     - 64.7%
     - 67.7%
     -
   * - Overflow inside SRAMs
     - 17,711
     - 15,159
     - 0
   * - Guides by source, total
     - 2,851 mm
     - 2,922 mm
     - 2,281 mm
   * - Guides by source, crosspoint
     - 1,288 mm
     - 951 mm
     - 429 mm
   * - Setup at ss, global-route parasitics
     - -6.444 ns
     - -7.229 ns
     - -0.62 ns (5% of the period)

Three causes stand out in the runs:

- The strip holds the stack and the port bands at about 68% of its area before the tree, and
  the bank boxes at 72% to 85% after it. Fences for the banks' other cells and for the pin bands
  tripled the overflow (runs 101 and 102), so those cells are placed freely.
- The nets that must cross an SRAM row between two channels outnumber the lanes: 121 and 123 at
  the rows beside the write channel in run 102, against 52 at 60% of the gap's and east margin's
  tracks. Wider lanes took the same width from the strip and did not help (run 105).
- The crosspoint's wire fell by a quarter, not by two thirds. The slot banks' own nets (clock
  gates, selects, shift loads, entry reads and scan) took 544 mm in run 104 against 648 mm in
  run 92.

In the plan's terms this is the third floorplan's miss in the base outline.

Revision B was placed on the stack for its hand-off (record "Runs 109 to 117: port-register
fences, Revision B on the stack, sign-off of both outlines"), although its banks fill 98% to 99%
of their boxes. Global placement converged with three tiles a row and the mouth registers free,
and the global route after the tree overflowed by 145,140 at 107.2% of the derated capacity (run
113; run 117, the same flow on the next commit, 145,385): the wire needs more track than the
outline has. With the banks placed freely instead of as tiles, the overflow was 159,512 at
114.9% (run 114). Both are far above the 49,277 of the second floorplan (run 93), so this is the
third floorplan's miss in Revision B as well.

Budgets of the second floorplan
-------------------------------

The tables below are those of the second floorplan, with its clusters, and stay as the record of
runs 26 to 96.

The floorplan stage writes both tables into ``build/OUTLINE/reports/budget.txt`` before any
placement. A zone's placed area is the netlist area of the units planned for it times 1.08, the
growth from netlist to global placement that the runs measured. The slot banks go to their
regions, the egress units and broadcast registers to their cluster's strip, each ingress unit to
the channel that faces its SRAM's port-0 pins, the readers and transport registers to the east
part of their read channel, and the rest (control registers, register port, timer, resets, port
buffers) is spread over the open zones to one common density. The budget is 60% for a slot bank
region and 65% elsewhere. The free area of a zone excludes the slot bank regions inside it.

.. list-table:: Region table, planned, floorplan stage of runs 33 and 32
   :header-rows: 1
   :widths: 22 11 11 9 11 11 9 8

   * - Zone
     - Area, Revision B (um2)
     - Placed, Revision B (um2)
     - Density
     - Area, base (um2)
     - Placed, base (um2)
     - Density
     - Budget
   * - Slot bank 0
     - 57,248
     - 34,405
     - 60.1%
     - 57,590
     - 34,405
     - 59.7%
     - 60%
   * - Slot bank 1
     - 57,394
     - 34,430
     - 60.0%
     - 57,394
     - 34,430
     - 60.0%
     - 60%
   * - Slot bank 2
     - 57,394
     - 34,430
     - 60.0%
     - 57,394
     - 34,430
     - 60.0%
     - 60%
   * - Slot bank 3
     - 57,222
     - 34,418
     - 60.1%
     - 57,552
     - 34,418
     - 59.8%
     - 60%
   * - Slot bank 4
     - 57,274
     - 34,413
     - 60.1%
     - 57,105
     - 34,413
     - 60.3%
     - 60%
   * - Slot bank 5
     - 57,373
     - 34,426
     - 60.0%
     - 57,373
     - 34,426
     - 60.0%
     - 60%
   * - Slot bank 6
     - 57,373
     - 34,426
     - 60.0%
     - 57,373
     - 34,426
     - 60.0%
     - 60%
   * - Slot bank 7
     - 57,248
     - 34,423
     - 60.1%
     - 57,590
     - 34,423
     - 59.8%
     - 60%
   * - Strip, north cluster
     - 50,216
     - 27,556
     - 54.9%
     - 113,173
     - 44,517
     - 39.3%
     - 65%
   * - Strip, south cluster
     - 51,550
     - 28,288
     - 54.9%
     - 115,541
     - 45,449
     - 39.3%
     - 65%
   * - North read channel, east part
     - 33,574
     - 20,188
     - 60.1%
     - 33,574
     - 20,188
     - 60.1%
     - 65%
   * - South read channel, east part
     - 43,875
     - 24,077
     - 54.9%
     - 43,875
     - 20,188
     - 46.0%
     - 65%
   * - North margin
     - 45,202
     - 24,805
     - 54.9%
     - 45,202
     - 17,781
     - 39.3%
     - 65%
   * - Write channel
     - 101,844
     - 55,887
     - 54.9%
     - 101,844
     - 40,061
     - 39.3%
     - 65%
   * - South margin
     - 47,507
     - 26,070
     - 54.9%
     - 47,507
     - 18,687
     - 39.3%
     - 65%
   * - East margin
     - 45,103
     - 0
     - 0.0%
     - 45,103
     - 0
     - 0.0%
     - 65%
   * - Gap, row 0
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 1
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 2
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 3
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%

Every zone meets its budget in the plan, Revision B at a common density of 54.9% and the base at
39.3%.

A cut counts the wires that the plan sends across it, on the layers that run across it: met2 and
met4 for a cut across the strip, met1 and met3 for a cut across a channel. Tracks are derated by
the global router's adjustments (0.45, 0.35, 0.10 and 0.10 on met1 to met4). A link word is 30
data bits and valid, a channel's stream two link words with 8 controls, the broadcast four link
words with the same controls, and the mapping bus with its read-back 23 wires.

.. list-table:: Cut table, planned, floorplan stage of runs 33 and 32
   :header-rows: 1
   :widths: 26 9 10 8 10 8 29

   * - Cut
     - Planned wires
     - Derated tracks, Revision B
     - Share
     - Derated tracks, base
     - Share
     - Buses
   * - Strip, north of the write channel
     - 208
     - 387
     - 53.7%
     - 537
     - 38.7%
     - two crossing streams, RX of links 2 and 3
   * - Strip, between the clusters
     - 140
     - 387
     - 36.2%
     - 537
     - 26.1%
     - two crossing streams
   * - Strip, south of the write channel
     - 208
     - 387
     - 53.7%
     - 537
     - 38.7%
     - two crossing streams, RX of links 4 and 5
   * - North margin, mouth
     - 76
     - 96
     - 79.4%
     - 96
     - 79.4%
     - RX of two links, ingress events
   * - North margin, west column
     - 76
     - 96
     - 79.4%
     - 96
     - 79.4%
     - RX of two links, ingress events
   * - North margin, gap
     - 38
     - 96
     - 39.7%
     - 96
     - 39.7%
     - RX of one link, ingress events
   * - North read channel, mouth
     - 293
     - 338
     - 86.8%
     - 338
     - 86.8%
     - stream out, broadcast in, TX of two banks, mapping
   * - North read channel, west column
     - 323
     - 338
     - 95.7%
     - 338
     - 95.7%
     - stream, broadcast and TX of the far bank, mapping, west SRAM data
   * - North read channel, gap
     - 157
     - 338
     - 46.5%
     - 338
     - 46.5%
     - stream, mapping, west SRAM data
   * - North read channel, cluster end
     - 185
     - 338
     - 54.8%
     - 338
     - 54.8%
     - stream, mapping, west SRAM data, reader controls
   * - Write channel, mouth
     - 152
     - 216
     - 70.4%
     - 216
     - 70.4%
     - RX of four links, ingress events
   * - Write channel, west column
     - 152
     - 216
     - 70.4%
     - 216
     - 70.4%
     - RX of four links, ingress events
   * - Write channel, gap
     - 76
     - 216
     - 35.2%
     - 216
     - 35.2%
     - RX of two links, ingress events
   * - South read channel, mouth
     - 293
     - 358
     - 81.9%
     - 358
     - 81.9%
     - stream out, broadcast in, TX of two banks, mapping
   * - South read channel, west column
     - 323
     - 358
     - 90.3%
     - 358
     - 90.3%
     - stream, broadcast and TX of the far bank, mapping, west SRAM data
   * - South read channel, gap
     - 157
     - 358
     - 43.9%
     - 358
     - 43.9%
     - stream, mapping, west SRAM data
   * - South read channel, cluster end
     - 185
     - 358
     - 51.7%
     - 358
     - 51.7%
     - stream, mapping, west SRAM data, reader controls
   * - South margin, mouth
     - 76
     - 101
     - 75.5%
     - 101
     - 75.5%
     - RX of two links, ingress events
   * - South margin, west column
     - 76
     - 101
     - 75.5%
     - 101
     - 75.5%
     - RX of two links, ingress events
   * - South margin, gap
     - 38
     - 101
     - 37.8%
     - 101
     - 37.8%
     - RX of one link, ingress events

The strip cuts and the channel gaps meet the 60% budget in the plan. The read channels do not:
at the mouth each carries its stream out, the broadcast in to its two slot banks, their TX words
and the mapping bus, 293 wires on 338 derated tracks (87%), and along the west column the far
bank's broadcast and TX and the west SRAMs' read data as well (96%). The margins (75 to 79%) and
the write channel (70%) miss it by the rounding of their heights to the SRAM grid. No
arrangement that we found within the 382 um of free height meets the budget at the read channel
mouths. Taller read channels take the height from the margins and the write channel, whose RX
buses then miss it, and fewer slot banks in the channels overfill the strip of Revision B
(74% with three banks there). A broadcast copy on each side of the mouth takes 62 wires off
the plan's mouth cut, but at global route it moved more wire into the strip than it took from
the mouths (run 34).

At the planned 60%, the cut table's buses alone need about 538 um of free height: 183 um for each
read channel (323 wires), 86 um for the write channel (152) and 43 um for each margin (76),
against the 379 um that the five channels have in both outlines (run 83). The control block's
wires to the links are not in the table, and they run along the write channel. The global route
after the tree shows where that height is missing: in the sign-off run of commit 1bab667 (run
83), 15,094 of the 17,711 overflow inside the SRAMs lies in rows 1 and 2, on either side of the
write channel. The largest of those nets that were read (in run 85) have all their pins in that
channel, and the router takes them through the SRAM beside it once the channel's tracks are
full. With a core
sized for 32% (run 85) the usage fell from 64.7% to 47.7% and that overflow stayed (15,016); with
the write channel at 160 um in the same core (run 87) it fell to 5,494 and the total to 6,505.
The record "Runs 76 to 91: sign-off of the link counters, scan chains by zone, and the write
channel" gives these runs.

A taller outline of the same area does not find that height. At 1.30 times the width the five
channels gain 42 um and the west strip loses 29 um. With the write channel at 120 um the base
overflowed by 26,956 after the tree (run 94, against 20,742 at 1.25 in run 88), and in Revision
B's 133.6 um strip the outer slot bank regions reach into the channel mouth, so its floorplan
stage stops (run 95). The record "Runs 92 to 96: the reset pins in shift, a taller outline, repair at
global route" gives the figures.

Results of the second floorplan at global route
-----------------------------------------------

Runs 32 (base) and 33 (Revision B) placed and routed the committed floorplan globally on the RTL
of commit 10629b7, before the tree, with ideal clocks and scan chains stitched by location.
Timing is at ss_100C_1v60 with ff_n40C_1v95 loaded, 5% OCV and 0.37 ns of setup uncertainty.
SRAM figures rest on its typical-only Liberty.

.. list-table:: Runs 32 and 33, ``make grt``
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base (run 32)
     - Revision B (run 33)
   * - Setup WNS after placement
     - +0.542 ns
     - +0.918 ns
   * - Global route overflow (total)
     - 101,529
     - 111,185
   * - Routing demand over capacity, met1 to met4
     - 89.1%
     - 96.4%
   * - Global route wire length
     - 5.35 m
     - 5.12 m
   * - Setup WNS / TNS with global-route parasitics
     - -1.087 ns / -56.4 ns
     - -2.605 ns / -87.0 ns
   * - Hold WNS with global-route parasitics
     - +0.048 ns
     - +0.051 ns

.. list-table:: Region table, measured at global route of runs 33 and 32
   :header-rows: 1
   :widths: 22 11 11 9 11 11 9 8

   * - Zone
     - Area, Revision B (um2)
     - Cells, Revision B (um2)
     - Density
     - Area, base (um2)
     - Cells, base (um2)
     - Density
     - Budget
   * - Slot bank 0
     - 57,248
     - 33,401
     - 58.3%
     - 57,590
     - 32,992
     - 57.3%
     - 60%
   * - Slot bank 1
     - 57,394
     - 35,359
     - 61.6%
     - 57,394
     - 37,386
     - 65.1%
     - 60%
   * - Slot bank 2
     - 57,394
     - 36,729
     - 64.0%
     - 57,394
     - 35,762
     - 62.3%
     - 60%
   * - Slot bank 3
     - 57,222
     - 34,935
     - 61.1%
     - 57,552
     - 35,002
     - 60.8%
     - 60%
   * - Slot bank 4
     - 57,274
     - 33,700
     - 58.8%
     - 57,105
     - 34,672
     - 60.7%
     - 60%
   * - Slot bank 5
     - 57,373
     - 35,508
     - 61.9%
     - 57,373
     - 36,823
     - 64.2%
     - 60%
   * - Slot bank 6
     - 57,373
     - 36,829
     - 64.2%
     - 57,373
     - 36,091
     - 62.9%
     - 60%
   * - Slot bank 7
     - 57,248
     - 33,571
     - 58.6%
     - 57,590
     - 33,164
     - 57.6%
     - 60%
   * - Strip, north cluster
     - 50,216
     - 29,274
     - 58.3%
     - 113,173
     - 44,560
     - 39.4%
     - 65%
   * - Strip, south cluster
     - 51,550
     - 27,923
     - 54.2%
     - 115,541
     - 43,385
     - 37.5%
     - 65%
   * - North read channel, east part
     - 33,574
     - 18,554
     - 55.3%
     - 33,574
     - 14,894
     - 44.4%
     - 65%
   * - South read channel, east part
     - 43,875
     - 23,984
     - 54.7%
     - 43,875
     - 16,875
     - 38.5%
     - 65%
   * - North margin
     - 45,202
     - 16,004
     - 35.4%
     - 45,202
     - 11,306
     - 25.0%
     - 65%
   * - Write channel
     - 101,844
     - 58,188
     - 57.1%
     - 101,844
     - 55,675
     - 54.7%
     - 65%
   * - South margin
     - 47,507
     - 14,767
     - 31.1%
     - 47,507
     - 11,013
     - 23.2%
     - 65%
   * - East margin
     - 45,103
     - 23,779
     - 52.7%
     - 45,103
     - 16,028
     - 35.5%
     - 65%
   * - Gap, row 0
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 1
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 2
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%
   * - Gap, row 3
     - 9,197
     - 0
     - 0.0%
     - 9,197
     - 0
     - 0.0%
     - 65%

.. list-table:: Cut table, measured at global route of runs 33 and 32
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cut
     - Wires, Revision B
     - Share
     - Wires, base
     - Share
   * - Strip, north of the write channel
     - 405
     - 104.6%
     - 475
     - 88.5%
   * - Strip, between the clusters
     - 313
     - 80.8%
     - 371
     - 69.1%
   * - Strip, south of the write channel
     - 374
     - 96.6%
     - 657
     - 122.4%
   * - North margin, mouth
     - 154
     - 160.8%
     - 198
     - 206.8%
   * - North margin, west column
     - 130
     - 135.7%
     - 160
     - 167.1%
   * - North margin, gap
     - 124
     - 129.5%
     - 170
     - 177.5%
   * - North read channel, mouth
     - 487
     - 144.3%
     - 554
     - 164.1%
   * - North read channel, west column
     - 519
     - 153.8%
     - 565
     - 167.4%
   * - North read channel, gap
     - 489
     - 144.9%
     - 529
     - 156.7%
   * - North read channel, cluster end
     - 308
     - 91.3%
     - 289
     - 85.6%
   * - Write channel, mouth
     - 320
     - 148.3%
     - 395
     - 183.1%
   * - Write channel, west column
     - 363
     - 168.2%
     - 380
     - 176.1%
   * - Write channel, gap
     - 320
     - 148.3%
     - 353
     - 163.6%
   * - South read channel, mouth
     - 572
     - 159.9%
     - 619
     - 173.0%
   * - South read channel, west column
     - 600
     - 167.7%
     - 558
     - 155.9%
   * - South read channel, gap
     - 598
     - 167.1%
     - 631
     - 176.3%
   * - South read channel, cluster end
     - 275
     - 76.9%
     - 212
     - 59.2%
   * - South margin, mouth
     - 147
     - 146.1%
     - 199
     - 197.7%
   * - South margin, west column
     - 126
     - 125.2%
     - 211
     - 209.6%
   * - South margin, gap
     - 165
     - 163.9%
     - 167
     - 165.9%

We read the tables as follows.

- The slot bank regions hold 58 to 65%, the other zones 23 to 58%, so the area budget holds.
- Every channel cut carries 1.5 to 2 times the wires of the plan. The broadcast of each cluster
  fans out to banks 900 um apart in the strip and 1,100 um along the channel, the readers of the
  west SRAMs move towards the broadcast, and the ingress and control logic spread along the
  channels.
- The router lays what the channels cannot hold over the SRAMs: 84% of the overflow that the
  congestion report lists for run 32 and 86% for run 33 lies in GCells with no capacity.
- Neither outline routes. Against the first floorplan, Revision B improved (run 23, 119,980
  before the tree) and the base did not (run 22, 88,358). After the tree the overflow is 120,207
  in the base (run 35) and 127,606 in Revision B (run 36), at 95% and 103% of the derated
  capacity. Those runs took both outlines through a trial route to sign-off on the RTL frozen
  for release 1.0.

Since commit 31dc87e the flow holds fanout to 40 instead of 16, so that repair_design keeps each
32-sink broadcast bit one net instead of splitting it into parts that each ran the whole cluster.
Runs 45 and 46 repeat runs 32 and 33 with that limit.

.. list-table:: Runs 45 and 46, ``make grt`` at commit 31dc87e
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base (run 45)
     - Revision B (run 46)
   * - Setup WNS after placement
     - +0.541 ns
     - +0.921 ns
   * - Global route overflow (total)
     - 85,544
     - 98,082
   * - Routing demand over capacity, met1 to met4
     - 83.2%
     - 93.5%
   * - Global route wire length
     - 4.99 m
     - 5.00 m
   * - Setup WNS / TNS with global-route parasitics
     - -1.329 ns / -73.1 ns
     - -8.273 ns / -828.8 ns
   * - Hold WNS with global-route parasitics
     - +0.048 ns
     - +0.051

The overflow fell by 16% in the base and 12% in Revision B against runs 32 and 33, but the channel cuts still carry 1.5 to 1.9 times their derated
tracks (north and south read mouths 172% and 166% in run 45), so neither outline routes. The
setup figure with global routes now misses on the register port's address into the control
block's read-back, whose buffer trees take up to 40 sinks a stage. The placement stage does no
timing repair.

Since commit dff33b2 the banks are placed freely, with their boxes kept only as the zones of the
budget. Runs 51 and 50 repeat runs 45 and 46 that way.

.. list-table:: Runs 51 and 50, ``make grt`` with the banks placed freely
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base (run 51)
     - Revision B (run 50)
   * - Setup WNS after placement
     - +0.532 ns
     - +0.850 ns
   * - Global route overflow (total)
     - 39,746
     - 53,127
   * - Routing demand over capacity, met1 to met4
     - 68.1%
     - 80.6%
   * - Global route wire length
     - 4.14 m
     - 4.35 m
   * - Setup WNS / TNS with global-route parasitics
     - -6.526 ns / -458.5 ns
     - -3.657 ns / -3,577 ns
   * - Hold WNS with global-route parasitics
     - +0.049 ns
     - +0.051 ns

The overflow halved in both outlines, and 88% and 87% of what the congestion report lists still
lies over the SRAMs. The control block's nets now carry the largest share of it (40% and 36%),
because its cells spread over the write channel and the middle of both read channels.
After the tree the overflow is 47,397 (base) and 69,441 (Revision B), at 73.9% and 88.1% of the
capacity (runs 51 and 50, route stage), against 120,207 and 127,606 in runs 35 and 36.

The pictures of runs 32, 33, 45, 50 and 51 are in ``runs/images``, the record "Runs 26 to 34: second
floorplan at global route" gives the trials, "Runs 35 and 36: the second floorplan through
sign-off" the full pass, and "Runs 37 to 53: the slot banks' placement and the fanout limit" the
attempts on the slot banks and the broadcast.

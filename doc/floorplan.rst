IQ crosspoint floorplan
=======================

The block is one flat level with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` buffers in two
columns of four against the east side, a west strip for the link ports, and five channels between
the SRAM rows. The outline, the SRAM positions and the channel heights all follow from the area of
the synthesized netlist, so a new netlist gets a new floorplan without a hand edit. The floorplan
and grid are built by ``flow/scripts/floorplan.tcl`` and ``flow/scripts/pdn.tcl``, and
``scripts/check_floorplan.tcl`` holds a placed database to the rules below.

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
   * - Netlist cell area ``A`` (71,127 cells)
     - 546,057 um2
     - 546,057 um2
   * - SRAM area ``S = 8 x 683.1 x 416.54``
     - 2,276,308 um2
     - 2,276,308 um2
   * - Free area ``F``
     - 1,300,351 um2
     - 1,143,830 um2
   * - Core, width x height
     - 1,692.34 x 2,113.44 um
     - 1,618.28 x 2,113.44 um
   * - Die (core plus 5.52 um and 5.44 um margins)
     - 1,703.38 x 2,124.32 um
     - 1,629.32 x 2,124.32 um
   * - Utilization ``A / F``
     - 41.99%
     - 47.74%

For the base outline ``F = A / 0.42`` and the core area is ``C = F + S``. We take the height
``H = sqrt(1.25 C)`` to the nearest row (2.72 um) and then the width ``W = C / H`` to the nearest
site (0.46 um), which keeps the utilization within 0.02 points of 42% and the aspect at 1.249.

Revision B removes a band of ``0.12 F / H`` from the east edge, 73.83 um at these figures, which
the script rounds to 161 sites (74.06 um, 12.04% of ``F``). The band holds only free area, because the SRAM
columns move west with it, so the same netlist reads ``42 / 0.88 = 47.7%``.

SRAM columns and rows
---------------------

The east column stands 40 um inside the core's east edge and the west column 60 um west of it.
The 40 um east margin holds the east region's logic and the east pins, and its rows are wide
enough for taps. The 60 um gap carries the odd links' crossing streams and the port-1 address
registers. What is left at the west is the west strip, 225.86 um in the base and 151.80 um in
Revision B.

Rows are counted from the south. Link ``l`` is in row ``3 - l / 2``, and even links are in the
west column. Rows 0 and 2 are placed in R0 and rows 1 and 3 in MX, so the read ports (``dout1``
on the top edge) of rows 0 and 1 face the south read channel and those of rows 2 and 3 the north
read channel. The write ports face the south margin, the middle write channel and the north
margin.

Each SRAM's top edge is placed 0.8 um above a multiple of 6.9 um. The sign-off command's notes
on closing sky130hd (``signoff help closing``) report that SRAM columns at 0.8 um above that grid
routed and at 2.5 or 3.6 um overflowed. Rounding each row to the grid moves it by up to 3.45 um,
which the north margin absorbs.

Every SRAM has a keep-out of 5 um on all sides. The rows are cut around it and no cell may be
placed there. The SRAMs are ``FIRM``, so no later step moves them.

Channels
--------

The channel heights share the 447.28 um left beside the four SRAM rows. They are set from the
region table below as shares of that height, not evenly:

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Channel
     - Share
     - Height
     - Holds
   * - South margin
     - 0.08
     - 34.22 um
     - write registers of links 6 and 7, port-0 buses
   * - South read channel
     - 0.32
     - 142.36 um
     - capture and stream registers of links 4 to 7, slot banks of outputs 4 to 7
   * - Middle write channel
     - 0.20
     - 87.16 um
     - write registers of links 2 to 5, port-0 buses, east region at its east end
   * - North read channel
     - 0.32
     - 142.36 um
     - capture and stream registers of links 0 to 3, slot banks of outputs 0 to 3
   * - North margin
     - 0.08
     - 41.18 um
     - write registers of links 0 and 1, port-0 buses

The write channels and margins must not fill with crosspoint logic, because their wires are the
port-0 buses. Soft placement blockages cover them over the SRAM columns, except a band of four
rows (10.88 um) beside each SRAM's port-0 edge for its write registers and the east half of the
middle write channel, which belongs to the east region. Global placement keeps out of a soft
blockage, and repair buffers may still be legalized into it.

Region table
------------

The region table is written by ``flow/scripts/region_table.tcl`` at the end of the global route
stage, into ``build/OUTLINE/reports/region_table.txt``. A cell counts in the region that holds its
centre (taps left out). Wires are the nets whose global routes cross the middle of a region on a
layer of its direction: across a vertical cut on met1 and met3 for the channels, across a
horizontal cut on met2 and met4 for the strips and the gap. Tracks are those layers' tracks
across the region's height or width, before any derating.

.. list-table:: Base outline, global route of flow run 7 (build/base/5_grt.odb)
   :header-rows: 1
   :widths: 30 14 14 14 10 9 9

   * - Region
     - Size (um)
     - Area (um2)
     - Cells (um2)
     - Density
     - Wires
     - Tracks
   * - West strip
     - 226 x 2113
     - 477,342
     - 250,879
     - 52.6%
     - 257
     - 736
   * - East margin
     - 40 x 2113
     - 84,580
     - 25,822
     - 30.5%
     - 111
     - 130
   * - South margin
     - 1426 x 34
     - 48,813
     - 4,252
     - 8.7%
     - 75
     - 150
   * - South read channel
     - 1426 x 142
     - 203,071
     - 104,265
     - 51.3%
     - 342
     - 627
   * - Middle write channel, west half
     - 713 x 87
     - 62,165
     - 11,989
     - 19.3%
     - 203
     - 384
   * - Middle write channel, east end
     - 713 x 87
     - 62,165
     - 34,542
     - 55.6%
     - 180
     - 384
   * - North read channel
     - 1426 x 142
     - 203,071
     - 103,006
     - 50.7%
     - 404
     - 627
   * - North margin
     - 1426 x 41
     - 58,742
     - 3,961
     - 6.7%
     - 71
     - 181
   * - Gap, row 0
     - 60 x 416
     - 25,101
     - 14,142
     - 56.3%
     - 158
     - 196
   * - Gap, row 1
     - 60 x 416
     - 25,101
     - 15,136
     - 60.3%
     - 179
     - 196
   * - Gap, row 2
     - 60 x 416
     - 25,101
     - 15,431
     - 61.5%
     - 168
     - 196
   * - Gap, row 3
     - 60 x 416
     - 25,101
     - 12,618
     - 50.3%
     - 135
     - 196

.. list-table:: Revision B, global route of flow run 6 (build/revb/5_grt.odb)
   :header-rows: 1
   :widths: 30 14 14 14 10 9 9

   * - Region
     - Size (um)
     - Area (um2)
     - Cells (um2)
     - Density
     - Wires
     - Tracks
   * - West strip
     - 152 x 2113
     - 320,820
     - 188,381
     - 58.7%
     - 190
     - 495
   * - East margin
     - 40 x 2113
     - 84,580
     - 50,257
     - 59.4%
     - 108
     - 130
   * - South margin
     - 1426 x 34
     - 48,813
     - 8,076
     - 16.5%
     - 90
     - 150
   * - South read channel
     - 1426 x 142
     - 203,071
     - 120,551
     - 59.4%
     - 444
     - 627
   * - Middle write channel, west half
     - 713 x 87
     - 62,165
     - 10,240
     - 16.5%
     - 202
     - 384
   * - Middle write channel, east end
     - 713 x 87
     - 62,165
     - 37,258
     - 59.9%
     - 151
     - 384
   * - North read channel
     - 1426 x 142
     - 203,071
     - 119,541
     - 58.9%
     - 424
     - 627
   * - North margin
     - 1426 x 41
     - 58,742
     - 7,721
     - 13.1%
     - 89
     - 181
   * - Gap, row 0
     - 60 x 416
     - 25,101
     - 12,590
     - 50.2%
     - 154
     - 196
   * - Gap, row 1
     - 60 x 416
     - 25,101
     - 16,725
     - 66.6%
     - 146
     - 196
   * - Gap, row 2
     - 60 x 416
     - 25,101
     - 15,462
     - 61.6%
     - 175
     - 196
   * - Gap, row 3
     - 60 x 416
     - 25,101
     - 12,703
     - 50.6%
     - 167
     - 196

We read the tables as follows.

- The write channels and margins hold their write registers at 7 to 19% and carry 72 to 200 wires
  on 150 to 384 tracks. They are taller than they need to be.
- The read channels hold about 100,000 um2 each at about 50%, and the west strip a quarter of a
  square millimetre at 53%, so the slot banks did not stay in the read channels as planned. The
  crosspoint is 46,347 cells after synthesis, about four times the planned 12,000, and the read
  channels cannot hold it at 65%.
- At the middle of every region fewer wires cross than there are tracks, yet global routing ends
  with an overflow of about 159,000 in the base outline. The demand is spread over the whole
  strip, the read channels and the gap (the congestion map shows them all above 100%), and is
  made inside the regions by the slot banks' selects, each of which reads all 240 broadcast data
  bits.

Pins
----

The pin order is ``flow/pin_order.txt``, which lists each edge's groups in order. West and east
run from north to south and south runs from west to east.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Edge
     - Ports
     - Placement
   * - West
     - RX and TX buses, 544 pins
     - link 0 at the north, each link's RX group followed by its TX group, spread evenly over the
       core height less 20 um at each end, on met3 tracks (3.8 um pitch)
   * - East
     - register port with ``reg_clk`` and ``reg_rst_n``, timing inputs, status, 104 pins
     - two met3 tracks apart (1.36 um), 140 um centred on the middle write channel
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
on the west and east edges (69 pins for each net on each edge) and met4 on the north and south
edges (55 for each net on each edge). These are the feed points where the hub's ring will connect.

Results
-------

The flow was run through global route on the RTL of this note (71,127 cells) for both outlines.
Placement is timed at ss_100C_1v60 with ff_n40C_1v95 loaded, ideal clocks, 5% OCV and 0.37 ns
of setup uncertainty, with parasitics from placement or global routes. Scan chains were not
stitched yet. The SRAM timing rests on its typical-only Liberty, so every figure that involves
an SRAM pin is an estimate.

.. list-table:: Flow runs 6 (Revision B) and 7 (base), ``make grt``
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base
     - Revision B
   * - Setup WNS / TNS after placement
     - +0.484 ns / 0
     - -0.012 ns / -0.012 ns
   * - Hold WNS after placement
     - +0.048 ns
     - +0.049 ns
   * - Buffers added by repair (ports, then design)
     - 649, 1,861
     - 649, 2,030
   * - Utilization with taps and repair buffers
     - 47.4%
     - 53.9%
   * - Global route overflow (total)
     - 158,806
     - 211,041
   * - Routing demand over capacity, met1 to met4
     - 100.0%
     - 115.7%
   * - Global route wire length
     - 7.41 m
     - 7.44 m
   * - Setup WNS / TNS with global-route parasitics
     - -6.814 ns / -194.3 ns
     - -4.101 ns / -1,571.0 ns

Placement meets its timing in both outlines, but neither outline routes. The channels and strip
were sized for the planned 37,000 cells and a 12,000-cell crosspoint, and the demand of the
46,347-cell crosspoint fills every routing layer. The write channels and margins are the only
regions with room, and giving most of their height to the read channels would add about 30 um to each.
That alone cannot take out an overflow of this size. The crosspoint's size and its broadcast
(every slot register selecting from all 240 data bits) are the first things to revisit, and the
channel shares will then be set again from a new region table.

The pictures of these runs are ``build/OUTLINE/reports/5_placement.png`` and
``5_congestion.png``, written by the global route stage.

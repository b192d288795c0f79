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
   * - Netlist cell area ``A`` (35,759 cells)
     - 452,991 um2
     - 452,991 um2
   * - SRAM area ``S = 8 x 683.1 x 416.54``
     - 2,276,308 um2
     - 2,276,308 um2
   * - Free area ``F``
     - 1,078,701 um2
     - 949,626 um2
   * - Core, width x height
     - 1,638.06 x 2,048.16 um
     - 1,575.04 x 2,048.16 um
   * - Die (core plus 5.52 um and 5.44 um margins)
     - 1,649.10 x 2,059.04 um
     - 1,586.08 x 2,059.04 um
   * - Utilization ``A / F``
     - 41.99%
     - 47.70%

For the base outline ``F = A / 0.42`` and the core area is ``C = F + S``. We take the height
``H = sqrt(1.25 C)`` to the nearest row (2.72 um) and then the width ``W = C / H`` to the nearest
site (0.46 um), which keeps the utilization within 0.02 points of 42% and the aspect at 1.249.

Revision B removes a band of ``0.12 F / H`` from the east edge, 63.20 um at these figures, which
the script rounds to 137 sites (63.02 um, 11.97% of ``F``). The band holds only free area, because
the SRAM columns move west with it, so the same netlist reads ``42 / 0.88 = 47.7%``.

The figures in this note are those of flow runs 17 (base) and 18 (Revision B), on the RTL with
the TX shift register and the one-cell source select. The IQ crosspoint runs give the earlier
runs.

SRAM columns and rows
---------------------

The east column stands 40 um inside the core's east edge and the west column 60 um west of it.
The 40 um east margin holds the east region's logic and the east pins, and its rows are wide
enough for taps. The 60 um gap carries the odd links' crossing streams and the port-1 address
registers. What is left at the west is the west strip, 171.58 um in the base and 108.56 um in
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

The channel heights share the 382.00 um left beside the four SRAM rows. They are set as shares of
that height, not evenly, and the snapping of each SRAM row to the routing grid moves them by a
few micrometres. The heights below are those of run 17.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Channel
     - Share
     - Height
     - Holds
   * - South margin
     - 0.08
     - 27.32 um
     - write registers of links 6 and 7, port-0 buses
   * - South read channel
     - 0.32
     - 121.66 um
     - capture and stream registers of links 4 to 7, slot banks of outputs 4 to 7
   * - Middle write channel
     - 0.20
     - 73.36 um
     - write registers of links 2 to 5, port-0 buses, east region at its east end
   * - North read channel
     - 0.32
     - 121.66 um
     - capture and stream registers of links 0 to 3, slot banks of outputs 0 to 3
   * - North margin
     - 0.08
     - 38.00 um
     - write registers of links 0 and 1, port-0 buses

The write channels and margins must not fill with crosspoint logic, because their wires are the
port-0 buses. Soft placement blockages cover them over the SRAM columns, except a band of four
rows (10.88 um) beside each SRAM's port-0 edge for its write registers and the east half of the
middle write channel, which belongs to the east region. Global placement keeps out of a soft
blockage, and repair buffers may still be legalized into it.

The read channels are too small for what the plan puts in them. A slot bank has 30,941 um2 of
cells after scan replacement, so the four banks of a channel need 124,000 um2, which is 71% of
the channel's 173,500 um2 before the capture and broadcast registers. At the placement density
of 0.65 the placer moves about half of each bank into the west strip (run 22). Holding each bank
to a quarter of its channel keeps it whole but packs the channel to 70% and raises the overflow
(run 25). The runs record "Runs 22 to 25" gives the figures.

Region table
------------

The region table is written by ``flow/scripts/region_table.tcl`` at the end of the global route
stage, into ``build/OUTLINE/reports/region_table.txt``. A cell counts in the region that holds its
centre (taps left out). Wires are the nets whose global routes cross the middle of a region on a
layer of its direction: across a vertical cut on met1 and met3 for the channels, across a
horizontal cut on met2 and met4 for the strips and the gap. Tracks are those layers' tracks
across the region's height or width, before any derating.

.. list-table:: Base outline, global route of flow run 17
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
     - 172 x 2048
     - 351,423
     - 205,268
     - 58.4%
     - 198
     - 559
   * - East margin
     - 40 x 2048
     - 81,967
     - 22,309
     - 27.2%
     - 107
     - 130
   * - South margin
     - 1426 x 27
     - 38,971
     - 3,886
     - 10.0%
     - 57
     - 120
   * - South read channel
     - 1426 x 122
     - 173,543
     - 78,197
     - 45.1%
     - 275
     - 535
   * - Middle write channel, west half
     - 713 x 73
     - 52,323
     - 10,241
     - 19.6%
     - 140
     - 322
   * - Middle write channel, east end
     - 713 x 73
     - 52,323
     - 28,176
     - 53.9%
     - 210
     - 322
   * - North read channel
     - 1426 x 122
     - 173,543
     - 82,025
     - 47.3%
     - 287
     - 535
   * - North margin
     - 1426 x 38
     - 54,205
     - 3,251
     - 6.0%
     - 68
     - 166
   * - Gap, row 0
     - 60 x 416
     - 25,101
     - 12,979
     - 51.7%
     - 106
     - 196
   * - Gap, row 1
     - 60 x 416
     - 25,101
     - 14,941
     - 59.5%
     - 158
     - 196
   * - Gap, row 2
     - 60 x 416
     - 25,101
     - 15,819
     - 63.0%
     - 155
     - 196
   * - Gap, row 3
     - 60 x 416
     - 25,101
     - 13,046
     - 52.0%
     - 107
     - 196

.. list-table:: Revision B, global route of flow run 18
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
     - 109 x 2048
     - 222,348
     - 141,556
     - 63.7%
     - 142
     - 354
   * - East margin
     - 40 x 2048
     - 81,967
     - 28,300
     - 34.5%
     - 89
     - 130
   * - South margin
     - 1426 x 27
     - 38,971
     - 5,140
     - 13.2%
     - 62
     - 120
   * - South read channel
     - 1426 x 122
     - 173,543
     - 102,847
     - 59.3%
     - 257
     - 535
   * - Middle write channel, west half
     - 713 x 73
     - 52,323
     - 10,366
     - 19.8%
     - 156
     - 322
   * - Middle write channel, east end
     - 713 x 73
     - 52,323
     - 31,196
     - 59.6%
     - 137
     - 322
   * - North read channel
     - 1426 x 122
     - 173,543
     - 104,907
     - 60.5%
     - 331
     - 535
   * - North margin
     - 1426 x 38
     - 54,205
     - 4,964
     - 9.2%
     - 70
     - 166
   * - Gap, row 0
     - 60 x 416
     - 25,101
     - 14,235
     - 56.7%
     - 142
     - 196
   * - Gap, row 1
     - 60 x 416
     - 25,101
     - 15,253
     - 60.8%
     - 175
     - 196
   * - Gap, row 2
     - 60 x 416
     - 25,101
     - 15,844
     - 63.1%
     - 152
     - 196
   * - Gap, row 3
     - 60 x 416
     - 25,101
     - 13,454
     - 53.6%
     - 156
     - 196

We read the tables as follows.

- The write channels and margins hold their write registers at 6 to 20% and carry 57 to 210 wires
  on 120 to 322 tracks. Soft blockages keep the crosspoint out of them.
- The read channels hold 78,000 to 105,000 um2 each at 45 to 61%, and the west strip 205,000 um2 in
  the base and 142,000 um2 in Revision B, so the slot banks spill from the read channels into the
  strip. The crosspoint with its slot banks is 18,224 cells, against the planned 12,000.
- At the middle of every region fewer wires cross than there are tracks, yet global routing ends
  with an overflow of 79,892 in the base outline and 110,155 in Revision B. The demand is made
  inside the strip, the read channels and the gap, and 80% of the base overflow lies over the
  SRAMs, where the router lays the routes that the full channels cannot take (runs 15 to 19).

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
on the west and east edges (75 or 76 pins for each net on each edge) and met4 on the north and
south edges (60 or 61 for each net on each edge in the base, 58 in Revision B). These are the
feed points where the hub's ring will connect.

Results
-------

The flow was run through global route on the RTL of this note (35,759 cells) for both outlines.
Placement is timed at ss_100C_1v60 with ff_n40C_1v95 loaded, ideal clocks, 5% OCV and 0.37 ns
of setup uncertainty, with parasitics from placement or global routes. Scan chains were not
stitched in these runs. The SRAM timing rests on its typical-only Liberty, so every figure that
involves an SRAM pin is an estimate.

.. list-table:: Flow runs 17 (base) and 18 (Revision B), ``make grt``
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Base
     - Revision B
   * - Setup WNS / TNS after placement
     - +0.271 ns / 0
     - -0.823 ns / -20.6 ns
   * - Hold WNS after placement
     - +0.047 ns
     - +0.048 ns
   * - Global route overflow (total)
     - 79,892
     - 110,155
   * - Routing demand over capacity, met1 to met4
     - 79.1%
     - 95.8%
   * - Global route wire length
     - 4.80 m
     - 5.07 m
   * - Setup WNS / TNS with global-route parasitics
     - -5.443 ns / -646.1 ns
     - -7.607 ns / -617.8 ns

Neither outline routes. The demand sits where the crosspoint does, and the global router lays
what the channels cannot hold over the SRAMs. The records of runs 15 to 21 give the analysis and
the first full pass.

The pictures of these runs are in ``runs/images``, copied from the global route stage.

IQ crosspoint floorplan
=======================

The block is one flat level with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` buffers in two
columns of four against the east side, a west strip for the link ports and the crosspoint, and
five channels between the SRAM rows. The crosspoint is split into two clusters: outputs 0 to 3 at
the north read channel and outputs 4 to 7 at the south one. The outline, the SRAM positions, the
channel heights and the slot bank regions all follow from the synthesized netlist and the port
list, so a new netlist gets a new floorplan without a hand edit. The floorplan is built by
``flow/scripts/floorplan.tcl``, its budgets are written by ``flow/scripts/budget.tcl`` into
``build/OUTLINE/reports/budget.txt``, and ``scripts/check_floorplan.tcl`` holds a database to the
rules below.

This is the second floorplan. Every routed trial of the first one overflowed, because each read
channel had to hold four slot banks at 71% of its area and the placer tore the banks in two
(runs 22 to 25).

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
   * - Netlist cell area ``A`` (35,568 cells)
     - 451,135 um2
     - 451,135 um2
   * - SRAM area ``S = 8 x 683.1 x 416.54``
     - 2,276,308 um2
     - 2,276,308 um2
   * - Free area ``F``
     - 1,074,246 um2
     - 944,401 um2
   * - Core, width x height
     - 1,638.06 x 2,045.44 um
     - 1,574.58 x 2,045.44 um
   * - Die (core plus 5.52 um and 5.44 um margins)
     - 1,649.10 x 2,056.32 um (3,391,077 um2)
     - 1,585.62 x 2,056.32 um (3,260,542 um2)
   * - Utilization ``A / F``
     - 42.00%
     - 47.77%

For the base outline ``F = A / 0.42`` and the core area is ``C = F + S``. We take the height
``H = sqrt(1.25 C)`` to the nearest row (2.72 um) and then the width ``W = C / H`` to the nearest
site (0.46 um).

Revision B removes a band of at least ``0.12 F / H`` from the east edge, rounded up to whole
sites: 138 sites (63.48 um, 12.09% of ``F``) on this netlist, 137 sites on that of commit
0358f06 and 136 sites on that of release 1.0. Rounding to the nearest site gave 137 sites and 11.97% on the netlist of commit 6d0bd4d,
short of the requirement. The band holds
only free area, because the SRAM columns move west with it.

The figures are those of the floorplan stage of runs 72 (base) and 73 (Revision B), on the RTL
of commit 289b2b4 with the event counters in the links (run record "Runs 54 to 75: counters in
the links"). The
release 1.0 netlist of commit 10629b7 (446,519 um2) gave a base die of 3,379,979 um2 and a
Revision B die of 3,251,506 um2. The region and cut tables below are still those of the
floorplan stage of runs 33 and 32 on that netlist. Both dies lie within the specification's ``die_area_um2`` limits of
3,395,600 um2 (base) and 3,265,900 um2 (Revision B).

SRAM array
----------

Rows are counted from the south. Link ``l`` is in row ``3 - l / 2``, and even links are in the
west column. Rows 0 and 2 are placed in R0 and rows 1 and 3 in MX, so the read ports (``dout1``)
of rows 0 and 1 face the south read channel and those of rows 2 and 3 the north read channel. The
write ports face the south margin, the middle write channel and the north margin.

The gap between the columns and the east margin each pass only the address and control wires of
the SRAM pins that face them: the west column's port-1 address pins and the east column's port-0
address and control pins in the gap, and the east column's port-1 address pins at the east edge.
Each is a 12 um lane between two 5 um keep-outs, 22 um in all. The lanes carry wires only: the
tap cell gets no place in a row under 14 um, so the gap's rows are removed after the rows are
cut around the SRAMs (the east margin's 17 um rows keep theirs). The west strip is what is left,
224.48 um wide in the base and 161.92 um in Revision B.

Each SRAM's top edge is placed 0.8 um above a multiple of 6.9 um, because the sign-off command's
notes on closing sky130hd (``signoff help closing``) report that SRAMs on that grid routed and
others overflowed. Every SRAM has a keep-out of 5 um, the rows are cut around it, and the SRAMs
are ``FIRM``.

Channels
--------

Each margin carries the RX buses of two links east to their SRAMs' port-0 pins, and the write
channel those of four. An RX bus is 34 wires (valid, BF and HF strobes, parity and 30 data bits).
The horizontal layers give ``(1 - 0.45) / 0.34 + (1 - 0.10) / 0.68 = 2.94`` derated tracks per
micrometre of height (met1 and met3 with the global router's adjustments), so a margin needs
``68 / (0.6 x 2.94) = 38.5`` um and the write channel 77.1 um to hold its buses to 60%. The two
read channels share the rest of the 382.0 um of free height.

The rows then snap to the 6.9 um grid. The margins and the write channel are rounded down,
because the read channels carry the fullest cuts, and the pair of rows around the write channel
is centred between the outer rows.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Channel
     - Planned
     - Placed
     - Holds
   * - North margin
     - 38.53 um
     - 32.56 um
     - write registers of links 0 and 1, RX buses of links 0 and 1
   * - North read channel
     - 111.21 um
     - 114.76 um
     - slot banks of outputs 1 and 2 from the mouth, readers of links 0 to 3 east of them
   * - Write channel
     - 77.07 um
     - 73.36 um
     - write registers of links 2 to 5, RX buses of links 2 to 5
   * - South read channel
     - 111.21 um
     - 121.66 um
     - slot banks of outputs 5 and 6 from the mouth, readers of links 4 to 7 east of them
   * - South margin
     - 38.53 um
     - 34.22 um
     - write registers of links 6 and 7, RX buses of links 6 and 7

Clusters and slot bank regions
------------------------------

A cluster is T-shaped: the west part of its read channel and the west strip beside it, from the
middle of the write channel to the core edge. Its four slot banks each get a box sized for 60%
placed density (netlist area times 1.08 over 0.60), which the budget below takes as the bank's
zone:

- the outer two outputs (0 and 3, 4 and 7) in the strip, at the north and south ends of the
  cluster's span, clear of the channel mouth;
- the inner two (1 and 2, 5 and 6) along the read channel from its mouth, between the keep-outs
  of the SRAM rows.

A band of 27 um along the west edge stays outside the regions for the port registers and the
egress units. In Revision B the outer regions are 129.9 um wide and 440.6 um tall, and they end 8.5 and
12.8 um short of the channel mouth. The broadcast registers, the transport
registers, the readers, the ingress units and the control logic are placed freely.

The floorplan stage draws each box as an exclusive placement region. Up to run 46 the regions held
the banks through global placement and were removed after it, because this OpenROAD's detailed
placer crashes in its padding check on a region's boundary cells once any placement padding is
set (``conb_1`` is padded against npc.2). In runs 50 and 51 the banks were placed freely, and the
global route's overflow fell by about half in both outlines (53,127 against 98,082 in Revision B,
39,746 against 85,544 in the base). The placement stage has therefore removed the regions before
global placement since then. Their boxes stay on the block as the property ``region bank_N``,
where the region table and the floorplan check read them.

We tried two further kinds of region in runs 28 and 29: the broadcast, transport and read-back
registers of each cluster in the strip in front of the channel mouth, and each ingress unit
without its RX port registers in a band beside its SRAM's port-0 data pins. Both lengthened the
wiring (5.86 m against 4.99 m in Revision B) and were taken out. The run record "Runs 26 to 34:
second floorplan at global route" gives the figures.

Budgets
-------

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
       (1.36 um). Each link stands at the height of the channel that its SRAM's write port faces:
       links 0 and 1 from 20 um short of the core's north edge, links 2 to 5 centred on the write
       channel, links 6 and 7 up to 20 um from the south edge. Links 0 to 3 stay north of the
       middle of the write channel and links 4 to 7 south of it, at their clusters' heights.
   * - East
     - register port with ``reg_clk`` and ``reg_rst_n``, timing inputs, status, 104 pins
     - two met3 tracks apart (1.36 um), each group centred in the channel opening that the pin
       order names, at least 5 um from the SRAM rows: the request side of the register port (48
       pins) in the north read channel, its acknowledge and read data (33) in the write channel,
       status and timing (23) in the south read channel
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

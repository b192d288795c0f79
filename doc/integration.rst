IQ crosspoint integration notes
===============================

``iq_crosspoint`` is one flat hard macro for the hub's chip. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` alignment buffers and about 43,000 standard cells, runs on
the 80.64 MHz core clock ``clk`` with a 25 MHz register port on ``reg_clk``, and is delivered in
two outlines from one netlist: the base and Revision B, which gives a band of the east edge to the
timing and management block. Ports and registers are specified in the IQ crosspoint interface
note. This note gives what a parent needs to place, connect, time and power the block.

The block is not signed off. The views and figures below come from runs 22 (base) and 23
(Revision B), whose route is an unfinished trial (see Open items), so they serve to set up the
parent and will change with the next full run. A figure that rests on the SRAM's typical-only
model is an estimate.

Hand-off views
--------------

``make views OUTLINE=base`` (or ``revb``) builds the views of one outline from its final database
into ``build/OUTLINE/``, and ``make handoff`` builds both. ``make read-views OUTLINE=...`` reads
every view back as a parent would and fails on a view that a tool cannot read, a pin set that
differs from the pin order, a loaded net without parasitics or an unexpected warning. None of the
views is committed, except the pin order (below).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``final.gds``
     - Layout with the cell and SRAM layouts merged, top cell ``iq_crosspoint``
   * - ``final_abstract.lef``
     - LEF abstract, class BLOCK. Signal pins, ``VDD`` and ``VSS`` as the full met4 and met5
       straps, met1 to met4 (and li1) blocked over the whole block, met5 free between the straps
   * - ``final.v``, ``final_pg.v``
     - Netlist without and with supplies. The second also holds the tap cells. Fill is left out
       of both
   * - ``final.ss.spef``, ``final.tt.spef``, ``final.ff.spef``
     - Parasitics from OpenRCX with the kit's max, nominal and min rules
   * - ``final_ss.lib``, ``final_tt.lib``, ``final_ff.lib``
     - Liberty abstracts of functional mode at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C,
       each written with only its own corner loaded and with no driving cell on the clock ports
   * - ``final_func.sdc``, ``final_shift.sdc``
     - The block's constraints of each mode as the sign-off reads them, with the mean clock
       arrival resolved to a reference register
   * - ``final_pins.txt``
     - Pin order: edge, centre, layer and direction of every signal pin, generated from the
       database. No final database of the second floorplan exists yet, so no copy is committed;
       the floorplan note gives the pin rules, and ``flow/pin_order.txt`` the order

The Liberty abstracts take the SRAM from its typical view under a 10% derate at every corner. Each
library's ``comment`` says so, and any arc through an SRAM is an estimate. They model functional
mode only, so ``scan_en`` and ``scan_mode`` carry no arcs. The ``final.lef`` that finish also
writes is not a hand-off view, because it blocks met5 and has supply pins only at the strap ends.

Outline
-------

The outline is a portrait rectangle. Signals use met1 to met4 and the grid uses met4 and met5, so a
parent can route over the block on met5 between the straps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (runs 22 and 23)
     - Base
     - Revision B
   * - Die (LEF ``SIZE``)
     - 1,649.10 x 2,059.04 um
     - 1,586.08 x 2,059.04 um
   * - Band given to the east neighbour
     -
     - 63.02 um (137 sites)
   * - Standard cells placed, SRAMs
     - 42,838, 8
     - 42,659, 8

137 sites give 11.97% of the base's free area, short of the 12% that Revision B must yield. The
second floorplan rounds the band up to whole sites. On the current netlist (commit 10629b7) it
gives a base die of 1,645.88 x 2,053.60 um and a Revision B die of 1,583.32 x 2,053.60 um, with a
band of 136 sites (62.56 um, 12.02%), in runs 32 and 33, which stop at global route.

Pins
----

Pins sit on the die edge, on met3 on the west and east edges and on met2 on the south edge. The
north edge has none. ``flow/pin_order.txt`` sets the order within each edge and the generated pin
order gives the positions.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Ports
     - Rule
   * - West
     - ``rx_*``, ``tx_*``, 544 pins
     - Link order with link 0 at the north. Each link's RX group (``valid``, ``bf``, ``hf``,
       ``parity``, then its 30 data bits) is followed by its TX group. The pins of links 0 to 3
       stand at the height of the north cluster, those of links 4 to 7 at the south cluster's
   * - East
     - ``reg_*``, ``stat_*``, ``tim_*``, 104 pins
     - Within the channel openings, so that no pin faces an SRAM edge: the register port's
       clock, reset, request, address and write data in the north read channel, its acknowledge
       and read data in the write channel, status and timing in the south read channel
   * - South
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``scan_out``, 20 pins
     - In that order from west to east, under the west strip

In Revision B every west and south pin keeps its exact position. The east pins keep their order and
north-south positions and move west with the edge by the band's width. ``make check-floorplan``
checks this on the placed database of each outline, and the pin orders of runs 22 and 23 differ in
exactly that way (63.02 um).

Runs 22 and 23 still place the pins by the first floorplan's rule: the west pins evenly over the
core height and the east pins around the middle write channel. Their positions are as follows.

.. list-table:: Pin positions of runs 22 and 23 (``final_pins.txt``), pin centres in um
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Edge
     - Position
   * - Link ``l``, RX group
     - West, x = 0.40
     - y from ``2,033.54 - 251.50 l`` down to ``1,911.82 - 251.50 l``, 34 pins
   * - Link ``l``, TX group
     - West, x = 0.40
     - y from ``1,907.74 - 251.50 l`` down to ``1,786.02 - 251.50 l``, 34 pins
   * - ``stat_locked`` to ``reg_rdata[0]``
     - East, x = 1,648.70 (base), 1,585.68 (Revision B)
     - y from 1,094.46 down to 954.38 at a 1.36 um pitch
   * - ``scan_in[0]`` to ``scan_out[7]``
     - South, y = 0.245
     - x from 15.41 to 50.37 at a 1.84 um pitch, ``clk`` at 35.65

Pins snap to the met3 tracks, so the pitch within a group is 3.40 or 4.08 um and the ends of a
group lie within 0.5 um of the formula. The pin order file gives every pin exactly.

Clocks
------

``clk`` enters at the south edge under the west strip. Its tree is a trunk up the west strip with a
branch along each read channel. The TX port registers hang on an early branch, because the framers
sample TX against the clock at our ``clk`` pin, so that the block's insertion delay to those
registers counts against the TX budget. Every other port is budgeted against the mean clock
arrival at the block's registers, and the parent must clock the framers' RX launch and the timing
and management block accordingly. ``reg_clk`` enters on the east edge beside the register port and
has a small local tree.

.. list-table:: Clock arrival from the pin, finish stage of runs 22 and 23 (``reports/final_clock.txt``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - TX port registers, earliest to latest (ns)
     - 1.896 to 2.048
     - 0.692 to 0.750
     - 1.950 to 2.048
     - 0.708 to 0.753
   * - All ``clk`` registers, mean (ns)
     - 6.700
     - 2.353
     - 7.468
     - 2.616
   * - All ``clk`` registers, latest (ns)
     - 7.776
     - 2.799
     - 10.043
     - 3.758
   * - ``reg_clk`` registers, mean (ns)
     - 2.352
     - 0.831
     - 1.973
     - 0.697

The plan's target for the TX port registers is 2.4 ns at ss, which both outlines meet. In the base
the mean arrival of ``clk`` at ss rose from 5.386 ns after the tree to 6.700 ns after the route,
because the tree's wires follow the detours of the unfinished route. The Liberty abstracts carry the same tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` and ``reg_clk``.

Timing at the boundary
----------------------

The budgets are the specification's. They are timed at the port, with 0.37 ns of setup and 50 ps
of hold uncertainty and 5% OCV, against the reference in the last column.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Clock
     - Delay outside
     - Timed against
   * - ``rx_*``
     - ``clk``
     - 8.1 ns in
     - mean clock arrival
   * - ``tx_*``
     - ``clk``
     - 8.1 ns out
     - the ``clk`` pin
   * - ``tim_*``
     - ``clk``
     - 5.6 ns in
     - mean clock arrival
   * - ``stat_*``
     - ``clk``
     - 6.2 ns out
     - mean clock arrival
   * - ``reg_*``
     - ``reg_clk``
     - 16 ns in and out
     - mean clock arrival
   * - ``scan_*``
     - chain's clock
     - 40% of the period
     - mean clock arrival, 50 ns in shift
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 12.4 ns to any register
     - asynchronous, no hold check

The table gives functional mode. In shift every port has 40% of the 50 ns period, the TX outputs
against the ``clk`` pin and the rest against the mean arrival. Inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF. The minimum input and output delay is 0 ns. Scan ports of chains 0 to 6 belong to ``clk``, and ``scan_in[7]`` and
``scan_out[7]`` to ``reg_clk``. Paths between ``clk`` and ``reg_clk`` are bounded to 12.4 ns
inside the block and need nothing at the top, since every crossing is synchronized.

The TX budget leaves 4.3 ns from the clock edge at our pin, or 3.93 ns after the uncertainty. The
Liberty abstracts give the port's side of each budget at the pin.

.. list-table:: Liberty abstracts of runs 22 and 23 at 24 fF, times from the ``clk`` pin in ns
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Arc
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - ``tx_*`` clock to output
     - 2.854 to 3.584
     - 0.990 to 1.210
     - 2.921 to 3.496
     - 1.009 to 1.192
   * - ``rx_*`` worst setup
     - -1.733
     - -0.550
     - -2.284
     - -0.714
   * - ``rx_*`` worst hold
     - 5.615
     - 1.954
     - 5.605
     - 1.931
   * - ``stat_*`` clock to output
     - 8.052 to 8.224
     - 2.763 to 2.818
     - 8.122 to 8.288
     - 2.788 to 2.839

The RX hold of 5.6 ns at ss is the other face of the mean-arrival budget: the RX registers see the
clock 6.6 to 6.9 ns after our pin at ss, so the framers must launch RX from a clock that arrives
about as late. The TX outputs leave at least 0.35 ns of the 3.93 ns at ss in both outlines.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high, then
lowers ``reg_req``, and the block lowers ``reg_ack``. Read data is valid on ``reg_rdata`` while
``reg_ack`` is high and is zero otherwise. A new request may start once ``reg_ack`` is low. Each
access is executed once, and the acknowledge follows within 12 ``reg_clk`` cycles of ``reg_req``
rising, plus up to 67 ``clk`` cycles when a mapping access waits for a bank copy. Nothing is
acknowledged while the core is in reset or clearing its buffers. The register map and the cases
where requests meet are in the IQ crosspoint interface note, Register port.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released inside the
block through its own synchronizer. Either reset may be asserted at any time.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the datapath, the timer, counters, alarms, ``LINK_CONFIG`` and both mapping banks.
       TX and ``stat_*`` outputs go low. After the release the block clears its buffers for about
       515 ``clk`` cycles, then locks at the next ``tim_strobe``. The register port keeps running
       but acknowledges nothing until the core is ready, and executes a request in flight once
       after that
   * - ``reg_rst_n``
     - Clears the ``reg_clk`` side only (``reg_ack`` and ``reg_rdata`` low). Traffic and every core
       register carry on. A request in flight is executed once or not at all and is not
       acknowledged, and every write can be retried safely

A link carries data only from 64 BFs after its first HF strobe. An access in the first cycle after
either reset ends is accepted, and after ``rst_n`` it waits for the core to be ready.

Test
----

``scan_mode`` must be low in functional mode and high in test, where it hands the internal resets
to ``rst_n`` and ``reg_rst_n``. ``scan_en`` selects shift and opens every clock gate. Shift runs at
20 MHz (50 ns on both clocks), and ``final_shift.sdc`` is its constraint set.

.. list-table:: Scan chains of runs 22 and 23
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,330 or 1,331 flops each
   * - 7
     - ``reg_clk``
     - 83 flops

The chains are stitched by location after placement, so their order changes from run to run.
``build/OUTLINE/reports/scan_chains.txt`` gives each chain's first and last flop, and
``make scan-shift`` shifts a pattern through every chain of the database.

Power
-----

The grid has met1 rails, met4 straps (1.6 um at a 27.14 um pitch) and met5 straps (1.6 um at a
27.2 um pitch) over the whole block, SRAMs included. The hub's ring must connect at the strap ends,
which are the block's feed points.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Feed points, each net
     - Base
     - Revision B
   * - met5, west and east edges
     - 75 on each edge
     - 75 on each edge
   * - met4, north and south edges
     - 60 on each edge
     - 58 on each edge

``signoff/power_base.toml`` and ``signoff/power_revb.toml`` list every feed point. The block's IR
analysis feeds the grid at exactly these points, with its static drop held to 3% on each rail
and 6 mW per SRAM with both ports busy (the SRAM Liberty's 4.45 mW plus 1.6 mW). The drop in the
hub's grid adds to the block's, so the chip's budget must be shared between the two levels. Runs
22 and 23 gave a worst drop of 0.144% on ``VDD`` and 0.128% on ``VSS`` in the base and 0.176% and
0.156% in Revision B, at a total of 98.4 mW (base) and 100.9 mW (Revision B) by signoff's power
check on the bench's workload, of which 48.6 mW are the SRAMs. Both power figures are estimates,
because the SRAM figure is.

SRAM model
----------

The SRAM has only a typical Liberty view (1.8 V, 25 C). At ss and ff the block is timed with that
view under a 10% derate on the SRAM's cell delays, and its power is the typical figure plus 1.6 mW
per instance. Every timing figure through an SRAM, in the Liberty abstracts too, is an estimate.

Open items
----------

The block is not signed off. The README lists every open check with its figures. In short:

- The global route overflows in both outlines, and the detailed route of runs 22 and 23 is a trial
  stopped after its first iteration, so the GDS has shorts and opens. Routing, antenna, LVS and DRC
  fail.
- Setup misses by 7.153 ns (base) and 8.620 ns (Revision B) at ss, hold by up to 1.719 ns, on the
  detours of that route. The ECO stage has not run. Every Liberty figure above carries those
  detours.
- Runs 22 and 23 timed the ``tx_*`` outputs in shift against the mean clock arrival, and every one
  missed hold by up to 4.3 ns, because the TX port registers stay on their early branch. The shift
  SDC now times them against the ``clk`` pin, as in func, and has not yet had a sign-off run.
- The tree's port skew and clock slew exceed their limits, and 8,635 (base) and 10,635 (Revision B)
  slew misses remain at ss.
- The LEF abstract carries no antenna figures for its pins, so a parent's antenna check does not
  see the gates behind them.

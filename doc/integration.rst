IQ crosspoint integration notes
===============================

``iq_crosspoint`` is one flat hard macro for the hub's chip. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` alignment buffers and about 44,000 standard cells, runs on
the 80.64 MHz core clock ``clk`` with a 25 MHz register port on ``reg_clk``, and is delivered in
two outlines from one netlist: the base and Revision B, which gives a band of the east edge to the
timing and management block. Ports and registers are specified in the IQ crosspoint interface
note. This note gives what a parent needs to place, connect, time and power the block.

The block is not signed off. The views and figures below come from run 144, which builds release
1.1 on the RTL frozen at commit a0052dd, except where a table names run 133. Run 144 is one
``make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4`` of commit 3fd0596 in a clean
clone, and this one make builds the base and Revision B side by side. Both routes go on past the
global route's overflow. In Revision B the route stage repairs slew, capacitance, setup and hold
on the global route before the detailed router starts, and in the base it makes no repair. The
detailed router stops after iteration 8 in the base and iteration 1 in Revision B. The ECO stage
then carries both routed databases on with fill and makes no repair (see Open items). The
sign-off verdicts of run 144 are given in the README. A figure that rests on the SRAM's
typical-only model is an estimate.

Run 144's base runs the same flow on the same netlist as run 133 and reached its views late in
the run, so the base's tables still name run 133. We compared run 144's base files with run 133's.
The floorplan, clock and scan reports, the detailed router's counts, the antenna count, the final
timing reports, the Liberty abstracts at ss and ff, the pin order and the feed points are the same
in both runs. Run 144's base sign-off report gives every figure of run 133's again (cell count,
power and port timing among them) except the static IR drop, 0.168% against 0.165%. The base's
views of run 144 were not read back; those of run 133 passed 58 of 58.

The RTL after release 1.1 mends the register port and the timer (commits bd02b7a and cd09195).
Its layout, runs 151 and 152 (one ``make signoff`` of commit cd09195), gives the base a die of
1,656.92 x 2,069.92 um (3,429,692 um2), 0.46 um narrower than the table below gives, so the
base's 104 east pins and its 151 feed points on the east edge stand 0.46 um further west.
Revision B keeps the die, pins and feed points below. ``doc/pins_base.txt`` and
``signoff/power_base.toml`` are run 151's. ``make read-views`` passed 58 of 58 checks on the
views of run 151 and of run 152. The tables below are release 1.1's and were not drawn again
from runs 151 and 152; the README gives those runs' sign-off figures.

Release 1.1 derives the outline again from the frozen netlist, which enters placement at 37,636
cells and 467,398 um2. Against the views of runs 118 and 119, both dies are 19.04 um taller, the
base's is 12.42 um wider and Revision B's 9.66 um wider. The west pins moved north by 1.36 to
17.68 um, the east pins moved east with the edge at the same heights, and the south pins kept
their places. A parent laid out against earlier views must take the pin order below, and so
must one laid out against release 1.0, whose west pins stood at the height of each SRAM's write
channel (second floorplan, runs 35 and 36).

Hand-off views
--------------

``make views OUTLINE=base`` (or ``revb``) builds the views of one outline from its final database
into ``build/OUTLINE/``, and ``make handoff`` builds both. ``make read-views OUTLINE=...`` reads
every view back as a parent would and fails on a view that a tool cannot read, a pin set that
differs from the pin order, a loaded net without parasitics or an unexpected warning. Run 144's
make was still running when we read its views back, so we ran the target's own command by hand
from a checkout of commit 3fd0596 instead of make, with the work folder outside the build folder::

   sh scripts/read_views.sh BUILD/revb WORK/revb
   sh scripts/read_views.sh BUILD/base WORK/base

Here ``BUILD`` is the build folder of run 144. The command passed 58 of 58 checks on Revision B's
views. The base's views of run 144 came too late for this note, so only the first line was run. The same
command passed 58 of 58 checks on the base's views of run 133. None of the views is committed,
except the pin order (below).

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
     - Pin order: edge, centre, layer and direction of every signal pin, written from the final
       database by ``flow/scripts/abstract.tcl``. Committed as ``doc/pins_base.txt`` and
       ``doc/pins_revb.txt`` (below)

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

   * - Figure
     - Base (run 133)
     - Revision B (run 144)
   * - Die (LEF ``SIZE``)
     - 1,657.38 x 2,069.92 um (3,430,644 um2)
     - 1,592.06 x 2,069.92 um (3,295,437 um2)
   * - Band given to the east neighbour
     -
     - 65.32 um (142 sites)
   * - Netlist entering placement
     - 37,636 cells, 467,398 um2
     - same netlist
   * - Utilization by the plan's definition
     - 41.97%
     - 47.74%
   * - Standard cells placed (``final.v``), SRAMs
     - 43,755, 8
     - 44,270, 8

The band is 12.08% of the base's free area, the smallest whole number of sites that reaches the
12% that Revision B must yield (141 sites would give 11.99%). Die, band and utilization come from
the LEF abstract and the floorplan report (``reports/floorplan.txt``), and the cell counts from
the netlist reads of the read-back above. Run 144's base floorplan report gives the same die,
band and utilization as run 133's. Tap and fill cells are not counted. Revision B's count includes the 285 buffers that its repair at the global route
inserted.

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
       ``parity``, then its 30 data bits) is followed by its TX group, and each link's 68 pins
       stand at the height of its slot bank, an eighth of the core height each from the north
   * - East
     - ``reg_*``, ``stat_*``, ``tim_*``, 104 pins
     - Within the write channel's opening, so that no pin faces an SRAM edge
   * - South
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``scan_out``, 20 pins
     - In that order from west to east, under the west strip

In Revision B every west and south pin keeps its exact position. The east pins keep their order
and north-south positions and move west with the edge by the band's width. ``make check-floorplan``
checks this on each outline's database. The pin orders of runs 133 and 144 differ in exactly that
way: the same 668 pins in the same order, every west and south pin at the same centre, and every
east pin at the same height, on the same layer and 65.32 um further west (compared by a script run
by hand).

``doc/pins_base.txt`` and ``doc/pins_revb.txt`` are copies of the flow's
``build/OUTLINE/final_pins.txt``, taken from runs 151 and 135. Run 144 wrote Revision B's pin
order line for line as committed. signoff's ``rebuilt`` check compares each copy with the one that
the flow has just written, so a committed copy that no longer matches the layout fails the
sign-off. It passed on Revision B in runs 144 and 152, and on the base in run 151 once its copy
was taken from that run. The tables below give runs 133 and 144, where the base's east pins stand
0.46 um east of the committed copy's.

.. list-table:: West pins of runs 133 and 144, x = 0.40 um, pin centres in um from north to south
   :header-rows: 1
   :widths: 16 42 42

   * - Link
     - RX group, 34 pins
     - TX group, 34 pins
   * - 0
     - 1,981.18 to 1,936.30
     - 1,934.94 to 1,890.06
   * - 1
     - 1,724.14 to 1,679.26
     - 1,677.90 to 1,633.02
   * - 2
     - 1,467.10 to 1,422.22
     - 1,420.86 to 1,375.98
   * - 3
     - 1,208.70 to 1,163.82
     - 1,162.46 to 1,117.58
   * - 4
     - 951.66 to 906.78
     - 905.42 to 860.54
   * - 5
     - 693.94 to 649.06
     - 647.70 to 602.82
   * - 6
     - 437.58 to 392.70
     - 391.34 to 346.46
   * - 7
     - 180.54 to 135.66
     - 134.30 to 89.42

.. list-table:: East and south pins of runs 133 and 144, pin centres in um
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Edge
     - Position
   * - ``reg_clk`` to ``reg_wdata[0]``, 48 pins
     - East, x = 1,656.98 (base), 1,591.66 (Revision B)
     - y from 1,065.90 down to 1,033.94
   * - ``reg_ack`` to ``reg_rdata[0]``, 33 pins
     - East, same x
     - y from 1,033.26 down to 1,011.50
   * - ``stat_locked`` to ``tim_frame[0]``, 23 pins
     - East, same x
     - y from 1,010.82 down to 995.86
   * - ``scan_in[0]`` to ``scan_out[7]``, 20 pins
     - South, y = 0.245
     - x from 15.41 to 50.37 at a 1.84 um pitch, ``clk`` at 35.65

The west pins stand at a 1.36 um pitch within each link, and 165.24 to 167.28 um lie between one
link's last pin and the next link's first. The east pins stand at a 0.68 um pitch, one met3 track,
all within the write channel (973.70 to 1,088.46 um in both outlines).

Clocks
------

``clk`` enters at the south edge under the west strip. Its trunk is a spine of clock buffers up
the west strip: the root at the pin feeds a buffer at mid-height, which feeds one buffer in the
middle of each half, and each channel's branches hang off the buffer of its half, one for the
strip's part of the channel and one for its east part, plain and gated sinks apart. The root also
feeds one buffer for the TX branches of each half, and each link's TX port registers hang on a
branch of their own, because the framers sample TX against the clock at our ``clk`` pin, so that
the block's insertion delay to those registers counts against the TX budget. Every other port is
budgeted against the mean clock arrival at the block's registers, and the parent must clock the
framers' RX launch and the timing and management block accordingly. ``reg_clk`` enters on the
east edge beside the register port and has a small local tree.

.. list-table:: Clock arrival from the pin, finish stage of runs 133 (base) and 144 (Revision B) (``reports/final_clock.txt``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - TX port registers, earliest to latest (ns)
     - 2.186 to 2.441
     - 0.770 to 0.882
     - 1.925 to 2.118
     - 0.691 to 0.762
   * - RX port registers, earliest to latest (ns)
     - 6.087 to 7.516
     - 2.086 to 2.668
     - 6.000 to 6.522
     - 2.073 to 2.284
   * - All ``clk`` registers, mean (ns)
     - 6.357
     - 2.213
     - 6.203
     - 2.179
   * - All ``clk`` registers, latest (ns)
     - 8.004
     - 2.894
     - 7.334
     - 2.638
   * - ``reg_clk`` registers, mean (ns)
     - 1.904
     - 0.714
     - 1.445
     - 0.533

The plan's target for the TX port registers is 2.4 ns at ss. After the tree the base reaches them
at 1.751 to 1.792 ns and Revision B at 1.725 to 1.764 ns (``reports/6_cts_clock.txt``). The root
net, from the buffer at the ``clk`` pin to the spine and the two TX feeds, is routed alone before
the signals and keeps its wires through the route, with 1,794 um of guides in the base and 1,760
um in Revision B (``reports/7_root.txt``). After the route Revision B reaches the TX port
registers at up to 2.118 ns, and the base at up to 2.441 ns, 0.041 ns over the target. The mean
arrival of ``clk`` at ss rose from 4.895 ns after the tree to 6.357 ns after the route in the
base, and from 4.984 ns to 6.203 ns in Revision B, because the tree's wires follow the detours of
the overflowing route. In the base 165 of the 272 RX port registers, the 21 ``tim_*`` registers
and both ``stat_*`` registers are clocked more than 0.5 ns away from that mean at ss (up to 1.159
ns), and in Revision B none is. The Liberty abstracts carry the same tree as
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

.. list-table:: Liberty abstracts of runs 133 (base) and 144 (Revision B) at 24 fF, times from the ``clk`` pin in ns
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Arc
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - ``tx_*`` clock to output
     - 3.166 to 5.617
     - 1.083 to 1.799
     - 3.031 to 3.971
     - 1.040 to 1.310
   * - ``rx_*`` worst setup
     - -3.506
     - -1.347
     - -2.983
     - -1.143
   * - ``rx_*`` worst hold
     - 5.985
     - 2.146
     - 4.931
     - 1.746
   * - ``stat_*`` clock to output
     - 8.280 to 8.849
     - 2.917 to 3.083
     - 7.449 to 8.179
     - 2.604 to 2.814

Each figure is the extreme over the rising and falling arcs of every pin of the group,
interpolated linearly to 24 fF between the two neighbouring points of each table, read from the
``final_*.lib`` files by a script run by hand. The RX hold of up to 6.0 ns at ss in the base is
the other face of the mean-arrival budget. The RX registers see the clock 6.1 to 7.5 ns after our
pin at ss, so the framers must launch RX from a clock that arrives about as late.

At 24 fF and ss, 13 of the base's 272 TX outputs leave after the 3.93 ns, up to 5.617 ns on
``tx_bf[7]``. They are ``tx_bf`` and ``tx_hf`` of links 6 and 7, four data bits of link 0 and
five of link 4. In Revision B 3 do, three data bits of link 7, up to 3.971 ns on
``tx_data[212]``. signoff's timing of the ports finds 46 of the 315 outputs over their budget at
ss in functional mode in the base of run 133, and 32 in Revision B of run 144.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high, then
lowers ``reg_req``, and the block lowers ``reg_ack``. Read data is valid on ``reg_rdata`` while
``reg_ack`` is high and is zero otherwise. A new request may start once ``reg_ack`` is low. Each
access is executed once, and the acknowledge follows within 12 ``reg_clk`` cycles of ``reg_req``
rising for a register of the control block or a mapping entry and within 18 for a link register
(delay, enable, status and counters, which sit beside each SRAM on a register ring), plus up to
67 ``clk`` cycles when a mapping access waits for a bank copy and up to 20 ``clk`` cycles for the
first request after a ``reg_rst_n``. Nothing is acknowledged while the core is in reset or
clearing its buffers. The register map and the cases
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
       TX and ``stat_*`` outputs go low. After the release the block clears its buffers, and it
       takes ``tim_strobe`` from the 515th ``clk`` edge after the first edge with ``rst_n`` high,
       locking at the next strobe. The register port keeps running but acknowledges nothing
       until the core is ready, and executes a request in flight once after that, except an
       acknowledge already crossing at the reset (interface note, section "Resets")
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
20 MHz (50 ns on both clocks), and ``final_shift.sdc`` is its constraint set. Both reset pins must
be held high for the whole shift, since that constraint set holds them at 1 and times no reset
edge in this mode.

.. list-table:: Scan chains of run 144 (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,332 or 1,333 flops each (1,332 on chains 0 and 3), in both outlines
   * - 7
     - ``reg_clk``
     - 85 flops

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
     - Base (run 133)
     - Revision B (run 144)
   * - met5, west and east edges
     - 75 (``VDD``) and 76 (``VSS``) on each edge
     - 75 (``VDD``) and 76 (``VSS``) on each edge
   * - met4, north and south edges
     - 60 (``VDD``) and 61 (``VSS``) on each edge
     - 58 on each edge

``signoff/power_base.toml`` and ``signoff/power_revb.toml`` list every feed point, as copies of
the ``build/OUTLINE/power_sources.toml`` that ``make power-sources`` wrote in runs 151 and 135.
Run 144 wrote the same feed points in Revision B. The block's IR analysis feeds the grid at
exactly these points, with its static drop held to 3% on each rail and 6 mW per SRAM with both ports busy (the SRAM Liberty's
4.45 mW plus 1.6 mW). The drop in the hub's grid adds to the block's, so the chip's budget must
be shared between the two levels.

.. list-table:: Power and static IR drop of runs 133 (base) and 144 (Revision B), estimates (signoff's ``power`` and ``ir`` checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 133)
     - Revision B (run 144)
   * - Total power, bench workload at tt
     - 96.64 mW
     - 98.23 mW
   * - of which the eight SRAMs
     - 48.64 mW
     - 48.63 mW
   * - Worst drop on ``VDD``
     - 0.168% (3.02 mV)
     - 0.125% (2.26 mV)
   * - Worst drop on ``VSS``
     - 0.119% (2.14 mV)
     - 0.249% (4.49 mV)

Every figure in the table is an estimate, because the SRAM's power is its typical figure plus 1.6
mW. The activity comes from a simulation without cell delays, so glitch power is left out. In
Revision B the committed feed points equal those that run 144 wrote, so its ``ir`` check fed the
grid at the points in the table above (266 on ``VDD`` and 268 on ``VSS``) and its ``rebuilt``
check passed. Run 133 ran before the base's feed points were committed, so its ``ir`` check fed
the grid at the points of the earlier outline. The base's drops come from
``signoff run --only lock,rebuilt,ir`` on run 133's build once the copies were committed, which
passed all three checks. The worst drops lie at clock buffers east of the strip, for the base's
``VDD`` in the write channel at (994.5, 1030.9) um, and for the base's ``VSS`` and both rails of
Revision B in the south read channel, at (718.5, 549.4) um in the base and at (690.0, 508.6) um
(``VDD``) and (787.1, 533.1) um (``VSS``) in Revision B.

SRAM model
----------

The SRAM has only a typical Liberty view (1.8 V, 25 C). At ss and ff the block is timed with that
view under a 10% derate on the SRAM's cell delays, and its power is the typical figure plus 1.6 mW
per instance. Every timing figure through an SRAM, in the Liberty abstracts too, is an estimate.

Open items
----------

The block is not signed off. The sign-off verdicts of run 144 are given in the README.
The table below gives the state of the route and the timing that the views carry. Run 144's base
gives the same global route overflow as run 133 and the same detailed router counts up to
iteration 7 (81,335 at iteration 0 and 36,988 at iteration 7).

.. list-table:: Route and timing of runs 133 (base) and 144 (Revision B)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 133)
     - Revision B (run 144)
   * - Global route overflow after the tree (route stage)
     - 20,070 at 64.07% usage
     - 94,362 at 93.50% usage
   * - Detailed router violations at its end iteration
     - 36,000 after iteration 8
     - 300,592 after iteration 1
   * - Antenna violations after the ECO stage
     - 620 nets, 754 pins
     - 785 nets, 971 pins
   * - Setup / hold at ss, functional SDC
     - -14.004 / -1.147 ns
     - -4.212 / -0.512 ns
   * - Setup / hold at tt
     - -1.436 / -0.944 ns
     - +1.578 / -0.503 ns
   * - Setup / hold at ff
     - +2.006 / -0.525 ns
     - +2.459 / -0.318 ns

The overflow comes from the route stage's log, the violations from
``reports/7_route_iterations.txt``, the antenna count from the ECO stage's check, and the timing
from the read-back of the views. The ECO stage carries the routed database on with fill and makes
no repair, because its router pass after a repair routes the touched nets again into a full route
and undid the route stage's work (run 136). Revision B is therefore repaired on the global route,
where the new and resized cells are routed with all the others. There the repair resized 266
cells and inserted 271 buffers for slew and capacitance, then resized 71 and inserted 14 for
setup, which took the worst setup of ss and ff at the global route's estimate from -6.997 to
-1.465 ns. It could not meet every hold check within its margin and left -0.016 ns. The detailed
router then counted 326,398 and 300,592 violations at iterations 0 and 1, against 282,469 and
252,281 without the repair in run 135. The base takes no repair, because in run 143 the same
repair worsened its setup once the new cells were legalized and routed, and its router's first
iteration counted 209,834 violations against 81,335. No repair follows the detailed router in
either outline, and antenna diodes are left out in both.

The shorts, spacing markers and LVS faults that signoff finds come from the unfinished route, and
every timing figure in this note, in the Liberty abstracts too, carries its detours. In both
outlines the worst setup paths run from an egress unit's select registers into its TX parity
register, in the base of run 133 on links 7 and 4 (-14.004 and -13.114 ns at ss) and in Revision B on links
5 and 3 (-4.212 and -2.461 ns). Next in Revision B come the crosspoint's mapping-bank broadcast
registers into the slot registers and slot clock gates of the outputs (-2.248 ns). The project's
own checks of run 144 (scan shift, four-state reset, latency, failing cases and the floorplan
check) were not read for this note. The LEF abstract carries no antenna figures for its pins, so
a parent's antenna check does not see the gates behind them.

IQ crosspoint integration notes
===============================

``iq_crosspoint`` is one flat hard macro for the hub's chip. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` alignment buffers and about 43,000 standard cells, runs on
the 80.64 MHz core clock ``clk`` with a 25 MHz register port on ``reg_clk``, and is delivered in
two outlines from one netlist: the base and Revision B, which gives a band of the east edge to the
timing and management block. Ports and registers are specified in the IQ crosspoint interface
note. This note gives what a parent needs to place, connect, time and power the block.

The block is not signed off. The views and figures below come from runs 35 (base) and 36
(Revision B), one ``make signoff`` from a clean checkout of commit d6d42f1, which is the second
floorplan on the RTL of commit 10629b7. Their route is a trial past the global-route overflow,
stopped after the detailed router's first iteration, and no ECO repair ran on it (see Open
items). The figures serve to set up the parent and will change with the next full run. A figure
that rests on the SRAM's typical-only model is an estimate.

The later sign-off run of commit 1bab667 (runs 83 and 84), with the link counters, the west pins
at the write channels and a core one row taller (2,045.44 um), was not written into this note:
its pin orders are committed in ``doc/`` (below), and the run record "Runs 76 to 91: sign-off of
the link counters, scan chains by zone, and the write channel" gives its figures. Runs 92 and 93,
one ``make signoff`` of commit 701cc74, repeated those layouts with both reset pins held high in
shift, and ``rebuilt`` passed on the committed pin orders. The tables here stay those of runs 35
and 36.

The present flow builds the third floorplan, with the crosspoint as one stack in the west strip
and each link's west pins and port registers at its slot bank, on the RTL frozen at commit
f1ab769 (the IQ crosspoint floorplan note). It has not reached a clean global route in either
outline. Runs 116 (base) and 117 (Revision B), one ``make signoff`` of commit e2a1952, built the
views of both outlines on it, and ``rebuilt`` compared them with ``doc/pins_base.txt``,
``doc/pins_revb.txt`` and the committed feed points (run record "Runs 109 to 117: port-register
fences, Revision B on the stack, sign-off of both outlines"). ``make read-views`` has not run on
those views, and the tables of this note were not redrawn from them.

Hand-off views
--------------

``make views OUTLINE=base`` (or ``revb``) builds the views of one outline from its final database
into ``build/OUTLINE/``, and ``make handoff`` builds both. ``make read-views OUTLINE=...`` reads
every view back as a parent would and fails on a view that a tool cannot read, a pin set that
differs from the pin order, a loaded net without parasitics or an unexpected warning. On the
views of runs 35 and 36 it passed 58 of 58 checks in each outline. None of the views is
committed, except the pin order (below).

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
       database by ``flow/scripts/abstract.tcl``. The copies of runs 35 and 36 are committed as
       ``doc/pins_base.txt`` and ``doc/pins_revb.txt``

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
     - Base (run 35)
     - Revision B (run 36)
   * - Die (LEF ``SIZE``)
     - 1,645.88 x 2,053.60 um
     - 1,583.32 x 2,053.60 um
   * - Band given to the east neighbour
     -
     - 62.56 um (136 sites)
   * - Utilization by the plan's definition
     - 42.00%
     - 47.73%
   * - Standard cells placed (``final.v``), SRAMs
     - 42,964, 8
     - 42,820, 8

The band is 12.02% of the base's free area, the smallest whole number of sites that reaches the
12% that Revision B must yield. Die, band and utilization come from the LEF abstract and the
floorplan report (``reports/floorplan.txt``) of each run. Tap and fill cells are not counted.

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
       ``parity``, then its 30 data bits) is followed by its TX group. In the present floorplan
       each link's 68 pins are centred on the height of its slot bank, an eighth of the core
       height each from the north; in runs 35 to 93 they stood at the height of the channel
       that the link's SRAM writes from
   * - East
     - ``reg_*``, ``stat_*``, ``tim_*``, 104 pins
     - Within the channel openings, so that no pin faces an SRAM edge. In the present floorplan
       every east pin stands in the write channel's opening, one met3 track apart; before run 104
       the register port's clock, reset, request, address and write data stood in the north read
       channel, its acknowledge and read data in the write channel, status and timing in the south
       read channel
   * - South
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``scan_out``, 20 pins
     - In that order from west to east, under the west strip

In Revision B every west and south pin keeps its exact position. The east pins keep their order
and north-south positions and move west with the edge by the band's width. ``make check-floorplan``
checks this on each outline's database, and it passed on the final database of run 36. The pin
orders of runs 35 and 36 differ in exactly that way: the same 668 pins in the same order, every
west and south pin at the same centre, and every east pin at the same height and 62.56 um further
west.

``doc/pins_base.txt`` is the pin order of run 108, and ``doc/pins_revb.txt`` that of the present
Revision B die, committed with commit 21f84ee; both were written by the flow into
``build/OUTLINE/final_pins.txt`` and copied unchanged. signoff's ``rebuilt`` check compares each with the
one that the flow has just written, so a committed copy that no longer matches the layout fails
the sign-off. The tables below summarize the pin orders of runs 35 and 36, before each link's west
pins moved to the height of its write channel; they were not redrawn from the files.

.. list-table:: West pins of runs 35 and 36, x = 0.40 um, pin centres in um from north to south
   :header-rows: 1
   :widths: 16 42 42

   * - Link
     - RX group, 34 pins
     - TX group, 34 pins
   * - 0
     - 2,028.10 to 1,907.74
     - 1,904.34 to 1,783.98
   * - 1
     - 1,780.58 to 1,660.22
     - 1,656.82 to 1,536.46
   * - 2
     - 1,533.06 to 1,412.70
     - 1,408.62 to 1,288.94
   * - 3
     - 1,284.86 to 1,165.18
     - 1,161.10 to 1,041.42
   * - 4
     - 1,021.02 to 899.98
     - 895.90 to 774.86
   * - 5
     - 771.46 to 649.74
     - 646.34 to 525.30
   * - 6
     - 521.22 to 400.18
     - 396.78 to 275.06
   * - 7
     - 271.66 to 150.62
     - 146.54 to 25.50

.. list-table:: East and south pins of runs 35 and 36, pin centres in um
   :header-rows: 1
   :widths: 30 30 40

   * - Group
     - Edge
     - Position
   * - ``reg_clk`` to ``reg_wdata[0]``, 48 pins
     - East, x = 1,645.48 (base), 1,582.92 (Revision B)
     - y from 1,573.86 down to 1,509.94, north read channel
   * - ``reg_ack`` to ``reg_rdata[0]``, 33 pins
     - East, same x
     - y from 1,052.98 down to 1,009.46, write channel
   * - ``stat_locked`` to ``tim_frame[0]``, 23 pins
     - East, same x
     - y from 532.10 down to 502.18, south read channel
   * - ``scan_in[0]`` to ``scan_out[7]``, 20 pins
     - South, y = 0.245
     - x from 15.41 to 50.37 at a 1.84 um pitch, ``clk`` at 35.65

The west pins snap to the met3 tracks, so their pitch within a link is 3.40 or 4.08 um. A gap of
20.40 um between links 3 and 4 separates the north cluster's pins from the south cluster's. The
east pins stand at a 1.36 um pitch.

Clocks
------

``clk`` enters at the south edge under the west strip. Its tree is a trunk up the west strip with a
branch along each read channel. The TX port registers hang on an early branch, because the framers
sample TX against the clock at our ``clk`` pin, so that the block's insertion delay to those
registers counts against the TX budget. Every other port is budgeted against the mean clock
arrival at the block's registers, and the parent must clock the framers' RX launch and the timing
and management block accordingly. ``reg_clk`` enters on the east edge beside the register port and
has a small local tree.

.. list-table:: Clock arrival from the pin, finish stage of runs 35 and 36 (``reports/final_clock.txt``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Sinks
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - TX port registers, earliest to latest (ns)
     - 1.937 to 2.117
     - 0.704 to 0.779
     - 1.911 to 1.947
     - 0.699 to 0.721
   * - RX port registers, earliest to latest (ns)
     - 5.968 to 6.593
     - 2.074 to 2.339
     - 5.913 to 6.605
     - 2.073 to 2.361
   * - All ``clk`` registers, mean (ns)
     - 6.351
     - 2.229
     - 6.382
     - 2.251
   * - All ``clk`` registers, latest (ns)
     - 7.646
     - 2.712
     - 7.718
     - 2.715
   * - ``reg_clk`` registers, mean (ns)
     - 2.087
     - 0.726
     - 1.776
     - 0.654

The plan's target for the TX port registers is 2.4 ns at ss, which both outlines meet. The mean
arrival of ``clk`` at ss rose from 5.178 ns after the tree to 6.351 ns after the route in the base,
and from 5.259 ns to 6.382 ns in Revision B (``reports/6_cts_clock.txt``), because the tree's wires
follow the detours of the unfinished route. The Liberty abstracts carry the same tree as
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

.. list-table:: Liberty abstracts of runs 35 and 36 at 24 fF, times from the ``clk`` pin in ns
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Arc
     - Base ss
     - Base ff
     - Rev. B ss
     - Rev. B ff
   * - ``tx_*`` clock to output
     - 2.943 to 4.049
     - 1.025 to 1.352
     - 2.895 to 3.801
     - 1.009 to 1.280
   * - ``rx_*`` worst setup
     - -3.641
     - -1.355
     - -3.655
     - -1.368
   * - ``rx_*`` worst hold
     - 4.991
     - 1.757
     - 5.259
     - 1.905
   * - ``stat_*`` clock to output
     - 7.502 to 7.640
     - 2.643 to 2.682
     - 7.628 to 7.771
     - 2.681 to 2.721

Each figure is the extreme over the rising and falling arcs of every pin of the group,
interpolated linearly to 24 fF between the tables' points (6.68 and 24.42 fF at ss, 19.26 and
65.03 fF at ff). The RX hold of about 5 ns at ss is the other face of the mean-arrival budget:
the RX registers see the clock 5.9 to 6.6 ns after our pin at ss, so the framers must launch RX
from a clock that arrives about as late.

At 24 fF the slowest TX output leaves 3.801 ns after the clock edge in Revision B. In the base
three outputs of link 3 take longer than the 3.93 ns (``tx_data[92]`` 4.049 ns, ``tx_bf[3]``
4.024 ns and ``tx_data[95]`` 3.966 ns). signoff's timing of the ports finds TX outputs over the
budget in both outlines (see Open items).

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
20 MHz (50 ns on both clocks), and ``final_shift.sdc`` is its constraint set. Both reset pins must
be held high for the whole shift, since that constraint set holds them at 1 and times no reset
edge in this mode.

.. list-table:: Scan chains of runs 35 and 36 (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,294 flops each, 1,295 on chains 3 and 6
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
     - Base (run 35)
     - Revision B (run 36)
   * - met5, west and east edges
     - 75 on each edge
     - 75 on each edge
   * - met4, north and south edges
     - 60 on each edge
     - 57 (``VDD``) and 58 (``VSS``) on each edge

``signoff/power_base.toml`` and ``signoff/power_revb.toml`` list every feed point. The block's IR
analysis feeds the grid at exactly these points, with its static drop held to 3% on each rail
and 6 mW per SRAM with both ports busy (the SRAM Liberty's 4.45 mW plus 1.6 mW). The drop in the
hub's grid adds to the block's, so the chip's budget must be shared between the two levels.

.. list-table:: Power and static IR drop, estimates (signoff's ``power`` and ``ir`` checks)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (run 35)
     - Revision B (run 36)
   * - Total power, bench workload at tt
     - 96.56 mW
     - 96.58 mW
   * - of which the eight SRAMs
     - 48.67 mW
     - 48.66 mW
   * - Worst drop on ``VDD``
     - 0.140% (2.52 mV)
     - 0.449% (8.07 mV)
   * - Worst drop on ``VSS``
     - 0.185% (3.32 mV)
     - 0.195% (3.50 mV)

Every figure in the table is an estimate, because the SRAM's power is its typical figure plus
1.6 mW. The activity comes from a simulation without cell delays, so glitch power is left out.
The worst drop of each rail lies at a clock buffer in the middle write channel, about halfway
between the west and east feed points. The drop on ``VDD`` in Revision B is three times the
base's because more power sits there. We summed the cell powers that signoff's IR check was given
within 120 um of the worst ``VDD`` node: 2.60 mW in Revision B against 1.27 mW in the base, of which
the broadcast registers of both clusters, which the placer put in the write channel between the
two read channels, draw 0.54 and 0.24 mW. Placement since runs 50 and 51 differs, and no IR run
has been made on it.

SRAM model
----------

The SRAM has only a typical Liberty view (1.8 V, 25 C). At ss and ff the block is timed with that
view under a 10% derate on the SRAM's cell delays, and its power is the typical figure plus 1.6 mW
per instance. Every timing figure through an SRAM, in the Liberty abstracts too, is an estimate.

Open items
----------

The block is not signed off. signoff gives runs 35 and 36 the verdict OPEN, with 22 checks passed
in each and these seven open.

.. list-table:: Open checks of runs 35 and 36
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - Base (run 35)
     - Revision B (run 36)
   * - ``routing``
     - 56,341 shorts, 30,900 violations of the router's rules
     - 55,633 shorts, 30,820 violations
   * - ``antenna``
     - 900 nets over the ratio
     - 817 nets
   * - ``drc``
     - 169,510 markers of the kit's KLayout deck in 25 rules
     - 165,563 markers in 26 rules
   * - ``lvs``
     - 1,040 shorts, 379,940 wires touching the SRAMs' inner met1
     - 992 shorts, 391,510 wires
   * - ``slack``
     - Setup -3.638 ns at ss on 339 endpoints, ``tx_*`` outputs -0.390 ns at ss on 19 ports (17
       of them in link 3), hold -0.960 ns at ss, removal in shift -1.175 ns from ``rst_n``
     - Setup -4.764 ns on 259 endpoints, ``tx_*`` outputs -0.129 ns on 6 ports (links 0, 2 and
       3), hold -0.452 ns, removal in shift -1.332 ns from ``reg_rst_n``, output hold on
       ``scan_out[2]`` -0.074 ns at tt
   * - ``clocks``
     - Port skew 0.967 ns on 2 of 304 port registers at ss (limit 0.5 ns), clock slew 579 ps at
       tt (limit 150 ps)
     - Clock slew 844 ps at tt
   * - ``electrical``
     - 10,779 slew and 995 capacitance misses at ss
     - 10,260 and 936

The global route overflows in both outlines, the detailed route stops after its first iteration,
and antenna and ECO repair are left out of a route past overflow. The shorts, spacing markers
(mostly met1 and met2 spacing and holes) and LVS faults come from that unfinished route, and every
timing figure above, in the Liberty abstracts too, carries its detours.

Of the project's own checks in the same ``make signoff``, the scan shift through all eight chains
of each outline, the four-state reset check, the latency check and the failing cases passed. The
floorplan check's ``bank_placement`` item stayed open in both outlines (163 and 210 slot-bank cells
outside their regions). The regions were removed after global placement, because this OpenROAD's
detailed placer crashes on their boundary cells once cell padding is set. Since runs 50 and 51
the banks are placed freely, and that item is gone from the check. The LEF abstract carries
no antenna figures for its pins, so a parent's antenna check does not see the gates behind them.

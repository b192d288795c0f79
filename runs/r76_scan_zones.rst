Runs 76 to 91: sign-off of the link counters, scan chains by zone, and the write channel
=========================================================================================

Runs 76 (base) and 77 (Revision B) are one ``make signoff`` from a fresh clone of commit 2ca4164,
the RTL with the event counters in the links and the west pins by the write channels. Runs 78 and
79 take the global route of runs 72 and 73 again with the scan chains stitched by zone
(commit 5bcaace). Run 80 lets the detailed router run past run 78's overflow for more than one
iteration. Runs 81 and 82 held the write side's units to bands. Runs 83 (base) and 84 (Revision
B) are one ``make signoff`` from a fresh clone of commit 1bab667, which adds the scan chains by
zone and a bound on the core reset's path into the register port in shift. Run 85 places and
routes the base with a core sized for 32% in place of 42%, to measure how much free area the
wiring needs; run 86 holds the control block in the west strip, and runs 87 to 89 give the write
channel more height. Run 90 takes run 87 through the detailed router, and run 91 is run 87's
outline with Revision B's band.

The machine that ran runs 76 to 82 was replaced while run 77's sign-off was still running, and
its build folders were lost with it. What stands below for those runs was read from their reports
before then; run 77 has no sign-off figures, and runs 76 and 80 have only those listed.

Run 76: sign-off of commit 2ca4164, base
----------------------------------------

``make signoff SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0 NUM_THREADS=4
SIGNOFF_JOBS=4``. signoff gave the base SIGNOFF FAIL with 21 checks passed. ``rebuilt`` failed
because the committed power feed points and pin list were those of an older grid and pin
placement (the run writes new ones, which are committed with run 83's). Open: routing, antenna,
drc, lvs, slack, clocks, electrical. The project's checks passed: equivalence 6 of 6, crossings 8
of 8, gate-level simulation 24 of 24, bench 16 of 16, mutants, coverage and IR drop.

=======================================  ===========================================================
Figure                                   Run 76, base
=======================================  ===========================================================
Setup at ss, func                        -7.690 ns (router's and signoff's), TNS -36.34 ns on 20
                                         endpoints: broadcast group register to a slot bank's
                                         clock gate enable
Output setup at ss                       -0.352 ns
Removal at ss, func                      -1.296 ns, the reset copy of link 4's reader
Hold, func                               ss -2.083 ns (202 endpoints), tt -1.302 ns, ff -0.753 ns,
                                         on scan hops from egress ``tx_data`` registers into the
                                         ingress port registers' SCD pins
Setup at ss, shift                       -23.844 ns, ``rst_n`` to ``u_port/reg_rdata[16]`` (34
                                         endpoints)
Recovery at ss, shift                    -21.02 ns, ``rst_n`` to ``u_port/u_core_running``
Removal at ss, shift                     -0.444 ns, ``rst_n`` to the core reset synchronizer
Port register skew                       ss 1.3995 ns (131 of 306), tt 0.871 ns, ff 0.537 ns
Clock pin slew at tt                     177.4 ps on 246 pins
Slew and capacitance misses at ss        2,330 and 404
Routing (signoff)                        16,388 shorts (met1 3,309, met2 2,247, met3 1,530,
                                         met4 1,915), met1 spacing 3,720 and more
Antenna                                  648 nets
DRC, largest rules                       m2.2 9,191, m1.2 8,686, m2.7 4,316, m3.6 2,913, m1.7
                                         2,620, m3.2 2,108
LVS                                      1,329 shorts; 79,205 wires touching the SRAMs' inner met1
Power                                    95.2 mW
=======================================  ===========================================================

The shift-mode setup and recovery misses are new. Commit 2ca4164's register port holds its
acknowledge during a core reset through ``u_core_running``, whose reset is the register port's
copy of the core reset; in shift, ``scan_mode`` bypasses the synchronizers, so ``rst_n`` reaches
reg_clk flops directly, and shift.sdc bounded every clk to reg_clk path by 12.4 ns while
``rst_n`` arrives 20 ns after the clk edge. Commit 1bab667 bounds that one path by a shift period
(50 ns) with its reason; run 83 is its check.

Where the overflow lies
-----------------------

The route stages now write ``reports/5_grt_overflow_split.txt`` and
``reports/7_grt_overflow_split.txt`` (commit adca01a). The SRAMs obstruct met1 to met4 whole, so a
GCell inside one has no capacity, and a global route through it is one that the detailed router
cannot follow. The report adds up the overflow of the congestion report's GCells inside an SRAM
apart from the rest. Read from the congestion reports of runs 72 and 73 and of runs 78 and 79
with the same script:

=======================================  ============  ============  ============  ============
Figure                                   Run 72        Run 78        Run 73        Run 79
=======================================  ============  ============  ============  ============
Outline                                  base          base          Rev. B        Rev. B
Before the tree: overflow (router)       18,688        17,998        33,214        31,984
Before the tree: inside SRAMs, nets      15,385, 305   15,469, 303   21,785, 523   21,535, 484
Before the tree: free area               2,227         1,923         3,367         3,214
After the tree: overflow (router)        26,541        25,662        49,541        49,277
After the tree: inside SRAMs, nets       18,212, 389   17,711, 374   22,160, 671   21,668, 667
After the tree: free area                4,082         3,994         5,177         5,652
=======================================  ============  ============  ============  ============

The router's own total counts each layer; the split adds up the GCells that its congestion report
lists, and that report stops at 20,000 GCells, which the Revision B reports before and after the
tree reach (runs 73 and 79 before the tree list 20,000 and 19,989). Their split is a lower bound.

Four fifths of the listed overflow is inside the SRAMs, on 300 to 670 nets. Outside the SRAMs the
global route overflows by 1,900 to 5,700. A net whose channel is full runs through the macro beside
it, so the overflow inside the SRAMs also measures what the channels cannot take.

Runs 83 and 84: sign-off of commit 1bab667
------------------------------------------

``make signoff SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0 NUM_THREADS=6
SIGNOFF_JOBS=4`` in a fresh clone, from 12:41 to 14:46 (2 h 5 min; both final databases
were written by 14:00). The flow's global routes, timing and overflow reports are identical
to those of runs 78 and 79. signoff gave both
outlines SIGNOFF FAIL with 20 checks passed: ``rebuilt`` failed on the committed pin orders and
feed points (those of this run are committed with commit 41c541e), and ``sdc`` failed on the
shift bound of 50 ns that commit 1bab667 had added, because the specification limits every
``set_max_delay`` to 12.4 ns. Open: routing, antenna, drc, lvs, slack, clocks, electrical. The
project's checks passed: the floorplan check and scan shift on both final databases, the reset
and latency simulations and the spoiled cases. equivalence, crossings, gate-level simulation
(24 of 24), bench (16 of 16), mutants, coverage, power and IR drop passed in signoff.

Commit 0f6456f takes the bound back. ``signoff run --only sdc,constrained,exceptions,slack`` on
the same layouts with that shift.sdc (``--out build/signoff/revert-OUTLINE``) passed sdc,
constrained and exceptions in both outlines, and the shift misses that the bound had hidden came
back, as in run 76.

=======================================  ==============================  ==============================
Figure                                   Run 83, base                    Run 84, Revision B
=======================================  ==============================  ==============================
Overflow after the tree (router)         25,662                          49,277
Router violations after iteration 0      80,742                          135,081
Setup at ss, func                        -9.289 ns, 86 endpoints, TNS    -3.638 ns, 25 endpoints, TNS
                                         -109.5 ns                       -19.6 ns
Setup at tt and ff, func                 +1.720 ns, +2.533 ns            +1.615 ns, +2.468 ns
Hold, func, ss / tt / ff                 -2.153 / -1.388 / -0.785 ns     -0.372 / -0.443 / -0.259 ns
Output setup at ss, func                 -0.254 ns                       -0.440 ns
Removal at ss, func                      -1.706 ns (link 4's reader      passes
                                         reset copy)
Setup at ss, shift (0f6456f)             -23.824 ns, 34 endpoints        -24.870 ns, 34 endpoints
Recovery at ss, shift (0f6456f)          -21.014 ns                      -19.708 ns
Removal at ss, shift                     -0.378 ns (``reg_rst_n``)       -1.372 ns (``rst_n``)
Port register skew, ss / tt / ff         1.462 / 0.903 / 0.550 ns        0.621 ns at ss, passes at tt
                                                                         and ff
Clock pin slew at tt                     204 ps, 212 pins                611 ps, 381 pins
Slew and capacitance misses at ss        2,218 and 400                   2,878 and 434
Routing (signoff)                        37,780 markers, 9,249 of them   46,796, 9,456 shorts
                                         shorts
Antenna                                  665 nets                        641 nets
DRC (the kit's KLayout deck)             29,371 markers                  57,847 markers
LVS                                      1,369 shorts; 75,230 wires      1,235 shorts; 143,936
                                         touching the SRAMs' inner met1
Static IR drop                           0.23%                           0.33%
Power, bench workload                    95.0 mW                         94.9 mW
=======================================  ==============================  ==============================

The worst setup path in both outlines is a cluster's ``broadcast_group`` register into a slot
bank's clock gate enable. The shift setup and recovery misses run from ``rst_n``, which shift.sdc
times from the clk edge at 40% of the 50 ns period, through the scan bypass of ``u_core_running``
in the register port into reg_clk flops, a crossing that the specification bounds by 12.4 ns. No
constraint can meet that: the path needs an RTL change, such as resetting ``u_core_running``
from ``reg_rst_n`` in scan mode, which was not made. The routed pictures are
``images/r83_base_routed.png`` and ``images/r84_revb_routed.png``.

Scan chains by zone (runs 78 and 79)
------------------------------------

The scan stitcher measured each hop as a straight line, so the nearest flop was often across an
SRAM row. Commit 5bcaace cuts the core into bands at the middle of each SRAM row, as the clock
tree's branches are, and splits each band at the west SRAM column into its strip part and its
channel part. One path runs through all clk flops from the south, zone by zone, the strip part of
each band before its channel, and is cut into chains 0 to 6 of equal length. Each scan-enable
buffer drives up to 16 sinks of one zone. The chains' wire by the stitcher's measure is 131.4 mm
in the base against 131.9 mm before.

Runs 78 and 79 ran in copies of the build folders of runs 72 and 73 with that script, 3 threads
each, from placement to the route stage's overflow check:

=================================  ============  ============  ============  ============
Figure                             Run 72        Run 78        Run 73        Run 79
=================================  ============  ============  ============  ============
Overflow before the tree           18,688        17,998        33,214        31,984
Usage before the tree              58.8%         58.4%         72.0%         71.6%
Wire before the tree               3.69 m        3.67 m        3.92 m        3.90 m
Overflow after the tree            26,541        25,662        49,541        49,277
Usage after the tree               65.3%         64.7%         81.1%         81.3%
Wire after the tree                4.14 m        4.11 m        4.46 m        4.47 m
Setup WNS with global routes       -5.313 ns     -6.444 ns     -2.707 ns     -2.103 ns
Hold WNS with global routes        -2.085 ns     -1.810 ns     -0.530 ns     -0.333 ns
=================================  ============  ============  ============  ============

The gain is 3 to 4% before the tree and less after it. Reading the nets that the congestion
report lists inside the SRAMs in run 79, those with a scan input among their sinks are still
there: they are functional nets (a register's output to its own logic and to the next flop's
scan input), and the chain's own hops no longer cross a row. The worst setup path in both
outlines is the recovery check from an egress reset copy of link 0 in the base (-6.444 ns, run
72's was the same copy at -5.313 ns) and from the crosspoint's reset copy into a slot bank's
mapping entry in Revision B (-2.103 ns).

Which nets cross the SRAM rows
------------------------------

We read the placed databases of runs 78 and 79 for nets with pins in two bands east of the west
SRAM column, whose shortest way round the row in between (through the strip, the column gap or
the east margin) is at least 50 um longer than the straight line (the script was not committed).
There are 162 in the base and 243 in Revision B, with 49 mm and 66 mm of extra wire between them.
The largest groups, in Revision B:

- the counters' read-back words to the control block (``counter_read_back``, 32 nets, and 16
  inside the read-back units);
- the read-back of the mapping tables (``read_back_entry``, 14), and table indices and data;
- nets inside single ingress units (16) and readers (14): the placer splits some units across a
  row. In run 79 the ingress of link 3 has 287 cells in the north read channel and 308 in the
  write channel, the ingress of link 6 has 281 in the south margin and 291 in the south read
  channel, and the readers of links 2 and 4 have about 140 cells each in the write channel
  besides the 254 in their read channel. The counters of links 0, 1, 3, 6 and 7 sit in the read
  channels, away from their ingress units, and the timer in the east part of the south read
  channel.

Global placement minimizes wire length as if the SRAMs could be crossed, so it puts the two ends
of such a net on either side of a row at the same x.

Bands for the write side (runs 81 and 82)
-----------------------------------------

Runs 81 (base) and 82 (Revision B) held the units of the write channel and the margins to their
band during global placement: the ingress units, link counters and read-back words of links 0
and 1 to the north margin, of links 6 and 7 to the south margin, and of links 2 to 5 with the
control block to the write channel. Each band was one exclusive region across the core's full
width between the SRAM rows' keep-outs (48.6 to 58.7% of its area in netlist cells), removed
after global placement as the bank regions are. Copies of the placement script and a region
script were used and are not committed; commit adca01a otherwise, 3 threads each.

=================================  ============  ============  ============  ============
Figure                             Run 78        Run 81        Run 79        Run 82
=================================  ============  ============  ============  ============
Outline                            base          base          Rev. B        Rev. B
Overflow before the tree           17,998        30,158        31,984        42,476
Inside SRAMs, nets                 15,469, 303   21,958, 501   21,535, 484   22,003, 614
Free area                          1,923         3,179         3,214         3,814
Usage                              58.4%         62.0%         71.6%         76.1%
Wire                               3.67 m        3.88 m        3.90 m        4.15 m
Nets round a row, 50 um or more    162           not read      243           248
=================================  ============  ============  ============  ============

The overflow rose by two thirds in the base and by a third in Revision B. The units held to the
bands were no longer split, but the control block, now held to the write channel, crossed the
rows to the read channels with 64 nets, and the read-back words of links 0, 1, 6 and 7 crossed
from the margins with 33, so the long nets round a row did not fall. Like the ingress bands of
runs 57, 58, 62 and 63, the bands are not kept.

Run 80: the detailed router past run 78's overflow
--------------------------------------------------

Run 80 ran the route stage on run 78's database in a copy of its folder, 6 threads, with the
router's last iteration set to 12. Its violation counts were 80,742 after iteration 0, 53,382
after iteration 1 and 50,745 after iteration 2 (run 68 had 150,783 after iteration 0). The run
was lost with the machine during iteration 3. The count falls more slowly with each iteration,
and at 50,000 after three iterations the detailed route is far from clean.

Where the overflow inside the SRAMs comes from (runs 83, 85 and 86)
-------------------------------------------------------------------

Run 85 builds the base from commit 1bab667 with a copy of the floorplan script whose core is
sized for 32% in place of 42% (free area 1,409,885 um2 in place of 1,074,246; core 1,717.64 x
2,146.08 um; west strip 307.28 um; read channels 170 um, the write channel 73.36 um as before),
3 threads, to the route stage's overflow check. Run 86 builds the base of commit 1bab667 with the
control block (1,126 cells before repair, 11,544 um2) held during global placement to a fence of
195.7 x 116 um in the west strip at the write channel's height, removed after global placement;
copies of the placement script, 3 threads.

Setup figures are the route stage's functional view (``scan_en`` held low) at ss with
global-route parasitics. The congestion reports were split by the SRAM whose box holds each GCell and by band (a script
that was run by hand and not committed). Rows are counted from the south: rows 1 and 2 are the
SRAMs on either side of the write channel.

=================================  ============  ============  ============
Figure, after the tree             Run 83        Run 85        Run 86
=================================  ============  ============  ============
Change                             none          core at 32%   control fenced
Usage                              64.7%         47.7%         77.0%
Wire                               4.11 m        3.89 m        4.81 m
Overflow (router)                  25,662        18,620        61,344
Inside SRAMs, nets                 17,711, 374   15,017, 277   26,474, 818
Of it in rows 1 and 2              15,094        15,016        16,928
Free area                          3,994         2,058         6,890
Setup WNS with global routes       -6.444 ns     -3.149 ns     -1.860 ns
=================================  ============  ============  ============

With a third more free area the usage fell from 64.7% to 47.7%, and the overflow inside the
SRAMs stayed where it was, all of it in rows 1 and 2, more than twice as much of it vertical as
horizontal. Its share falls with the distance from the write channel (in run 83, 2,732 in the
first 50 um of rows 1 and 2 from the channel, 1,076 at 350 to 400 um). The nets that carry most
of it in run 85 are the control block's (``counter_address``, ``map_data``, ``copy_wait`` and
repair buffers on them), ingress words of links 3 and 5, ``link_enable`` and the crosspoint's
repair wires. The pins of the eight of them that were read all lie in the write channel, spread
over its length (the control
block's from x = 347 to 1,455 um), so they run along the channel and the router, with the
channel's horizontal tracks full, takes them through the SRAM beside it. The overflow inside the
SRAMs is the write channel's overflow, and the free area's size does not reach it.

Fencing the control block in the west strip (run 86) made its nets to the links cross the whole
channel: the wire grew by 0.70 m and the overflow more than doubled. The control block's wiring
to the links, not its own, loads the channel. Neither change is kept.

The write channel (runs 87 to 89)
---------------------------------

Run 87 is run 85 with the write channel set to 160 um in place of the 77 um that its RX buses
need at 60% of its tracks; the read channels keep 128.6 um each (copies of the floorplan script,
3 threads). Runs 88 (base) and 89 (Revision B) keep the locked outlines of commit 1bab667 and set
the write channel to 120 um (114.8 um after the rows snap to the SRAM grid), so that the read
channels fall from 114.8 and 121.7 um to 94.1 and 101.0 um.

=================================  ============  ============  ============  ============
Figure, after the tree             Run 85        Run 87        Run 88        Run 89
=================================  ============  ============  ============  ============
Outline                            base, 32%     base, 32%     base          Rev. B
Write channel                      73.4 um       156.2 um      114.8 um      114.8 um
Usage                              47.7%         46.1%         65.3%         79.8%
Wire                               3.89 m        3.73 m        4.13 m        4.38 m
Overflow (router)                  18,620        6,505         20,742        45,046
Inside SRAMs, nets                 15,017, 277   5,494, 119    14,842, 329   20,652, 597
Free area                          2,058         884           4,181         5,155
Setup WNS with global routes       -3.149 ns     +0.067 ns     -1.748 ns     -2.519 ns
=================================  ============  ============  ============  ============

In run 87 what is left inside the SRAMs is still in rows 1 and 2, nine tenths of it vertical:
nets of link 0's counters, the crosspoint and the readers of links 0 and 1 between the north read
channel and the write channel. Its functional setup with global routes was +0.067 ns.

At the locked outlines the write channel's 41 um came from the read channels. In the base (run
88) the overflow fell by a fifth, from 25,662 to 20,742: inside rows 1 and 2 from 15,094 to
11,261, while inside rows 0 and 3, beside the narrower read channels and the margins, it rose from
2,617 to 3,581. In Revision B (run 89) it fell by a tenth, from 49,277 to 45,046 (its report
reaches the router's limit of 20,000 GCells, so the split is a lower bound). Setup with global
routes improved from -6.444 to -1.748 ns in the base and fell from -2.103 to -2.519 ns in
Revision B. The free height of the locked outlines is too small for both kinds of channel:
height given to the write channel moves part of the overflow into the read channels, and
neither outline comes near a clean global route. The change is not kept; the floorplan
document's budget section gives the heights that the plan's buses need.

Runs 90 and 91: the taller write channel further on
---------------------------------------------------

Run 90 runs the route stage of run 87 again in its folder with ``ROUTE_PAST_OVERFLOW=1
ROUTE_END_ITERATION=10`` and 8 threads, so that the detailed router goes on past the global
route's overflow of 6,505. The global route repeated run 87's figures. The detailed router's violation
counts after iterations 0 to 8 were 42,514, 24,766, 24,773, 13,819, 9,784, 8,091, 7,191, 6,474
and 6,011 (run 80, on the base at 42% with the 73 um write channel, had 80,742, 53,382 and 50,745
after its first three). After iteration 8, 4,959 of the 6,011 were shorts (met1 1,590, met2
1,537, met3 1,445, met4 387), and the count fell by 7 to 10% an iteration over the last three. The run was
stopped during iteration 9 so that this record could land; it did not reach antenna repair,
extraction or sign-off.

Run 91 builds Revision B from run 87's floorplan script (the base core at 32%, the write channel
at 160 um), 3 threads, to the route stage's overflow check. Its core is 1,638.52 x 2,146.08 um,
36.38% by the plan's definition, with a west strip of 228.16 um, as wide as the base's at 42%.
After the tree the global route overflows by 14,966 at 56.7% usage (4.10 m of wire), 11,317 of it
inside the SRAMs on 215 nets, 8,694 of that in rows 1 and 2, and 3,431 in the free area, most of
it in the strip beside rows 1 and 2 and in the write channel. Functional setup with global routes
is -2.141 ns. Revision B's narrower strip keeps more than twice the base's overflow even with the
taller write channel.

Global router trials on run 85's database
-----------------------------------------

Two global routes of run 85's tree database were run by a script outside the flow (not
committed), with the flow's layers and adjustments, 3 threads:

- ``global_route -use_cugr`` (CUGR in place of FastRoute) finished in 18 s and reported a total
  wire overflow of 55,886 in its own measure, with 28,076 nets over capacity after its maze stage;
  its worst GCell was in the write channel beside the column gap. It writes no congestion
  report, so the overflow split cannot read it. Not kept.
- FastRoute with 100 congestion iterations in place of 30 was stopped at its sixth extra
  iteration to free the cores for run 86, so whether more iterations reduce the overflow inside
  the SRAMs was not measured.

Not run
-------

- Runs 78 and 79 did not go past the route stage's overflow check.
- Run 77 (Revision B of commit 2ca4164) has no sign-off figures, and run 80 ended in the
  router's fourth iteration; both were lost with the machine.
- Runs 81 and 82 stopped at global route before the tree, and the base's long nets round a row
  were not counted for run 81.
- Runs 85 to 89 and 91 stopped at the route stage's overflow check. None of their changes was taken
  through sign-off, and no trial changed the outline's aspect ratio or the SRAM arrangement.

.. image:: images/r79_revb_congestion.png
   :width: 45%

Runs 35 and 36: the second floorplan through sign-off
=====================================================

Runs 35 (base) and 36 (Revision B) are one ``make signoff`` in a fresh clone of commit d6d42f1
with an empty HOME, on the RTL of commit 10629b7 and the second floorplan. Synthesis and scan ran
once, and the two outlines then ran side by side with 7 threads each. The route is a trial past
overflow (``ROUTE_PAST_OVERFLOW=1``) stopped after the detailed router's iteration 0
(``ROUTE_END_ITERATION=0``), as in runs 22 and 23, so the ECO stage makes no repair and only
carries the database on. ``SIGNOFF_RECORD=1`` wrote the figures to ``runs/signoff.csv``. The flow
took 1 h 56 min to the views of both outlines, and the two sign-off runs 1 h 13 min side by side
(65 min of it the DRC deck).

The driver stopped twice before the flow was through, and each time it was fixed and started
again in the same clone. Stages are redone only when their inputs change, so the flow stages of
both outlines were built once:

- Commit 29ee497 handed each outline's own arguments to ``signoff run``, which refused them.
  Commit 773e5e3 fixed this, and also made the floorplan check read ``final.odb``.
- The committed IR feed points were those of the first floorplan, so ``rebuilt`` failed. Commit
  d6d42f1 commits the regenerated ones.

Flow figures
------------

=================================  ================  ================
Figure                             Base (run 35)     Rev. B (run 36)
=================================  ================  ================
Setup WNS after placement          +0.542 ns         +0.918 ns
Setup WNS after the tree           +0.326 ns         +0.201 ns
Hold WNS after the tree            -0.117 ns         -0.058 ns
Overflow after the tree            120,207           127,606
Usage of met1 to met4              95.1%             102.8%
Wire length after the tree         5.73 m            5.49 m
Setup WNS with global routes       -1.995 ns         -3.310 ns
Detailed route, iteration 0        399,032           399,628
Setup WNS after detailed route     -3.638 ns         -4.764 ns
Hold WNS after detailed route      -0.960 ns         -0.452 ns
Antenna nets (router's check)      900               818
=================================  ================  ================

For comparison, the first floorplan (runs 22 and 23) had 102,486 and 143,070 of overflow after
the tree, 373,987 and 499,529 router violations, and setup of -7.153 and -8.620 ns after the
route. The second floorplan gains in Revision B and in timing, and loses in the base's overflow.

The base's router table after the tree::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            147666        162354          109.95%             9 /  2 / 45388
    met2            170629        190011          111.36%             3 /  9 / 41474
    met3            187286        150647           80.44%            10 /  2 / 18473
    met4            116142         88078           75.84%             4 /  6 / 14872
    Total           621723        591090           95.07%            26 / 19 / 120207

The tree adds 0.38 m of wire to the base (5.35 m in run 32). Of the overflow that the base's
congestion report lists, 84% lies in GCells with no capacity, which are those over the SRAMs.

Sign-off
--------

Both verdicts are SIGNOFF OPEN, with 22 checks passed in each. The open checks are the same in
both outlines: routing, antenna, drc, lvs, slack, clocks and electrical. The lock is not compared,
because a fresh clone has no lock folder beside it.

================================  ==========================  ==========================
Figure                            Base (run 35)               Rev. B (run 36)
================================  ==========================  ==========================
Setup at ss                       -3.638 ns, 339 endpoints    -4.764 ns, 259 endpoints
Setup at tt, ff                   +1.643, +2.488 ns           +1.779, +2.564 ns
Hold at ss, tt, ff (func)         -0.960, -0.689, -0.448 ns   -0.452, -0.405, -0.282 ns
Removal in shift at ss            -1.175 ns                   -1.332 ns
TX output setup at ss             -0.390 ns                   -0.129 ns
Clock insertion at ss (mean)      6.351 ns                    6.382 ns
Port skew at ss                   0.967 ns (limit 0.5)        passes
Clock slew at tt                  579 ps (limit 150)          844 ps
Slew and capacitance misses, ss   10,779 and 995              10,260 and 936
Router violations (signoff)       56,341 shorts, 30,900       55,633 shorts, 30,820
LVS                               1,040 shorts                992 shorts
Wires on the SRAMs' inner met1    379,940                     391,510
DRC markers (KLayout deck)        169,510 in 25 rules         165,563 in 26 rules
Static IR drop, VDD and VSS       0.140% and 0.185%           0.449% and 0.195%
Power (bench workload, estimate)  96.6 mW                     96.6 mW
================================  ==========================  ==========================

The worst setup paths start at ``core_ready`` (base) and at the register port's
``command_address`` (Revision B) and end in the control block's event counters and read-back, 12
to 14 levels deep. They met after the tree and fail on the detours of the congested route. The
worst hold paths run from a slot bank's frame control into its own registers (base) and from the
readers' stream registers into the transport registers (Revision B). None of these was repaired,
because the ECO stage makes no repair on a trial past overflow.

The project's own checks passed: the four-state reset check, the latency check, the failing cases
and the scan shift of both outlines on their final databases. The floorplan check on the final
databases passed every item except ``bank_placement``, which is open under its ``tool:`` row
(163 bank cells outside their regions in the base, 210 in Revision B). The views of both outlines
were read back by ``scripts/read_views.sh``, 58 items passed and none failed in each.

Where the wire goes after the tree
----------------------------------

``scripts/wire_by_source.tcl`` sums the global-route guides of the base after the tree
(``7_grt.odb`` of run 35, read in a copy) by the first cell ahead of each net that is not a buffer, so that repair buffers count with
the cell whose net they carry. Guides count whole GCells, so their total (8.68 m) is longer than
the router's 5.73 m, and only the shares are meant.

=================================================  ==========  ======
Source of the net                                  Guides      Share
=================================================  ==========  ======
Slot banks, with their gated clocks                2,118 mm    24%
Broadcast registers                                1,872 mm    22%
Control block (event counters and read-back)       1,153 mm    13%
Link ingress units                                 998 mm      12%
Link readers                                       486 mm      6%
Scan enable                                        414 mm      5%
Crosspoint, other                                  303 mm      3%
Clock tree above the gates                         286 mm      3%
All others                                         1,046 mm    12%
=================================================  ==========  ======

Each of the 248 broadcast bits reaches 32 select inputs in four slot banks that lie up to
1,100 um apart, and takes about 7.5 mm of guides. The reads already take 16 of the 21 core
cycles of a BF, so the broadcast cannot narrow without a change to the read scheme. The control
block's share comes mostly from its 32 event counters (four per link, 512 count bits) and the
logic that reads them back. The placer strings the counters along the write channel from
x = 480 um to the east edge, and the block's other logic lies anywhere from x = 252 um and
y = 478 um to the north-east corner. A plan that takes a third of the wire out would have to
shorten the broadcast's reach inside and between the banks and keep the counters beside one
short read-back bus. No run has tried either.

Cause and what follows
----------------------

The second floorplan routes no better than the first. Demand stands at 95% and 103% of the
derated capacity of met1 to met4 in the free area after the tree, and the detailed router cannot
finish such a route. Detailed routing converges only once usage lies well under the 60% budget
of the plan, so the wire would have to fall by about a third. Runs 8 to 19 and 24 to 34 tried
the placement, the layer adjustments, the regions, the broadcast copies, the channel heights and
both floorplans, and none came near that. The routing target is therefore missed, and with it
the antenna, slack, clocks, electrical, LVS and DRC targets, which follow from the unfinished
route. Closing them needs a change to the plan that takes about a third of the wire out, for
example fewer bits crossing the channels in each cycle, or more free area than the outline
rule gives.

Not run or not kept
-------------------

- No ECO repair ran in the runs. The stage repairs only a route that has finished. Afterwards
  the ECO stage ran with ``ECO_TRIAL_REPAIR=1`` on copies of both routed databases, in a clone of
  its own with 4 threads an outline. It repairs and legalizes without rerouting, so the nets keep
  their old wires and the figures are estimates:

  ==========================  ==================  ==================
  ECO trial, setup WNS at ss  Base                Rev. B
  ==========================  ==================  ==================
  Before                      -3.638 ns           -4.764 ns
  After sizing                -0.158 ns (70)      -0.001 ns (65)
  After repair                -0.127 ns           -0.001 ns
  Hold, worst corner, after   +0.020 ns           +0.020 ns
  Cells resized, added        1,064, 360          946, 329
  ==========================  ==================  ==================

  The numbers in brackets are the cells that the ranking sized. Each trial took 12 to 14 minutes.
- After the sign-off, a ``make final-images`` without ``ROUTE_PAST_OVERFLOW=1`` changed the route
  stage's key. The base's route stage was run again, and it stopped at the overflow check as it
  must. Revision B's was stopped by hand within four minutes. The rerun overwrote the route logs
  of both outlines and Revision B's ``7_grt_congestion.rpt``. The figures above were read from
  those files before that. The base's rerun gave the same global route (120,207 of overflow,
  5,729,235 um). Both route keys were set back to the run's content, checked against the hash
  that the ECO key records, and the routed databases were not touched. The pictures were then made
  by running ``final_images.tcl`` on its own.
- The runs were not compared with the locked limits by ``signoff run``. The fresh clone has no
  lock folder beside it. The limits files in ``signoff/`` are the locked ones.

.. image:: images/r35_base_routed.png
   :width: 45%

.. image:: images/r36_revb_routed.png
   :width: 45%

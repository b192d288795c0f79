Runs 92 to 96: the reset pins in shift, a taller outline, repair at global route
=================================================================================

Runs 92 (base) and 93 (Revision B) are one ``make signoff`` from a fresh clone of commit 701cc74.
That commit changes only shift.sdc and the documents against commit 1bab667 of runs 83 and 84,
so the flow repeated those runs' layouts exactly. Runs 94 and 95 try a taller outline of the same
area, with the write channel raised to 120 um, and run 96 repairs the design with global-route
parasitics.

The reset pins in shift (runs 92 and 93)
----------------------------------------

In runs 83 and 84 shift mode missed setup by -23.824 ns (base) and -24.870 ns (Revision B), and
recovery by -21.014 and -19.708 ns, all from ``rst_n``. With ``scan_mode`` high every reset
synchronizer hands its input straight through, so ``rst_n`` reaches the register port's reg_clk
flops through ``u_core_running``. shift.sdc timed ``rst_n`` as a clk input 20 ns after the edge
and bounded every clk to reg_clk path by 12.4 ns, which no layout can meet.

The tester holds both reset pins high for the whole shift, as ``make scan-shift`` does, so
commit 701cc74 sets ``rst_n`` and ``reg_rst_n`` to 1 in shift.sdc with that reason beside it.
The interface, plan and integration notes now state the rule. We first ran ``signoff run
--only sdc,constrained,exceptions,slack`` with that shift.sdc on the layouts of runs 83 and 84.
It passed sdc, constrained and exceptions, and the shift setup passed at every corner. The
reset pins' recovery and removal items in shift were gone, because no reset edge is timed there.

``make signoff SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0 NUM_THREADS=7
SIGNOFF_JOBS=4`` then took both outlines through sign-off. The flow reached the final databases
of both outlines in 1 h 22 min, and the whole run took 2 h 19 min. signoff gave both
outlines SIGNOFF OPEN with 22 checks passed: every check that failed is listed in
``signoff/pending``. ``rebuilt`` passed on the pin orders and feed points of runs 83 and 84,
and ``sdc`` passed. Open: routing, antenna, drc, lvs, slack,
clocks, electrical. The project's checks passed.

=======================================  ==============================  ==============================
Figure                                   Run 92, base                    Run 93, Revision B
=======================================  ==============================  ==============================
Overflow after the tree (router)         25,662                          49,277
Setup at ss, func                        -9.289 ns, 86 endpoints         -3.638 ns, 25 endpoints
Setup at ss, shift                       +9.978 ns                       +9.245 ns
Hold, ss / tt / ff, func and shift       -2.153 / -1.388 / -0.785 ns     -0.372 / -0.443 / -0.259 ns
Output setup at ss, func                 -0.254 ns                       -0.440 ns
Removal at ss, func                      -1.706 ns                       passes
Verdict                                  SIGNOFF OPEN, 22 passed         SIGNOFF OPEN, 22 passed
=======================================  ==============================  ==============================

Every other figure repeated those of runs 83 and 84 (record "Runs 76 to 91"), and
``runs/signoff.csv`` holds this run's. The hold misses in shift are those of func, on the same
scan-chain hops into SCD pins.

A taller outline (runs 94 and 95)
---------------------------------

The requirement asks for a height of about 1.25 times the width. Runs 94 and 95 set the aspect to
1.30 at the same core area, which adds 42 um of free height between the SRAM rows and takes 29 um
from the west strip, and also set the write channel to 120 um as in runs 88 and 89 (copies of the
floorplan script, 3 threads, in copies of run 92's synthesis and scan folders).

Run 94 (base, core 1,605.86 x 2,086.24 um, west strip 195.50 um, write channel 114.76 um after the
SRAM grid) reached the route stage's overflow check:

=================================  ============  ============  ============
Figure, after the tree             Run 83        Run 88        Run 94
=================================  ============  ============  ============
Aspect, write channel              1.25, 73 um   1.25, 115 um  1.30, 115 um
Usage                              64.7%         65.3%         65.0%
Overflow (router)                  25,662        20,742        26,956
Inside SRAMs                       17,711        14,842        19,561
Free area                          3,994         4,181         3,664
Wire                               4.11 m        4.13 m        4.06 m
Setup WNS with global routes       -6.444 ns     -1.748 ns     -1.169 ns
=================================  ============  ============  ============

The extra height did not reach the overflow: met2 carries most of it (13,937 of 26,956), and the
narrower strip pushes more vertical wire into the SRAM rows beside it.

Run 95 (Revision B) stopped in the floorplan stage: in a west strip of 133.6 um the outer slot
bank regions of outputs 0 and 3 grow taller and reach into the channel mouth, so the cluster
arrangement does not fit Revision B at that aspect. A taller outline therefore helps neither
outline, and neither change is kept.

Repair with global-route parasitics (run 96)
--------------------------------------------

The route stage repairs nothing after its global route, so every slew, capacitance and hold
miss that the detours add reaches sign-off. Run 96 runs the route stage on run 92's tree
database (copies of its folders, a copy of the route script, 6 threads) with the tree stage's
repair steps after the global route: ``repair_design``, an incremental global route around a
``detailed_placement``, then ``repair_timing`` for setup and hold and a second incremental route.
``repair_design`` found 325 slew and 63 capacitance violations and fixed them with 265 resized
cells and 256 buffers (0.2% of the area). ``detailed_placement`` then moved one cell by 214.9 um
(0.3 um on average). The incremental global route that followed ran for an hour on one thread
without a line of output, and the run was stopped there, so its effect on timing and overflow was
not measured.

Not run
-------

- Runs 94 and 95 stopped at the route stage's overflow check and in the floorplan stage, and run
  96 in its first incremental global route.
- No ECO repair ran in runs 92 and 93, because the route did not finish.
- Runs 92 and 93 were not compared with the locked limits by ``signoff run`` (``lock`` is N/A
  in a fresh clone); the limits files in ``signoff/`` are the locked ones.

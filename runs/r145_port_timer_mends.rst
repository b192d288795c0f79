Runs 145 to 150: the register port and timer mends, laid out again
===================================================================

Commit bd02b7a changes the RTL of release 1.1 in two places. The register port takes the core
reset into ``reg_clk`` through a two-flop synchronizer instead of using a reset synchronizer's
asynchronously cleared output as data, and the hyperframe timer takes the hub's frame number at
an on-time strobe. Both outlines were laid out again from that RTL and signed off. The runs
were made on a new machine, in a fresh clone beside the specification's folder, with its build
folder under ``/var/cache``. On this machine synthesis, placement and the tree took 6 minutes
for both outlines, and one iteration of the base's detailed router about 8 to 10 minutes on 7
threads beside Revision B.

Run 145: the first make of the mended RTL
-----------------------------------------

Run 145 was ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4`` of commit bd02b7a. The
netlist entering placement has 37,648 cells (signoff's ``size`` counts 37,640 and passed against
the new limit of 37,000), and both outlines kept release 1.1's die. The global routes came out
as follows.

.. list-table:: Global route after the tree, run 145 (setup at ss with ``scan_en`` low)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Revision B
   * - Overflow
     - 18,061 (9,252 inside the SRAMs on 197 nets)
     - 98,346
   * - Setup WNS / TNS (ns)
     - -12.967 / -216.0
     - -11.670 / -112.1
   * - Hold WNS (ns)
     - -0.339
     - -0.292
   * - Worst path
     - link 7's select into its TX parity register
     - a channel 0 broadcast map register into slot bank 1's slot word

Revision B's repair at the global route took setup at ss to -0.258 ns in ``repair_timing``
(269 cells resized and 262 buffers in ``repair_design``, 165 resized and 57 buffers in the setup
repair), and then to -23.104 ns (TNS -436.7 ns) once the repair's cells were legalized and the
incremental global route had routed them. Its detailed router counted 426,846 violations after
iteration 0, against 326,398 in run 144. The base's router counted 77,509, 55,969 and 49,349
after iterations 0 to 2. The run was stopped during the base's iteration 3.

Where the repair went wrong (runs 146 and 147)
----------------------------------------------

Run 146 read Revision B's ``7_grt_repair.odb`` (after the legalizer and the incremental route)
and timed it twice. With placement parasitics the worst path of the route stage, the broadcast
map register into slot bank 1, has +1.852 ns: its repeaters stand where the repair put them, at
most 220 um from where it inserted them. Routed again from scratch in the same session (30
congestion iterations, 2 threads), the same database gave setup at ss -1.90 ns (TNS -54.9 ns,
link 5's select into TX parity) and hold -0.32 ns, at 106,720 overflow. So the incremental route
gave the repaired nets the detours, not the legalizer. Run 140's trial, which had kept the base
path at -0.884 ns with an incremental route, remains unexplained.

Run 147 tried the same on the base: its run-145 global route, the route stage's repair, the
legalizer and a whole global route again (3 threads). Setup at ss went from -12.97 ns to -4.35 ns
in the repair and to -5.87 ns after the new route, but TNS went from -866 to -1,653 ns and the TX
outputs reached -5.86 ns (``tx_data[127]``). The base therefore keeps the repair off.

Commit bca6091 routes the whole design again after the repair, in place of the incremental route.

Run 148: one make of both outlines, and the race on the SRAM LEF copy
---------------------------------------------------------------------

Run 148 was the same make of commit 67b6938 in the same build folder. Synthesis, placement and
the tree were taken from run 145 unchanged, and both route stages started at the same second,
since the new repair script changed both route keys. Both wrote the SRAM LEF copy's temporary
file at once, Revision B's ``sram_lef.sh`` found "0 gate areas for 59 inputs", and its make
stopped. The base went on. Commit fd64728 makes the two route stages take turns at that file
(``flock``); the recipe is in no stage key, so nothing was redone.

The base's route repeated run 145's to the figure (18,061 overflow, -12.967 ns, and 77,509,
55,969 and 49,349 violations after the router's first three iterations) and went on to 41,351,
37,753, 36,162, 34,847, 34,098 and 33,377 after iterations 3 to 8. Its late iterations took
about 20 minutes each, most of it in the last tenth on one thread. The route stage's log of
this run was overwritten afterwards by a ``make final-images`` of ours, which found the route key
changed by commit 661dd28 and began to build the route again before it was stopped; its
reports (iterations, timing, worst paths) were kept. The same stray make stopped the scan shift
simulation inside the make, and ``scripts/scan_shift.sh`` run by hand on the final database
passed (8 chains, 1,589 shift cycles). Sign-off gave ``SIGNOFF OPEN iq_crosspoint-base``, 24
passed, with routing, antenna, drc, lvs, slack, clocks and electrical open; the floorplan check
passed, and the project's checks (reset unknowns, latency, reset domains, cases) passed.

Run 149: Revision B's flow
--------------------------

Run 149 is ``make views power-sources OUTLINE=revb NUM_THREADS=7`` of commit fd64728 in the same
folder, beside run 148's base, followed by the steps that ``scripts/run_signoff.sh`` takes for
one outline, by hand: ``signoff run`` with ``-D outline=revb --record``, the floorplan check and
the scan shift simulation on the final database. The repair at the global route took setup at
ss from -11.670 ns to -1.253 ns (TNS -5.05 ns) on the new whole-design route, at 106,948
overflow, and the router counted 363,686 and 332,032 violations after iterations 0 and 1.

Sign-off gave ``SIGNOFF FAIL iq_crosspoint-revb``, 23 passed. ``parasitics`` failed at every
corner on one net::

    fail ss_100C_1v60 1 of 44425 loaded nets have no or partial parasitics (unrouted or open?): clk_root_output
    fail opens 1 of 44737 signal nets open: clk_root_output (clk_tx_south/A on li1 at 24.163 521.195 um does not reach clk_spine/A)

The root net keeps the wires that it was routed with alone, and the legalizer after the repair
moved ``clk_spine`` one site (92.46 to 92.00 um). The incremental route of runs 143 to 145 gave
such a net new guides; the whole-design route does not route a net with wires again. Commit
661dd28 locks the root net's driver and loads around the legalizer. The floorplan check was
open on ``floorplan.revb.bank_density`` alone and the scan shift simulation passed.

Run 150: Revision B with the root net kept in place
---------------------------------------------------

Run 150 is ``make views power-sources OUTLINE=revb NUM_THREADS=7`` of commit 661dd28 in the same
folder. Its repair at the global route gave -1.172 ns (TNS -5.99 ns, hold -0.316 ns), the
root net's buffers stayed where the tree stage put them (``clk_spine`` at 92.46 um in
``7_root.odb``, ``7_grt_repair.odb`` and ``7_route.odb``), and the router counted 366,226 and
336,518 violations after iterations 0 and 1. The GDS step then stopped::

    ERROR: RuntimeError: Duplicate MACRO name: iq_crosspoint (inside MACRO) (line=8, cell=, file=final_abstract.lef) in Layout.read

The KLayout technology file is generated for the outline's folder, and there the streamer also
read run 149's LEF abstract, which a first build of the folder does not yet hold. With that
file moved aside, ``make views`` streamed the GDS and wrote the views again. This is a fault of
a rebuild in a used folder, and the flow is not changed for it here.

Sign-off of run 150 then gave ``SIGNOFF FAIL iq_crosspoint-revb``, 23 passed, where the only
failure is the pending row that listed run 149's open root net: "nothing fails under the pending
row iq_crosspoint:parasitics: remove the row". Every corner has full parasitics, and routing and
LVS report no open. The row is removed; the run was not repeated with it removed. Its other
figures: setup at ss -2.609 ns on 272 endpoints (TNS -141 ns), output setup -0.568 ns on 28,
+1.559 ns at tt and +2.456 ns at ff; hold -0.618, -0.580 and -0.365 ns; removal -0.003 ns;
port skew 1.510 ns at ss; clock slew 260 ps; 1,498 slew and 319 capacitance misses at ss;
router violations 29,499, shorts 65,352; DRC 99,985; LVS 954 shorts; antenna 842 nets; IR drop
0.249%; 98.9 mW. The floorplan check was open on bank density alone and the scan shift passed.
``runs/signoff.csv`` holds run 148's base and run 150's Revision B.

Results
-------

.. list-table:: Sign-off of release 1.1 (run 144) and of the mended RTL (runs 148 and 149)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, run 144
     - Base, run 148
     - Revision B, run 144
     - Revision B, run 149
   * - Verdict
     - OPEN, 23 passed
     - OPEN, 24 passed
     - OPEN, 23 passed
     - FAIL, 23 passed (parasitics)
   * - Setup at ss, inside (ns)
     - -14.065
     - -17.659
     - -4.226
     - -3.087
   * - Output setup at ss (ns)
     - -2.080
     - -4.257
     - -0.532
     - -0.390
   * - Setup at tt / ff (ns)
     - -1.580 / +2.001
     - -2.330 / +1.188
     - +1.564 / +2.449
     - +1.666 / +2.524
   * - Hold at ss / tt / ff (ns)
     - -1.307 / -1.081 / -0.679
     - -0.537 / -0.474 / -0.335
     - -0.558 / -0.540 / -0.345
     - -0.517 / -0.511 / -0.322
   * - Port skew at ss (ns), clock slew at tt (ps)
     - 1.320, 566
     - 1.001, 206
     - 0.534, 338
     - 1.470, 251
   * - Router violations, shorts
     - 14,663, 7,824
     - 14,760, 7,192
     - 13,711, 78,746
     - 30,991, 65,163
   * - DRC markers, LVS shorts, antenna nets
     - 12,343, 190, 620
     - 11,742, 206, 582
     - 83,832, 721, 785
     - 100,835, 886, 836
   * - Slew / capacitance misses at ss
     - 4,364 / 523
     - 3,936 / 489
     - 1,506 / 309
     - 1,539 / 316
   * - Static IR drop, power at tt
     - 0.168%, 96.6 mW
     - 0.168%, 96.6 mW
     - 0.249%, 98.2 mW
     - 0.250%, 98.9 mW

The base keeps release 1.1's flow, and its route is as unfinished as before: the worst path
is again an egress unit's select into its TX parity register, now link 7's at -17.659 ns. In
Revision B the whole-design route after the repair took setup at ss from -4.226 to -3.087 ns,
but the router left more violations, and the open root net put the spine's branch without
parasitics, which is where the port skew rose.

Not done here: a sign-off run of Revision B with the parasitics row removed, a repair of either routed
database, antenna repair, the views read back for the integration note, and a ``make
signoff`` of one commit giving both outlines. Why the base's route gives the worse figures of
this RTL was not looked into beyond its worst paths.

Pictures: ``runs/images/r148_base_routed.png`` and ``runs/images/r149_revb_routed.png``
(``flow/scripts/final_images.tcl`` on each final database, scaled by ImageMagick).

Runs 137 to 144: repair at global route, release 1.1 from one make
===================================================================

Release 1.1's two outlines came from two ``make signoff`` runs of one commit (runs 133 and 135),
and the ECO stage's repair of the routed database was left out, because its router pass made the
route worse. Runs 137 to 144 look for the cause of that, try the repair at the global route
instead, and build both outlines again in one ``make signoff``. Runs 138 to 141 are trials by
hand on copies of run 133's and run 135's databases, each in a scratch folder under
``/var/cache`` with a scratch copy of ``flow/scripts/eco.tcl`` whose changes are named below.

Run 137: one make of the release commit
---------------------------------------

Run 137 is ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=6 SIGNOFF_JOBS=4`` of commit aa7fda5 in a
fresh clone beside the specification's folder, both outlines side by side. Its Revision B
repeated run 135 to the figure (global route 94,362 overflow and -6.997 ns, detailed router
282,469 and 252,281, setup at ss -8.1808 ns, hold -0.75831 ns, DRC 91,652) and its sign-off gave
``SIGNOFF OPEN iq_crosspoint-revb``, 23 passed, with routing, antenna, drc, lvs, slack, clocks and
electrical open and ``rebuilt`` passing on the committed feed points and pin orders. Its base
repeated run 132, not run 133: 19,850 overflow and -12.487 ns at the global route, and 79,385,
57,691, 53,310, 44,886, 41,060 and 39,469 violations after the detailed router's iterations 0 to
5. The run was stopped there, in favour of run 142, so it gave no base sign-off. Runs 133, 142,
143 and 144 share the other global route of the base (20,070 overflow, -10.853 ns); we have not
found what picks one or the other.

Why the ECO stage's router pass undid the route (runs 138 and 139)
------------------------------------------------------------------

Run 138 ran the detailed router for one iteration on a copy of run 133's routed database with
nothing changed (3 threads). All 43,504 signal nets kept their wires and guides, the router took
them as routed (as the router's source reads, its first three iterations route only nets
without wires when the database holds routed nets), and it ended at 36,024
violations against 36,000, in 1 min 22 s. So the router keeps a routed database; what undid the
route in run 136 is the nets that the ECO stage handed back to it.

Run 139 ran the ECO stage on another copy of run 133's route with sizing by the ranking only: no
buffering, no hold repair, no clearing of wires with extensions, and the router pass to iteration
0. The four sizing rounds took the failing setup endpoints at ss from 140 to 40, as in run 136,
and touched 121 cells and 280 nets. The router then reached 20% of its first iteration with no
violation counted and stood there for 45 minutes, and the run was stopped. Those 280 nets are
routed among fixed wires in a route that overflows, and the router found no room for them.
Run 136's repair handed back 2,681 nets and cleared 1,311 more, which gave 665,803 violations.

Repair at the global route (runs 140 and 141)
---------------------------------------------

The same repairs, made before the detailed router, route the new and resized cells with the rest.
Runs 140 and 141 took the ECO stage's script onto the global-route databases of runs 133 and 135
(``7_grt.odb``): the script ran the global route again with the route stage's layers and
settings, took parasitics from it instead of extraction, repaired without the ranking's sizing
(whose cell swaps stop the parasitics estimate with EST-0104 on a global route), legalized
inside an incremental global route and reported. Three corners were loaded (ss, tt, ff).

.. list-table:: Repair at the global route, trials on copies (ns, setup and hold as WNS / TNS)
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Figure
     - Run 140 (base) before
     - Run 140 after
     - Run 141 (Revision B) before
     - Run 141 after
   * - Setup at ss
     - -11.583 / -60.8
     - -1.059 / -2.75
     - -6.997 / -334.6
     - -0.061 / -0.06
   * - Setup at tt
     - -1.184 / -1.99
     - +1.796
     - -0.831 / -0.83
     - +2.042
   * - Hold at ss
     - -0.730 / -9.96
     - -0.191 / -0.24
     - +0.004
     - +0.141
   * - Hold at tt
     - -0.826 / -51.4
     - -0.484 / -1.42
     - -0.239 / -0.68
     - +0.040
   * - Hold at ff
     - -0.651 / -77.7
     - -0.529 / -2.62
     - -0.151 / -0.76
     - -0.022 / -0.02
   * - Cells added, nets routed again
     -
     - 930, 2,622
     -
     - 304, 1,338
   * - Time
     -
     - 16 min (3 threads)
     -
     - 13 min

Setup there is scan_en held low and hold with it free, as the repairs see them. Run 140's global
route came out at 20,055 overflow against run 133's 20,070. The worst path left in run 140 is a
table read-back index into a slot bank's read entry (-1.059 ns) and then link 7's select into TX
parity (-0.884 ns); in run 141 a broadcast map register into a slot word (-0.061 ns).

Commit 9d47e1d made the route stage repair after its global route in both outlines
(``flow/scripts/grt_repair.tcl``), with the tree stage's two corners (ss and ff) and the ECO
stage's margins.

Run 142: the first make with the repair
---------------------------------------

Run 142 was ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4`` of commit 9d47e1d. Its
Revision B stopped in its first second: both outlines' makes checked the shared synthesis key at
once through one ``.new`` file, Revision B's make found a half-written key, synthesized again
beside the base's make and lost the SRAM view's temporary file. The key is now written to a file
named by the shell's process number (commit 5655611; two makes of the key at once leave it
unchanged, and a changed RTL file still gives "inputs changed"). The base went on to its
detailed route and was stopped; its global route and repair gave the same figures as run 143's.

Run 143: the repair in the route stage, both outlines
-----------------------------------------------------

Run 143 was the same make of commit 5655611, with both outlines running. It was stopped in the
detailed router, after iteration 0 in the base and during iteration 1 in Revision B, because
the repair made the base's route worse and did not mend its setup.

.. list-table:: Route stage with the repair at the global route (run 143) and without (runs 133 and 135)
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Base, run 133
     - Base, run 143
     - Revision B, run 135
     - Revision B, run 143
   * - Overflow of the global route
     - 20,070
     - 20,070
     - 94,362
     - 94,362
   * - Setup at ss, global route (ns)
     - -10.853
     - -11.238 after the repair
     - -6.997
     - -1.465 after the repair
   * - Hold (ss and ff), global route (ns)
     - -0.879
     - -0.534 after the repair
     - -0.151
     - -0.016 after the repair
   * - Detailed router, iteration 0
     - 81,335
     - 209,834 (15 min 21 s on 7 threads)
     - 282,469
     - 326,398

In the base ``repair_timing`` itself took the worst setup from -5.722 ns (after ``repair_design``)
to -0.300 ns at ``tx_hf[7]``, and the two egress units' select into TX parity came back to
-11.238 and -10.653 ns once the legalizer (cells moved up to 213.6 um) and the incremental global
route had placed and routed the repair's cells: the parity tree's 1x cells again drive nets of
0.10 to 0.17 pF with slews of 1.5 to 2.7 ns. In run 140 the same steps kept the path at -0.884
ns; the trial loaded the tt corner as well and ran its own global route, and we have not found
which difference matters. The route stage's incremental global route wrote no congestion
report, so the overflow after the repair was not measured. The repair is therefore kept in
Revision B, where it mends setup for 16% more violations at the router's first iteration, and
left out of the base (``ROUTE_GRT_REPAIR_base = 0``, commit 3fd0596).

Run 144: release 1.1 from one make
----------------------------------

Run 144 is ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4`` of commit 3fd0596 in a
fresh clone beside the specification's folder, so ``signoff run`` compared the lock. Both
outlines ran side by side in that one make, Revision B with the repair at the global route and
the base without. Its figures are those of release 1.1.

The base ran the flow of run 133 and repeated it to the figure: global route 20,070 overflow and
-10.853 ns, the detailed router's 81,335 to 36,000 violations over iterations 0 to 8, and the
sign-off figures of run 133 (setup at ss -14.065 ns, hold -1.307 ns, router violations 14,663,
DRC 12,343, LVS 190 shorts, antenna 620 nets). Only the static IR drop differs (0.168% against 0.165%). Its verdict was ``SIGNOFF OPEN
iq_crosspoint-base``, 23 passed, with ``rebuilt`` passing on the feed points and pin orders
committed after run 133. The floorplan check, the scan shift simulation and the project's own
checks (reset unknowns, latency, cases) passed. The figures of both outlines
stand in ``runs/signoff.csv``.

Revision B's repair at the global route took setup at ss from -6.997 to -1.465 ns, and the
detailed router counted 326,398 and 300,592 violations after iterations 0 and 1, against 282,469
and 252,281 in run 135. Signed off, setup, hold and the electrical checks improved, the route
stayed as unfinished as before, and the shorts that the router left rose.

.. list-table:: Revision B, sign-off of runs 135 (no repair) and 144 (repair at the global route)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 135
     - Run 144
   * - Verdict
     - FAIL, 22 passed (``rebuilt`` failed on the old feed points)
     - OPEN, 23 passed
   * - Setup at ss, inside (WNS / TNS)
     - -8.181 ns on 340 / -482.8 ns
     - -4.226 ns on 200 / -123 ns
   * - Worst path at ss
     - a broadcast map register into a slot gate
     - link 5's select into TX parity
   * - Output setup at ss
     - -5.146 ns on 25 of 315
     - -0.532 ns on 32 of 315
   * - Setup at tt and ff
     - -0.196 ns (one output), +2.167 ns
     - +1.564 ns, +2.449 ns
   * - Hold at ss, tt, ff (func and shift)
     - -0.758, -0.640, -0.404 ns
     - -0.558, -0.540, -0.345 ns
   * - Removal at ss
     - -0.264 ns
     - -0.317 ns
   * - Port skew at ss, clock slew at tt
     - 0.522 ns on 2, 332 ps on 467 pins
     - 0.534 ns on 4, 338 ps on 276 pins
   * - Slew and capacitance misses at ss
     - 4,253 and 550
     - 1,506 and 309
   * - Router violations (signoff's count), shorts
     - 16,702, 46,262
     - 13,711, 78,746
   * - DRC markers
     - 91,652 in 21 rules
     - 83,832 in 22 rules
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 1,044, 216,005
     - 721, 176,461
   * - Antenna
     - 777 nets
     - 785 nets
   * - Cell area, wire
     - 569,537 um2, 3.707 m
     - 577,621 um2, 3.773 m
   * - Power, static IR drop
     - 97.7 mW, 0.245%
     - 98.2 mW, 0.249%

The floorplan check is open on ``bank_density`` alone, as in run 135, and the scan shift
simulation passed. ``scan_out[5]`` still meets logic without a port buffer. The worst slews at
ss (up to 5.994 ns) are now on the trunk repeaters of channel 1's broadcast data, and the worst
capacitance on a channel 0 broadcast register (922 fF).

Not run
-------

- The ECO stage's repair of a routed database, antenna repair and ``signoff run --release``.
- The router's pass in the ECO stage after a repair small enough to route (run 139 stopped).
- Why the base's repair at the global route holds its gain in run 140 and loses it in run 143.
- Why the base's global route comes out at 19,850 in runs 132 and 137 and at 20,070 in runs 133,
  142, 143 and 144.

Runs 153 and 154: antenna repair on the global route, and the kit's deck inside the SRAMs
=========================================================================================

The GDS of commit b3e14f6 was found to break the kit's rules in ways that sign-off did not
report: ``via.1a`` and ``via3.1`` (a via or via3 cut that is not a rectangle) and ``via3.2``
(via3 spacing), read by the kit's ``sky130A_mr.drc`` on areas cut out of the GDS with pin and
fill shapes counted as metal, and antenna ratios above the technology LEF's limit on at least
nine nets, measured on the GDS with the metal and gates inside the SRAMs, where a driver or
diode counts only from the metal that joins it.

Where the faults lie
--------------------

Every place given for the via faults lies inside an SRAM footprint. In the base, the via3
spacing markers at x = 255.235 and 255.350 um lie 6.4 um inside the west edge of the SRAMs of
links 2 and 6 (placed at x = 248.86 um), beside the met4 ring of their ``vccd1`` pin
(x = 4.76 to 6.50 um in the macro), and the via markers at (606.945, 690.017) and (1083.110,
1310.805) lie deep inside the SRAMs of links 4 and 3, where the SRAM's LEF obstructs met1 and
met2 over the whole macro. In Revision B, (324.250, 1355.795) lies inside link 2's SRAM and
(186.265, 1998.875) in the north-west corner of link 0's, on its ``vssd1`` ring. These are the
router's vias on top of the SRAM's own vias. The global route overflows inside the SRAMs (9,382
in the base on 201 nets, run 151), the detailed router follows those guides, and its shapes
there count as shorts and router violations. signoff's ``drc`` takes the kit's SRAM as a black
box and checks spacing and shorts to its metal, not its cuts, so a cut of the router that
lands on a cut of the SRAM is not judged.

The antenna repair was left out of every route that overflowed, which is every route of both
outlines, so 597 and 809 nets stayed over the ratio in runs 151 and 152. The SRAM inputs
already carried a gate area of 0.06 um2 in the run-time copy of the SRAM LEF, which the flow
and signoff's ``[[macro]]`` entry read, and every input pin of the sky130hd cells that the flow
reads has a gate area in the platform's LEF (only the two diode cells and ``decap_12``'s well
pins have none), so no LEF needed another copy.

Fix
---

- The route stage repairs antennas on the global route in both outlines, overflow or not, with
  ``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``, which inserts jumpers
  and then diodes. Three faults of the first trials are worked round in
  ``flow/scripts/detail_route.tcl``:

  - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net`` on a broadcast trunk net.
    The trunk nets lose their ``dont_touch`` mark for the repair.
  - ``[WARNING DPL-0011] Padding check failed (7)``: the repair leaves its diodes fixed, some
    inside the padding of a tie cell. The diodes are legalized, with every other cell locked.
  - ``[ERROR DRT-1231] Pin ... does not have access point``, in the router's first iteration,
    on a ``buf_16`` with no diode near it. With the root clock net already routed, the repair
    takes the design as routed and keeps the wires that it builds from the global route for
    its check (36,385 nets with wires in the base after the repair, against 1 before). Every
    wire but the root net's is now removed after the repair.

- ``scripts/sram_drc.py`` (``make sram-drc``, and in ``make signoff`` for each outline) stands
  in for the inside of the SRAM footprints. It clips each footprint of the GDS with a margin of
  5 um, flattened, with pin and fill shapes counted as metal, runs the back-end rules of
  ``sky130A_mr.drc`` on it and on the kit's SRAM alone, and fails on every marker that the SRAM
  alone does not have. ``tests/cases/sram_drc_bad.sh`` must see it fail with ``via.1a`` and
  ``via3.2`` on a top with a via1 half over one of the SRAM's cuts and a via3 0.1 um from
  another, and pass on the SRAM alone (2 minutes on four processes).

Runs 153 and 154
----------------

Run 154 is ``make signoff SIGNOFF_OUTLINES=revb SIGNOFF_RECORD=1 NUM_THREADS=7
SIGNOFF_JOBS=4`` of commit 25c8d54 in a fresh clone beside the specification's folder, with its
build folder under ``/var/cache``. Run 153 is the base, ``make views power-sources OUTLINE=base
NUM_THREADS=7`` in the working checkout on the same flow files, beside run 154. Its detailed
router stopped in iteration 6 when its machine session ended, so the base has no sign-off here.
Run 155 repeats it (record "Run 155: the base with the antenna repair, and what the router
leaves inside the SRAMs").

Both global routes equal runs 151 and 152: 17,483 overflow in the base after the tree, and in
Revision B 96,092 after the tree and 105,703 after its repair at the global route (setup at ss
-1.926 ns there). The antenna repair that follows took five iterations in each outline:

.. list-table:: Antenna repair on the global route (the repair's own check, with the 30% margin)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 153
     - Revision B, run 154
   * - Violations at the first check
     - 1,227
     - 1,873
   * - Diodes inserted
     - 3,802
     - 4,406
   * - Jumpers inserted
     - 71 on 65 nets
     - 106 on 94 nets
   * - Violations at the fifth check
     - 14
     - 25

The repair warns ``[WARNING GRT-0243] Unable to repair antennas on net with diodes.`` on a few
nets in each outline. With the diodes the detailed router starts from more violations and
comes down more slowly:

.. list-table:: Detailed router, violations after each iteration
   :header-rows: 1
   :widths: 20 40 40

   * - Iteration
     - Base, run 151 / run 153
     - Revision B, run 152 / run 154
   * - 0
     - 74,718 / 97,636
     - 369,494 / 396,021
   * - 1
     - 53,708 / 85,082
     - 352,975 / 403,530
   * - 2
     - 47,560 / 78,082
     -
   * - 3
     - 39,300 / 65,444
     -
   * - 4
     - 35,237 / 59,211
     -
   * - 5
     - 33,686 / 56,233
     -

Revision B's detailed route took 1 hour 39 minutes on 7 threads, against 81 minutes for the
whole route stage of run 152. Its own antenna check after the detailed router counted 302 nets
(348 pins), and of the nine nets reported on the GDS of commit b3e14f6 only
``gen_link[2].u_egress/select_data[24]`` is among them. That check is OpenROAD's, by the
technology LEF's rules and the SRAM LEF copy; the GDS measure with the metal inside the SRAMs
was not repeated.

Revision B's sign-off gave ``SIGNOFF OPEN iq_crosspoint-revb``, 24 passed, with routing,
antenna, drc, lvs, slack, clocks and electrical open, the same classes as run 152. The scan
shift simulation on the final database passed (8 chains, 1,589 shift cycles).

.. list-table:: Revision B before and after the antenna repair (sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 152
     - Run 154
   * - Antenna nets over the ratio
     - 809
     - 302 (348 pins)
   * - DRC markers of the kit's deck (signoff)
     - 102,213
     - 96,774
   * - Markers inside the SRAM footprints (``sram_drc``)
     - not run
     - 48,807
   * - Router violations, shorts (signoff)
     - 32,266, 69,427
     - 26,985, 103,105
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 932, 224,974
     - 679, 157,237
   * - Setup at ss (ns), output setup at ss (ns)
     - -3.754 on 473 (TNS -255.3), -0.452 on 34
     - -3.996 on 59 (TNS -53.8), -0.435 on 27
   * - Setup at tt / ff (ns)
     - +1.633 / +2.493
     - +1.642 / +2.497
   * - Hold at ss / tt / ff (ns)
     - -0.899 / -0.729 / -0.456
     - -0.079 / -0.070 / -0.048
   * - Removal at ss (ns)
     - -0.205 on 24
     - +0.266
   * - Port skew at ss (ns), clock slew at tt (ps)
     - 0.888 on 68 of 309, 345
     - 1.102 on 99 of 309, 258
   * - Slew / capacitance misses at ss
     - 1,462 / 312
     - 2,143 / 336
   * - Static IR drop, power at tt
     - 0.252%, 98.6 mW
     - 0.253%, 98.8 mW
   * - Wire after the final route
     - 3.859 m
     - 3.814 m

signoff's ``drc`` reports via faults outside the SRAMs too (``via.1a`` 1, ``via.2`` 66,
``via2.2`` 217, ``via3.2`` 86, ``via3.1_b`` 76). The SRAM footprint check, run on the same GDS,
found 48,807 markers that the kit's SRAM alone does not have (it has none of the back-end rules
by itself), 7,597 to 12,625 in each of the four west SRAMs and 1,198 to 1,776 in each east one:

.. list-table:: Markers inside the SRAM footprints, run 154, by rule
   :header-rows: 1
   :widths: 50 50

   * - Rules
     - Markers
   * - m1.2, m1.7, m1.1 (met1 spacing, area, width)
     - 18,711, 11,690, 89
   * - m2.2, m2.7, m2.1
     - 9,002, 3,606, 38
   * - m3.2, m3.7, m3.1 and m4.2, m4.7
     - 2,361, 177, 4 and 2,198, 62
   * - via.1a, via.1a_a, via.1a_b (via shape), via.2 (via spacing)
     - 69, 121, 11, 359
   * - via2.2, via2.1a_b
     - 52, 20
   * - via3.1, via3.1_a, via3.1_b (via3 shape), via3.2 (via3 spacing)
     - 4, 8, 74, 151

They come from the router's wires where the global route overflows inside the SRAMs (23,774
overflow on 992 nets after the tree in Revision B). The hold and removal figures got better
and the shorts worse; nothing here separates what the diodes changed from what the router's
different path through its iterations changed.

The make's summary for run 154::

    PASS flow revb (views built)
    PASS signoff revb: SIGNOFF OPEN iq_crosspoint-revb (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, levels, record
    FAIL check-floorplan revb (see build/signoff/check-check-floorplan-revb.log)
    PASS scan-shift revb
    FAIL sram-drc revb: 48807 new markers (see build/signoff/check-sram-drc-revb.log)
    PASS reset-unknowns
    PASS latency
    PASS reset-domains
    PASS cases

The floorplan check stopped with ``check_floorplan: .../build/base/2_floorplan.odb does not
exist``: it compares Revision B's band with the base's floorplan, which a make of Revision B
alone does not build. ``make place OUTLINE=base`` was then run by hand in the same clone, while
the make went on, and ``make check-floorplan OUTLINE=revb`` on run 154's final database passed
23 items and failed ``bank_density`` alone, which ``signoff/pending`` lists. The same placed
base served the make's failing cases, whose scan case reads it. The SRAM footprint check
counts as a fail in that make, since ``sram_drc.revb`` was listed in ``signoff/pending`` only
afterwards.

Not done
--------

- Run 153 stopped before the base's sign-off and its SRAM footprint check. Run 155 gives
  them.
- The ECO stage adds no diodes, so antenna faults that the detailed router's detours make after
  the repair stay.
- The router still routes into the SRAMs wherever the global route overflows there, and no
  change here keeps it out.
- The hand-off LEF abstract still carries no antenna figures for its pins.

Runs 109 to 117: port-register fences, Revision B on the stack, sign-off of both outlines
=========================================================================================

The third floorplan missed its marks in the base (record "Runs 97 to 108: the crosspoint stack at
global route"), so these runs go on from its best database to the other classes, and give
Revision B a layout on the stack for the first time. Runs 109 to 111, 114 and 115 ran in build
folders of their own under ``/var/cache`` with copies of the flow scripts, reusing the synthesis
and scan of run 108. Runs 112 and 113, and runs 116
and 117, are each one ``make signoff`` from a fresh clone.

Port registers in the pin band
------------------------------

In run 108 the TX outputs missed their budget by up to 3.721 ns at ss on 272 of 315 endpoints,
and run 104's worst path ran from an egress's select registers into a TX port register that
global placement had drawn away from its pins. Runs 106 and 107 had fenced the port registers
in the pin band by trial scripts. The flow now holds each link's RX and TX port registers in the
pin band beside its bank, from the west core edge to the stack, until global placement ends.

Run 109 is the base with that fence, through the route stage's overflow check:

===========================  ==================  ==================
Figure, after the tree       Run 104             Run 109
===========================  ==================  ==================
Overflow                     22,963              24,727
Of it inside SRAMs (split)   15,159 on 329 nets  14,423 on 325 nets
Setup at ss, grt parasitics  -7.229 ns           -1.811 ns
Hold, grt parasitics         -1.342 ns           -0.669 ns
===========================  ==================  ==================

The worst paths of run 109 are the control registers' counter address into the read-back of
the north margin (-1.811 ns, six levels), an egress's select registers into its TX parity
register (-1.677 ns) and the TX outputs (-1.496 ns on ``tx_bf[1]``). The fence is in the flow
from commit db4bf71 on.

Hold after the tree
-------------------

The tree stage repaired hold to +0.052 ns at ff, and legalizing the tree's buffers then moved
cells up to 162.4 um (HPWL +9%) and brought it back to -0.457 ns (run 109). The stage now
repairs hold once more on the legal placement and legalizes again. Run 111 repeated the tree
stage on run 109's placement: 265 more hold buffers, hold at -0.041 ns (removal of two egress
reset copies), setup at +0.407 ns.

Revision B with the stack's tiles
---------------------------------

With the base's tiles (four a row and a free row after each slot) a bank of Revision B needed
136 rows against the 93 or 94 of its box, and the tile stage stopped. The stage now keeps at
least 30 um at each row's east end, which gives Revision B three tiles a row, and a free row
after each slot only where the bank has the rows, so each bank takes 88 rows. The banks beside
each read mouth put their tiles against their far edge, and the mouth band becomes the free rows
between them, 29.9 um. The mouth registers would fill 94% of it, above the placement density of
65%, and global placement did not converge while they were held there (the first trial of run
110 reached 5,000 iterations at an overflow of 0.86), so in Revision B they are placed freely.

Run 110 placed Revision B this way. Global placement converged after 330 iterations, and
legalization moved cells up to 239.8 um (HPWL +11%). Setup was -0.335 ns after placement, on the broadcast map of the north channel into a slot
clock gate of bank 1, and -0.697 ns after the tree, on an egress's select registers into its TX
parity register. The floorplan check's ``bank_density`` fails in Revision B: its banks come to 98.3% to
99.4% of their boxes at 1.08 times netlist area, against 90%.

Sign-off of both outlines (runs 112, 113, 116 and 117)
-------------------------------------------------------

``make signoff SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0 NUM_THREADS=7
SIGNOFF_JOBS=4`` ran from a fresh clone of commit 21f84ee under ``/work``, beside the
specification's folder, so ``signoff run`` compared the lock. Run 112 is its base and run 113
its Revision B. The base placed and built its tree exactly as runs 109 and 111 (design area
2,778,721 um2 after placement, setup +0.407 ns and hold -0.041 ns after the tree), and gave
``SIGNOFF OPEN iq_crosspoint-base`` with 23 checks passed. Run 113 finished its ``signoff run``
and wrote its figures to ``runs/signoff.csv`` (setup -16.882 ns, hold -0.097 ns, 4.101 m of wire),
but the machine was replaced before its report was read in full, and both build folders were lost
with it.

The same command therefore ran again from a fresh clone of commit e2a1952, which differs from
21f84ee only in how the tile stage finds the SRAMs: run 116 is its base and run 117 its Revision
B. Run 116 repeated run 112 exactly: the same 82,170 violations after the detailed router's first
iteration, and the same figure in every item of signoff's report that the table below lists. The
flow took 67 minutes to the base's views and 2 h 7 min to Revision B's, and the whole run
3 h 30 min.

signoff gave ``SIGNOFF OPEN iq_crosspoint-base`` (run 116): 23 checks passed, and routing, antenna,
drc, lvs, slack, clocks and electrical are open, each listed in ``signoff/pending``. ``ir`` and
``rebuilt`` now pass on the pin order and feed points of run 108, and ``lock`` passed. The floorplan
check and the scan shift simulation passed on the final database.

signoff gave ``SIGNOFF OPEN iq_crosspoint-revb`` (run 117): 23 checks passed and the same seven
classes are open. The floorplan check is open on ``bank_density`` alone, listed in
``signoff/pending``, and the scan shift simulation passed. Run 117 did not repeat run 113 exactly
(overflow after the tree 145,385 against 145,140, setup at ss -16.226 against -16.882 ns), though
its tree stage reported the same setup and hold (-0.743 and +0.036 ns); the cause was not looked
for. Its worst
setup path runs from a slot entry register into its slot's clock gate enable in bank 1, across
the overflowing bank, on 616 endpoints. Port skew passes in Revision B (0.470 ns at ss), its TX
outputs miss by 0.737 ns only, and hold by 0.161 ns at most, but the route is far from finished:
546,183 router violations, 109,460 shorts in signoff's reading and 167,048 DRC markers.

=======================================  ===========================  ===========================  ===========================
Figure                                   Run 108, base                Runs 112, 116, base          Run 117, Revision B
=======================================  ===========================  ===========================  ===========================
Overflow after the tree                  22,807                       25,557                       145,385
Detailed router violations, iteration 0  79,137                       82,170                       546,183
Setup at ss, func                        -10.710 ns                   -4.000 ns (120)              -16.226 ns (616)
Output setup at ss                       -3.721 ns (272 of 315)       -4.335 ns (274 of 315)       -0.737 ns (106 of 315)
Setup at tt / ff (with outputs)          -0.190 / +1.403 ns           -0.495 / +1.261 ns           -3.311 / +2.404 ns
Setup at ss, shift                       +9.993 ns                    +10.468 ns                   +10.290 ns
Hold at ss / tt / ff                     -0.957 / -0.713 / -0.375 ns  -0.591 / -0.354 / -0.195 ns  -0.039 / -0.161 / -0.118 ns
Removal at ss                            passes                       -0.218 ns (9)                passes
Port skew at ss                          1.132 ns (85 of 307)         2.045 ns (75 of 309)         0.470 ns, passes
Clock slew at tt                         237 ps (144 pins)            267 ps (213 pins)            1,228 ps (473 pins)
Slew / capacitance misses at ss          3,331 / 425                  3,460 / 429                  4,513 / 467
Antenna nets                             819                          796                          822
Router markers / shorts (signoff)                                     22,199 / 15,728              30,723 / 109,460
DRC markers (kit's KLayout deck)         27,939                       30,704                       167,048
LVS shorts                               1,345                        1,214                        577
Wires touching an SRAM's inner met1      61,765                       64,689                       361,129
IR drop VDD / VSS                        fails (feed points)          0.123% / 0.173%              0.218% / 0.129%
Wire                                                                  3.054 m                      4.102 m
Power, bench workload                    93.7 mW                      95.5 mW                      95.3 mW
=======================================  ===========================  ===========================  ===========================

The port-register fence took the internal setup of the base from -10.710 to -4.000 ns at ss,
and the worst internal path is now the control registers' counter address into the north
margin's read-back, across an SRAM row. It did not help the ports. The TX outputs still miss by
up to 4.335 ns, because the route stretches the early branch of the tree that clocks the TX
port registers: 1.74 ns at ss after the tree, 4.08 ns with global-route parasitics and 4.18 to
4.48 ns at sign-off, against the 2.4 ns that the budget leaves. The RX port registers see up to
9.993 ns against a mean of 7.947 ns, so port skew rose from 1.132 to 2.045 ns. Both come from
clock nets that detour through the crowded pin band. Hold improved from -0.957 to -0.591 ns
with the second hold repair of the tree stage.

What failed or went unchecked
-----------------------------

- Neither outline reaches a clean global route, and the detailed route stops after its first
  iteration in both, so routing, DRC, LVS, antenna, electrical, clocks and slack stay open and
  their figures rest on an unfinished route. No ECO repair ran, since the ECO stage leaves a
  trial past overflow unrepaired.
- Run 115 tried to shorten the TX branch's detour by letting the clock nets use met1 to met4 in
  the route stage's global route. Setup with global-route parasitics fell to -5.626 ns against
  -3.530 ns in run 112, and the overflow rose to 25,883, so the flow keeps met3 and met4 for
  clocks. The TX outputs and the port skew stay open.
- Revision B on the stack is worse than on the second floorplan by every routing figure, and the
  flow no longer builds the second floorplan, so its hand-off views are those of run 117.
- The runs differ in thread count: runs 109 and 110 used 7 threads, 114 used 4, 115 used 6, and
  the sign-off runs 7 for each outline.
- Commit e2a1952, after the sign-off run, changes only how the tile stage finds the SRAMs (by
  macro type, for the floorplan cases, which source the stage without the flow's setup). CI's
  base placement on that commit equals run 112's (the same tile line, design area 2,778,721 um2),
  and runs 116 and 117 are its sign-off.
- The trial build folders and their copies of the scripts are not kept.

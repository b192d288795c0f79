Runs 68 and 69: the free bank placement through sign-off
========================================================

Runs 68 (base) and 69 (Revision B) are one ``make signoff`` from a fresh clone of commit 024bda5,
with ``SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0 NUM_THREADS=4
SIGNOFF_JOBS=4``. That commit is the RTL of release 1.0 (commit 10629b7) with the flow's fanout
limit of 40 and the slot banks placed freely (commits 31dc87e and dff33b2), so these are the
first sign-off figures of that flow. The two outlines were built side by side, with 4 threads
each. The flow took 2 h 15 min to the views of both outlines, the last sign-off run ended 41 min
later, and with the project's checks the whole run took 3 h 0 min. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

The global route after the tree repeats runs 51 and 50 to the last digit (47,397 and 69,441 of
overflow), so the detailed router again started past overflow and stopped after its first
iteration::

    base/reports/7_route_summary.txt:detailed route violations 150783
    revb/reports/7_route_summary.txt:detailed route violations 192433
    SIGNOFF OPEN iq_crosspoint-base (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
    SIGNOFF OPEN iq_crosspoint-revb (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

The project's own checks passed: the floorplan check and the scan shift on both final
databases, the four-state reset check, the latency and the failing cases.

======================================  ==============  ==============  ==============  ==============
Figure                                  Run 35, base    Run 68, base    Run 36, Rev. B  Run 69, Rev. B
======================================  ==============  ==============  ==============  ==============
Global route overflow after the tree    120,207         47,397          127,606         69,441
Router violations after iteration 0     399,032         150,783         399,628         192,433
signoff's router shorts, other          56,341, 30,900  10,179, 13,205  55,633, 30,820  10,120, 13,817
DRC markers (KLayout deck), rules       169,510, 25     63,316, 24      165,563, 26     99,185, 23
LVS shorts                              1,040           1,197           992             1,115
Wires on the SRAMs' inner met1          379,940         141,989         391,510         216,850
Antenna nets                            900             783             817             673
Setup at ss                             -3.638 ns       -8.326 ns       -4.764 ns       -3.328 ns
Hold at ss, ff                          -0.960, -0.448  -0.263, -0.205  -0.452, -0.282  -0.364, -0.175
Removal in shift                        -1.175 ns       -1.055 ns       -1.332 ns       -1.181 ns
Port skew (limit 0.5 ns)                0.967 ns        0.767 ns        passes          passes
Clock slew at tt (limit 150 ps)         579 ps          268 ps          844 ps          224 ps
Slew, capacitance misses at ss          10,779, 995     2,312, 373      10,260, 936     2,689, 429
Routed wire                             4.06 m          3.17 m          3.84 m          3.30 m
Power, bench workload                   96.6 mW         95.6 mW         96.6 mW         95.6 mW
======================================  ==============  ==============  ==============  ==============

Every class of open check fell except LVS shorts, which stayed about the same, and setup in the
base. The base's worst setup path is the RX parity path of link 1, from its port register at
the west pins through the parity tree into the ingress stage by its east-column SRAM, which the
free placement put far apart (-8.326 ns on 78 endpoints). In Revision B the worst is ``map_copy``
into the control block's counter clock gates. All hold misses are scan-chain hops into ``SCD``
pins. The electrical misses are now mostly on reset and RX port nets.

What this flow still leaves is the route itself, and the RTL and pin changes of runs 60 to 73
("Runs 54 to 73: counters in the links") take a further part of it away. No sign-off run has
used them yet.

Not run
-------

- The ECO stage carried both databases on unchanged, because it repairs only a finished route.
- ``signoff run --release`` was not run.

.. image:: images/r68_base_routed.png
   :width: 45%

.. image:: images/r69_revb_routed.png
   :width: 45%

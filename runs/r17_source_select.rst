Runs 17 to 19: one-cell source select, spread placement
=======================================================

Runs 17 (base) and 18 (Revision B) have the RTL of commit 6d0bd4d, in which the ``source_select``
wrapper puts one MUX4 cell on each bit of a slot register's 4:1 select. Synthesis went from
45,801 to 35,759 cells, while the cell area after scan replacement stayed at 452,991 um2
(452,804 before), so the core kept its size. Flow settings as in runs 15 and 16.

Run 19 is the netlist of run 17 in the base outline with two changes to the placement. Global
placement aims at a density of 0.50 instead of 0.65, and the soft blockages over the write
channels and margins are gone. The sign-off command's notes on closing sky130hd report a flat
block with six SRAMs that routed globally at a density of 0.5, and the write channels held 7 to
20% of their area in cells.

=========================  ===========  ===========  ===========  ===========
Figure                     Run 15       Run 17       Run 19       Run 18 (B)
=========================  ===========  ===========  ===========  ===========
Cells                      45,801       35,759       35,759       35,759
Overflow                   86,681       79,892       94,460       110,155
Demand / capacity          83.3%        79.1%        82.9%        95.8%
Wire length                5.12 m       4.80 m       5.02 m       5.07 m
Setup WNS after placement  -3.131 ns    +0.271 ns    -0.104 ns    -0.823 ns
Setup WNS after grt        -19.189 ns   -5.443 ns    -4.125 ns    -7.607 ns
=========================  ===========  ===========  ===========  ===========

.. image:: images/r17_base_congestion.png
   :width: 45%

.. image:: images/r19_base_congestion.png
   :width: 45%

The one-cell select removed 10,000 cells and their nets inside the slot banks, and the base
overflow fell by 8%. Revision B did not gain (101,321 in run 16), and its demand stays above 95%.

Spreading the cells (run 19) raised the wire length by 4.5% and the overflow by 18%. The write
channels and margins filled to 29 to 52%, but the wires that their cells added took more than
the local relief gave back, because the nets of this design cross the die. We keep the density
of 0.65 and the blockages.

A detailed route of the run 15 database (6 threads, no clock tree, stopped by hand) reached 60%
of its first iteration after 29 minutes with 99,962 violations. The global routes that cross the
SRAMs, where no track exists, leave the detailed router nothing to work with. We now consider
the routing target missed by every attempt of runs 9 to 19, and take the run 17 and 18 netlist
with scan stitching through the clock tree, a detailed route limited to its first iteration and
the sign-off, so that every later stage runs on a real database.

Not checked in these runs: clock tree, scan stitching (added after them), IR drop.

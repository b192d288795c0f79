Runs 26 to 34: second floorplan at global route
===============================================

The second floorplan puts the crosspoint in two clusters, each the west part of one read channel
and the strip beside it, with an exclusive placement region per slot bank at 60% planned density.
The gap and the east margin shrink to one pin lane each, the margins and the write channel are
sized from their RX buses, and the read channels take the rest. Revision B was placed and routed
globally first, as the plan asks. All runs stop at global route before the tree, with 30
congestion iterations and ideal clocks, in separate build folders under ``/var/cache``. Threads:
4, and 8 for run 30.

Runs
----

=====  ===========  =====================================================  =========  ==========
Run    Outline      Change                                                 Overflow   Wire (m)
=====  ===========  =====================================================  =========  ==========
26     Revision B   first draft, RTL of commit 6d0bd4d                     134,110    5.33
27     Revision B   RTL of commit 10629b7 (mixed groups, one broadcast     106,635    4.99
                    per cluster, controls in every bank, registered
                    table read)
28     Revision B   run 27 plus regions for the mouth registers and for    160,599    5.86
                    each ingress unit
29     base         as run 28                                              161,292    6.26
30     base         as run 27 (the committed floorplan)                    107,956    5.37
31     Revision B   as run 27, in a clean build folder                     106,635    4.99
32     base         run 30 without the rows of the pin lanes               101,529    5.35
33     Revision B   run 31 without the rows of the pin lanes               111,185    5.12
34     Revision B   run 33 with a broadcast copy for each pair of banks    116,858    5.41
=====  ===========  =====================================================  =========  ==========

=================================  ==========  ==========  ==========  ==========  ==========
Figure                             Run 26      Run 27      Run 28      Run 29      Run 30
=================================  ==========  ==========  ==========  ==========  ==========
Setup WNS after placement          -0.900 ns   +1.042 ns   -0.074 ns   -0.670 ns   +0.113 ns
Demand over capacity, met1-met4    100.3%      94.5%       112.4%      106.0%      90.0%
met2 usage                         134.6%      122.0%      140.5%      125.3%      110.7%
Setup WNS with global routes       -3.587 ns   -2.019 ns   -2.575 ns   -3.832 ns   -1.021 ns
=================================  ==========  ==========  ==========  ==========  ==========

Run 31 repeats run 27 to the last figure. ``signoff run --early`` on the placed base of a fresh clone, with run 30's
floorplan, then found 2.14% of the rows and 1,177 cells more than 15 um from a tap, all in the gap, whose 12 um rows
get no tap. The floorplan now removes the rows of the pin lanes, and runs 32 and 33 are the
committed flow: setup after placement +0.542 ns and +0.918 ns, demand 89.1% and 96.4%, setup
with global routes -1.087 ns and -2.605 ns. Revision B's overflow rose by 4% and the base's fell by
6%. The cells that sat in the gap (about 14,000 um2 in run 31) now sit in the channels.

Run 26 was the first draft on the old netlist, with a 30 um pin band and the SRAM rows rounded
to the nearest grid step. Its first placement stopped with signal 11 in the detailed placer's
padding check (``dpl::PlacementDRC::checkPadding`` on a region's boundary cell), so the placement
stage now removes the regions after global placement and keeps their boxes on the block, and run
26's figures come from the repeat. The new RTL (run 27) took a fifth of the overflow away and
put setup with global routes at -2.0 ns, from -7.6 ns in run 18 on the first floorplan.

Where the wire goes
-------------------

We read the placed database of run 27 by the half-perimeter of every net under 200 pins, by the
unit that drives it (2.84 m in all):

=====================================  ========
Driver                                 HPWL
=====================================  ========
Ingress units (8)                      417 mm
Crosspoint fanout buffers              400 mm
Control registers                      370 mm
Slot banks, own nets                   235 mm
Readers (8)                            210 mm
Crosspoint long-wire buffers           160 mm
SRAM read data                         153 mm
Egress units (8)                       113 mm
=====================================  ========

- The broadcast of each cluster reaches four banks spread over about 900 um of strip and 1,100 um
  of channel, so its fanout and long-wire buffers carry 560 mm, a fifth of the total.
- The write registers of link 1 sat 700 um from their SRAM's data pins, with the ingress spread
  between the west pins and the SRAM.
- The readers of the west-column SRAMs were pulled into the strip towards the broadcast, so
  their SRAM data runs along the channel under the slot bank regions.
- The control registers spread over the east third of the die.

The measured cut table of run 27 shows the read channels at 142 to 161% of their derated tracks
at the mouth and along the west column (planned 87 to 96%), the margins at 151 to 170% (planned
75 to 79%) and the write channel at 136 to 159% (planned 70%). Of the overflow that the
congestion report lists, 84 to 86% (runs 30 to 33) lies in GCells with no capacity, over the
SRAMs, as in run 22.

Runs 28 and 29 tried to shorten the two largest items. The broadcast, transport and read-back
registers of each cluster went into a region in front of the channel mouth, and each ingress unit
without its RX port registers into a band beside its SRAM's data pins. The ingress nets fell to
372 mm, but the broadcast fanout rose to 472 mm, the control registers, pushed out of the write
channel and margins, to 463 mm and the readers to 306 mm. The wire grew by 17% and both regions
were taken out.

Measured tables
---------------

The region and cut tables of runs 32 and 33, planned and measured, are in the floorplan note
("Budgets" and "Results at global route"). The table below is from runs 30 and 31. Run 31 gave the same figures as run 27, to the
overflow and the wire length, so the flow repeats at a pinned thread count.

=================================  ================  ================
Figure                             Base (run 30)     Rev. B (run 31)
=================================  ================  ================
Slot bank regions                  57.6 to 63.9%     58.1 to 62.7%
Read channel mouths                168%, 170%        142%, 153%
Read channels, west column         175%, 153%        161%, 158%
Margins                            165 to 201%       116 to 191%
Write channel                      154 to 179%       136 to 159%
Strip cuts                         60 to 115%        73 to 99%
=================================  ================  ================

The base's wider strip did not help it: its overflow is 1% above Revision B's, and above its
own first floorplan before the tree (88,358 in run 22), while Revision B's fell from 119,980
(run 23).

A broadcast copy on each side of the mouth
------------------------------------------

Run 34 tested the largest item of the over-SRAM wiring. We read the guides of run 31 that lie
more than 10 um inside an SRAM (744 mm): the crosspoint's fanout and long-wire buffers carry
194 mm of them and the broadcast registers 33 mm, the control registers 172 mm and the readers
74 mm. On a scratch branch, each cluster got a second broadcast register, one feeding the two
banks in the strip and one the two along the channel, so that only the two 62-bit streams cross
the mouth. The netlist grew by 204 cells and 6,652 um2.

=================================  ==========  ==========
Figure                             Run 33      Run 34
=================================  ==========  ==========
Setup WNS after placement          +0.918 ns   -0.714 ns
Overflow                           111,185     116,858
Wire length                        5.12 m      5.41 m
North and south read mouths        487, 572    472, 533
Strip north of the write channel   405         512
Strip between the clusters         313         408
=================================  ==========  ==========

The mouths lost 15 and 39 wires, but the strip gained about 100 at each cut and the wire grew by
6%, so the change was not kept. The RTL of main keeps one broadcast register per cluster.

What failed or went unchecked
-----------------------------

- Neither outline meets its cut budget, in the plan or at global route, so detailed routing did
  not start and the RTL is not frozen again.
- Runs 28 and 29 overwrote run 27's reports in the same build folder. Run 31 repeats run 27 in a
  clean folder. The pictures are those of runs 32 and 33.
- The region table counts a cell in the first zone that holds its centre, so cells that
  legalization moved out of a slot bank region count in the zone around it.
- No run here has a clock tree, scan-aware timing of the new RTL after routing, or a sign-off.

Runs 54 to 75: counters in the links
====================================

Runs 50 and 51 left 53,127 (Revision B) and 39,746 (base) of global-route overflow before the tree,
87 to 88% of it in GCells over the SRAMs. The SRAMs obstruct met1 to met4 almost whole (met4 for
98% of the macro), so those GCells have no capacity, and every wire there is overflow. Reading the
guides shows how wires get there. A net whose channel is full leaves it and runs through the
macro. In run 51, ``u_control/net691`` joins a ``buf_16`` at (1463, 1010) to two sinks at
(394, 1016), both in the write channel, but its guides drop into SRAM row 1 at x = 393 um and
climb back in steps at x = 1414 um. The listed overflow is spread through the macros' interiors,
not along their edges, and it comes from about 300 nets that cross a macro whole.

All runs below stopped at global route before the tree, with 30 congestion iterations and ideal
clocks, in build folders of their own under ``/var/cache`` that started from the synthesis and
scan of runs 50 and 51 (runs 54 to 59) or of the RTL under test (runs 60 to 75). Runs 54 to 59,
62 to 65, 70, 71, 74 and 75 used copies of the floorplan or placement script, which are not
committed. Threads: 4 in runs 54 to 56 and 59, 5 in runs 57 and 58, 3 in runs 60 to 75. Runs 68 and 69
are the sign-off run of commit 024bda5 (record "Runs 68 and 69: the free bank placement through
sign-off").

Runs
----

=====  ===========  ==================================================  ========  =====  ======  =========
Run    Outline      Change against run 51 (base) or 50 (Revision B)     Overflow  Usage  Wire    Setup grt
=====  ===========  ==================================================  ========  =====  ======  =========
54     base         column gap of 60 um, rows kept in it                40,413    68.7%  4.18 m  -6.424 ns
55     base         column gap of 60 um, no rows in it                  42,083    70.5%  4.33 m  -4.877 ns
56     Revision B   column gap of 60 um, rows kept in it                76,787    86.5%  4.62 m  -1.733 ns
57     base         ingress units in bands by their port-0 pins         39,618    67.6%  4.12 m  -3.962 ns
58     Revision B   as run 57                                           61,709    84.5%  4.56 m  -6.418 ns
59     base         SRAM columns apart, west strip split in two         64,531    77.9%  4.78 m  -4.405 ns
60     base         RTL: counters in the links (commit 2ceb24b)         22,669    61.6%  3.87 m  -5.392 ns
61     Revision B   as run 60                                           35,775    74.4%  4.07 m  -1.285 ns
62     base         as run 60 with the ingress bands of run 57          23,561    61.5%  3.87 m  -2.572 ns
63     Revision B   as run 62                                           46,284    78.4%  4.29 m  -1.838 ns
64     base         as run 60, register port pins in one opening        23,008    62.0%  3.89 m  -2.194 ns
65     Revision B   as run 64                                           36,546    74.8%  4.09 m  -1.265 ns
66     base         RTL: one read-back word a link pair (0358f06)       21,292    60.6%  3.76 m  -3.936 ns
67     Revision B   as run 66                                           37,168    76.1%  4.14 m  -7.562 ns
70     base         as run 66, west pins by the write channels          19,404    58.4%  3.64 m  -5.434 ns
71     Revision B   as run 70                                           34,526    72.3%  3.94 m  -2.342 ns
72     base         commit a4437aa (run 70's pins, acknowledge fix)     18,688    58.8%  3.69 m  -2.528 ns
73     Revision B   as run 72                                           33,214    72.0%  3.92 m  -0.772 ns
74     base         as run 72, transport registers at the mouths        24,804    61.1%  3.82 m  -0.821 ns
75     Revision B   as run 74                                           64,597    82.2%  4.47 m  -1.725 ns
=====  ===========  ==================================================  ========  =====  ======  =========

Usage is demand over the derated met1 to met4 capacity. Setup is at ss with global-route
parasitics, before any repair.

Corridors and bands
-------------------

The cut table of run 51 put the read channels' mouths and the cuts at the column gap at 145 to
183% of their derated tracks, and the pairs of zones joined by the nets that cross a macro were
mostly a read channel's east part and the write channel's east part. We tried three changes of
the floorplan against that.

- A column gap of 60 um in place of 22 um gives a vertical corridor of about 140 derated tracks
  between the columns. Whether the placer may use the gap's rows (run 54) or not (run 55), the
  base did not gain, and in Revision B, whose west strip falls to 124 um, the overflow rose by
  45% (run 56).
- Each ingress unit without its RX port registers was held in a band beside its SRAM's port-0
  pins, as in run 47. The base stayed where it was (run 57), and Revision B lost 16% (run 58).
- With the west SRAM column moved to the middle of the free width, the strip split into a west
  and a central one of 112 um each, so that each read channel has two mouths. The crosspoint then
  spread over both strips, and the wire grew by 15% (run 59).

None is kept. The cuts that they relieved were not the cause, because the overflow stayed in
the same nets.

Counters in the links
---------------------

Run 51's cut table counted 406 wires across the write channel at the column gap, 327 of them the
control block's. Its 34 event counters (4,148 cells) and one 512-bit read select make it the
largest unit outside the crosspoint, and its cells spread along the whole write channel and into
both read channels, where the register port's pins and the timer sit. Commits 0a6c499 and
57b0066 move each link's four counters into a ``link_counters`` unit beside the link, with a
registered read-back word, and give each read channel its own copy of the group select of its
transport register. Run 51 had that select on one net: ``u_crosspoint/_0319_``, a ``buf_4`` at
(653, 1514) in the north read channel with ten ``nand2`` sinks at (474 to 487, 532 to 559) in the
south one, selecting link 6's stream. The control block fell from 5,879 cells (48,291 um2) to
1,279 (10,907 um2).

=================================  ==========  ==========  ==========  ==========
Figure                             Run 51      Run 60      Run 50      Run 61
=================================  ==========  ==========  ==========  ==========
Outline                            base        base        Rev. B      Rev. B
Netlist cell area                  446,519     453,435     446,519     453,435
HPWL after legalization            2.09 m      1.99 m      2.18 m      2.06 m
Global route overflow              39,746      22,669      53,127      35,775
Usage of met1 to met4              68.1%       61.6%       80.6%       74.4%
Wire length                        4.14 m      3.87 m      4.35 m      4.07 m
Setup WNS after placement          +0.532 ns   +0.693 ns   +0.850 ns   +1.019 ns
Setup WNS with global routes       -6.526 ns   -5.392 ns   -3.657 ns   -1.285 ns
=================================  ==========  ==========  ==========  ==========

The overflow fell by 43% in the base and by 33% in Revision B. In the base the worst path with
global routes is still the RX parity path of link 5, from its port register at the west pins
through the 13-level parity tree into the ingress stage by its east-column SRAM. Of the overflow
that the congestion report of run 60 lists, the ingress units now carry 20%, the crosspoint's
nets outside the banks 13%, the control block 13% and the counters' read-back 6%.

The netlist grew to 453,435 um2, and at 42% utilization that gave a base die of 3,396,510 um2,
over the limit of 3,395,600 um2. A review of the change also showed that each margin now sent two
16-bit words out through cuts that were already full. Commits 04a1b16 and 0358f06 therefore share
one read-back register between the two links of each SRAM row and select the count with MUX4
cells, which brings the netlist to 450,917 um2 and the base die to 3,390,131 um2 (runs 66 and 67).

The shared register changed the overflow by less than the runs' spread (21,292 against 22,669 in
the base, 37,168 against 35,775 in Revision B). With global routes, Revision B misses on the RX
parity path of link 1 (-7.562 ns) and the base on ``scan_en`` into link 5's ingress (-3.936 ns),
which the flow leaves free for repair.

Of the overflow that the congestion report of run 67 lists, the ingress units carry 27%, the
crosspoint's nets outside the banks 19% and the control block 4%. The ingress nets that cross a
macro mostly join a link's port registers at the west pins to its parity tree and stage
registers, which the placer puts in the read channel beside the pins' height (link 5 at
y = 570 um in the south read channel, with its SRAM's port-0 pins in the write channel), and
those registers to the write registers in the right channel across the SRAM row.

Ingress bands (runs 62 and 63) and all register port pins in the north read channel's opening
(runs 64 and 65, 81 pins at 0.68 to 1.36 um) were tried again on the new RTL and lost in both
outlines.

Pins at the write channels
--------------------------

The congestion report of run 67 shows where the ingress units' wires go. Each link's west pins
stood at its cluster's height in link order, so links 1, 2, 5 and 6 faced an SRAM row or a read
channel instead of the channel that takes their SRAM's write port. Runs 70 and 71 put each
link's pins at the height of that channel, packed at two met3 tracks: links 0 and 1 at the north
margin, 2 to 5 around the write channel, 6 and 7 at the south margin. Links 0 to 3 stay north of
the middle of the write channel, so each cluster keeps its links. The overflow fell by 9% in the
base and 7% in Revision B, and the wire by 3% and 5%. Commit a4437aa makes this the floorplan's
rule, and the floorplan check passes on it in both outlines, the Revision B pin rule included.
Runs 72 and 73 are that commit, which also carries the register port's fix of the acknowledge
during a core reset (451,135 um2). Against release 1.0's flow (runs 51 and 50) the overflow before
the tree is now 53% lower in the base (18,688 against 39,746) and 37% lower in Revision B (33,214
against 53,127), and the wire 11% and 10% shorter.

After the tree
--------------

Runs 66, 67, 72 and 73 went on through the tree to the route stage, which stops at the global
route's overflow check:

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                             Run 51      Run 66      Run 72      Run 50      Run 67      Run 73
=================================  ==========  ==========  ==========  ==========  ==========  ==========
Outline                            base        base        base        Rev. B      Rev. B      Rev. B
Overflow after the tree            47,397      30,944      26,541      69,441      53,566      49,541
Usage of met1 to met4              73.9%       67.3%       65.3%       88.1%       83.7%       81.1%
Wire length                        4.55 m      4.24 m      4.14 m      4.79 m      4.60 m      4.46 m
Setup WNS after the tree           +0.518 ns   +0.545 ns   +0.276 ns   +0.634 ns   +0.560 ns   +0.295 ns
Setup WNS with global routes       -6.308 ns   -1.542 ns   -5.313 ns   -2.493 ns   -5.753 ns   -2.707 ns
Hold WNS with global routes        -0.244 ns   -0.342 ns   -2.085 ns   -0.177 ns   -0.160 ns   -0.530 ns
=================================  ==========  ==========  ==========  ==========  ==========  ==========

The hold figures are the flow's own, at ss and ff with global-route parasitics before any hold
repair after the tree. In run 72 the worst hold at ff is removal from the reset copies of link 4's
reader and of the timer (-0.596 ns); the -2.085 ns of the summary line was not traced.

Of the overflow that the congestion reports of runs 72 and 73 list, the ingress units carry 20%
in the base and 9% in Revision B, and the crosspoint's nets outside the banks 10% and 26%.

In Revision B the transport registers of the north read channel sit at its east end (run 73,
``gen_channel[0].transport_data`` at x = 1,033 to 1,094 um), and their outputs cross the SRAM rows
to the south cluster's broadcast register. Runs 74 and 75 held each channel's 70 transport
registers in a 60 um box at the channel's west mouth during global placement. The overflow rose
by a third in the base and nearly doubled in Revision B. Their inputs come from the readers and
the group muxes, which were left free, so the likely cause is that those wires now run the
channel's length, but this was not traced. The box is not kept.

Not run
-------

- No run on the new RTL went past global route after the tree.
- The timing of the RX parity paths was not repaired in any of these runs.

.. image:: images/r72_base_congestion.png
   :width: 45%

.. image:: images/r73_revb_congestion.png
   :width: 45%

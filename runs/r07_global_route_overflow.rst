Runs 6 and 7: global route overflow in both outlines
====================================================

Global route of both outlines, signals on met1 to met4 with layer adjustments of 0.45, 0.35, 0.10
and 0.10, clock nets left out (no tree yet), 30 congestion iterations. Netlist of run 5, 71,127
cells, 546,057 um2 after scan replacement.

The router finished with congestion in both outlines (base below)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            190632        213704          112.10%             9 /  4 / 49793
    met2            210954        252733          119.80%             3 / 12 / 66566
    met3            229004        196693           85.89%            11 /  3 / 23242
    met4            143590        111193           77.44%             2 /  7 / 19205
    Total           774180        774323          100.02%            25 / 26 / 158806
    [INFO GRT-0018] Total wirelength: 7407308 um

.. image:: images/r07_base_congestion.png
   :width: 45%

.. image:: images/r06_revb_congestion.png
   :width: 45%

Cause
-----

The congestion map is above 100% over the whole west strip, both read channels and the gap.
Only the write channels and margins have room. We summed the placement's half-perimeter wire
length by the unit that drives each net:

=========================  ===========  =======
Driver                     HPWL (mm)    Share
=========================  ===========  =======
slot banks                 1,469        39.3%
crosspoint, other          621          16.6%
egress                     358          9.6%
ingress                    327          8.8%
control registers          319          8.5%
crosspoint read channels   227          6.1%
readers                    188          5.0%
the rest                   229          6.1%
=========================  ===========  =======

The crosspoint and the egress drive 71% of the wire. The crosspoint is 46,347 cells, four times
the plan's estimate of 12,000, and the slot banks spread over the west strip (251,000 um2 of
cells there) instead of staying in the read channels. Each of the 64 slot multiplexers takes all
240 broadcast data bits, and each read channel carries the 248-bit broadcast on about 418 usable
horizontal tracks beside the egress outputs and the crossing streams.

A placement with one fence per output (slot bank and egress in a box near its read channel and
TX pins) stopped with ``GPL-0305`` (divergence): the region reported more fixed area than its
own size and a negative utilization, so fences were not pursued further.

Fix
---

The broadcast is carried in two phases of 124 bits, group 0 (links 0 to 3) and group 1 (links 4
to 7) read in alternate cycles, and each slot register selects 4:1. The TX frame leaves 23 cycles
after the first aligned read instead of 15 (limit 27). See run 8.

=====================  ===============  ===============
Figure                 Base (run 7)     Revision B (6)
=====================  ===============  ===============
Placement setup WNS    +0.484 ns        -0.012 ns
Overflow               158,806          211,041
Demand / capacity      100.0%           115.7%
Wire length            7.41 m           7.44 m
Setup WNS after grt    -6.814 ns        -4.101 ns
=====================  ===============  ===============

Not checked: clock tree, detailed route, scan stitching, IR drop.

Runs 9, 10, 13 and 14: layer adjustments, routability-driven placement, open channels, padding
==============================================================================================

Two global-route experiments on the netlist of run 8 (alternate-cycle reads, 124-bit broadcast),
base outline, each changing one setting against run 8. Neither is adopted in the flow.

Run 9 kept run 8's placement and lowered the router's capacity reduction on met1 from 0.45 to
0.30 and on met2 from 0.35 to 0.20, because run 8 overflowed on met1 and met2 while met3 and met4
stayed at 71% and 60%. Run 10 placed again with ``global_placement -routability_driven`` and the
flow's reductions.

=========================  ============  ============  ============
Figure                     Run 8         Run 9         Run 10
=========================  ============  ============  ============
Overflow                   84,204        67,168        103,817
Demand / capacity          84.6%         76.3%         93.3%
met1 / met2 usage          95% / 107%    85% / 96%     103% / 120%
met3 / met4 usage          71% / 60%     62% / 48%     76% / 69%
Wire length                5.46 m        5.56 m        6.02 m
Placement setup WNS        -1.460 ns     as run 8      -0.147 ns
=========================  ============  ============  ============

With more met1 and met2 capacity the router moved wires down from met3 and met4 rather than
spreading them, and the overflow fell by a fifth only. The reductions on met1 and met2 model the
tracks that pin access takes, so lowering them would pass the problem to detailed routing.
Routability-driven placement inflated cells in the hot spots, which lengthened the wires by 10%
and raised the overflow. The congestion is local to the regions that hold the crosspoint, and
both settings leave it there.

Run 13 repeated run 11 (base, groups read in turn) from the floorplan without the soft blockages
over the write channels and margins, which the region table showed at 9 to 20% density::

    met1            161811        148603           91.84%   30907
    met2            177791        177225           99.68%   39417
    met3            197240        128231           65.01%    9345
    met4            121620         71519           58.81%    8382
    Total           658462        525578           79.82%   88051
    [INFO GRT-0018] Total wirelength: 5088977 um

=========================  ============  ============
Figure                     Run 11        Run 13
=========================  ============  ============
Overflow                   86,547        88,051
Demand / capacity          83.3%         79.8%
Wire length                5.33 m        5.09 m
Placement setup WNS        +0.561 ns     -0.844 ns
=========================  ============  ============

The placer moved some logic into the write channels and the wire got 5% shorter, but the
overflow stayed, and placement lost 1.4 ns. The overflow is on met1 and met2 inside the regions
that hold the slot banks, where the pins of the select cells are dense, so the blockages stay.
Run 14 repeated run 11 with placement padding of one site on each side of every combinational
cell of the slot banks and the egress units (29,202 cells), to spread the pins of the selects::

    met1            161414        155499           96.34%   31156
    met2            177791        190111          106.93%   43003
    met3            197240        136936           69.43%    8014
    met4            121620         73986           60.83%    6177
    Total           658065        556532           84.57%   88350
    [INFO GRT-0018] Total wirelength: 5444831 um

The overflow (88,350) and the wire (5.44 m) came out as in run 11. The pins are not the cause;
the number of wires that the crosspoint needs inside its regions is. None of the placement and
router settings tried in runs 9, 10, 13 and 14 changes that, so the next steps are the RTL ones in
the record of runs 11 and 12, which take wires out of the crosspoint.


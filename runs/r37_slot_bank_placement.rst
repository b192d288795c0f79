Runs 37 to 53: the slot banks' placement and the fanout limit
=============================================================

Runs 35 and 36 left the slot banks and the broadcast that feeds them with 46% of the global
route's guides. Runs 37 to 53 went after that share on the committed floorplan and the RTL of
commit 10629b7, with 30 congestion iterations and ideal clocks. All stopped at global route before
the tree, except runs 50 and 51, which went on to the route stage's overflow check, and run 52,
which stopped in placement. Each ran in a build folder of its own under ``/var/cache`` that
started from the synthesis, scan and floorplan of runs 35 and 36. Revision B was the judge,
because it has the less free area. Threads: 7 in runs 37 to 40 and 50 to 51, 5 in runs 41 to 49, 3 in runs 52 and 53.

Runs
----

=====  ===========  ==============================================  ========  =====  ======  =========
Run    Outline      Change against run 33 (or run 32 in the base)   Overflow  Usage  Wire    Setup grt
=====  ===========  ==============================================  ========  =====  ======  =========
37     Revision B   slot bank tiles, first layout                   161,371   110%   5.69 m  -1.897 ns
38     base         as run 37                                       157,074   104%   6.13 m  -1.315 ns
39     Revision B   tiles as bit rows and columns, mouth regions    203,451   121%   6.23 m  -4.798 ns
40     Revision B   mouth regions only                              154,110   110%   5.77 m  -5.582 ns
41     Revision B   fanout limit 40 in place of 16                  98,082    93.5%  5.00 m  -8.273 ns
42     Revision B   as run 41 with the mouth regions                115,558   102%   5.44 m  -5.298 ns
43     Revision B   as run 42 with the tiles of run 39              stopped
44     Revision B   fanout limit 100                                97,323    92.9%  4.97 m  -8.044 ns
45     base         fanout limit 40 (commit 31dc87e)                85,544    83.2%  4.99 m  -1.329 ns
46     Revision B   fanout limit 40 (commit 31dc87e)                98,082    93.5%  5.00 m  -8.273 ns
47     Revision B   as 46, ingress units in bands by their SRAMs    100,536   94.3%  5.05 m  -3.047 ns
48     Revision B   as 46, broadcast registers at the mouths        102,730   98.0%  5.24 m  -6.576 ns
49     Revision B   as 46, placement density 0.75                   98,133    91.7%  4.91 m  -4.480 ns
50     Revision B   as 46, banks placed without their regions       53,127    80.6%  4.35 m  -3.657 ns
51     base         as 45, banks placed without their regions       39,746    68.1%  4.14 m  -6.526 ns
52     Revision B   as 50, event counters in the write channel      stopped
53     base         as 51, event counters in the write channel      103,930   79.5%  4.68 m  -14.83 ns
=====  ===========  ==============================================  ========  =====  ======  =========

Runs 32 and 33, the reference, had 101,529 and 111,185 of overflow at 89.1% and 96.4% of the
derated met1 to met4 capacity, with 5.35 and 5.12 m of wire. Usage is demand over that capacity.
Setup is at ss with global-route parasitics. Run 41 ran in a folder whose placement script also
read the tile layout script with the layout switched off, which changes nothing in the database;
run 46 repeats it from the commit and gives the same figures to the last digit.

Slot bank tiles
---------------

A slot bank is a crossbar: 124 broadcast bits, each to the same bit of eight slot registers,
and for each slot two select lines, a gated clock and a shift clock, each to 31 bits. We laid each
bank out before global placement as tiles that hold one bit of all eight slots, a slot to a row,
each slot as its source select, slot register, shift select and shift register side by side, and
fixed those 7,936 cells for global placement. A broadcast bit then reaches one tile per bank.
Run 37 spread the tiles over each bank's region in a grid. Run 39 stacked them as bit rows in the
tall banks of the strip and as bit columns in the bands of the channel banks, which is the grid
that a crossbar of these proportions wants.

Both lost. The guides of Revision B's run 37, read by source as in run 35's record:

==============================  ==========  ==========
Source of the net               Run 33      Run 37
==============================  ==========  ==========
Broadcast registers             1,624 mm    1,522 mm
Slot bank logic                 838 mm      1,236 mm
Slot bank frame control         142 mm      291 mm
Slot and shift gated clocks     157 mm      323 mm
Shift register outputs          163 mm      284 mm
All                             7,785 mm    8,492 mm
==============================  ==========  ==========

In slot bank 0 the select lines grew from 677 to 1,411 um of guide a net and the gated clocks from
825 to 1,438 um, while the broadcast nets that reach the bank shortened by a tenth. The tiles
move the spread from the 124 broadcast bits to the controls of each slot, which must now reach 31
tiles, and the select and clock gate cells that the placer still places sit between them. The
broadcast itself hardly gained, for the reason below.

The broadcast register and the mouth
------------------------------------

Tracing one broadcast bit of the north cluster (``broadcast_data[88]``) in run 33 shows the
cause of the broadcast's length. The register sits in the write channel at (811, 1010), between
the transport registers of both channels that feed it, and the repair buffers under the fanout
limit of 16 split its 32 select inputs into parts that each run the whole cluster::

    root broadcast_data[88] (811,1010)
      clkbuf_4 (808,1005) fanout 11
        buf_1 (490,1508) fanout 8    sinks in bank 1, x 252 to 484
        clkbuf_2 (147,1223) fanout 16    sinks in banks 0 and 3
        sinks (904..922, 1506..1587)    bank 2

The mouth of the north read channel carries 487 crossings in run 33 against 293 planned, 216 of
them broadcast bits where the plan has 124, and the write channel carries 67 broadcast crossings
where the plan has none.

Runs 40 and 42 held the broadcast, transport and read-back registers of each cluster, with the
selects in front of the transport registers (275 cells a cluster), in a region in the strip
between the cluster's outer banks, in front of the mouth. The register then stands at the mouth,
but the readers of the west SRAMs follow the transport registers into the strip (reader guides
446 to 913 mm in run 40) and the broadcast still crosses the mouth twice, once for each part of
the split net. Both runs lost, as run 28 had with the same regions.

The fanout limit
----------------

The flow's SDC held the fanout to 16, so that repair_design builds buffer trees on the reset
nets. Every broadcast bit has 32 sinks, so each was split, and repair_design splits by count
without regard to where the sinks lie. Run 41 raises the limit to 40, above the broadcast's 32
and the slot banks' 31-sink select lines. The broadcast bit of the trace is then one trunk::

    root broadcast_data[88] (812,1010)
      buf_16 (787,1057) fanout 12
        buf_16 (407,1511) fanout 21    sinks in banks 0, 1 and 3
        sinks (419..922, 1506..1593)    banks 1 and 2

=================================  ==========  ==========
Figure, Revision B                 Run 33      Run 41
=================================  ==========  ==========
Repair buffers after placement     2,476       1,923
HPWL after legalization            2.70 m      2.57 m
Global route overflow              111,185     98,082
Usage of met1 to met4              96.4%       93.5%
met1, met2 usage                   105%, 125%  102%, 123%
Wire length                        5.12 m      5.00 m
Broadcast guides                   1,624 mm    1,364 mm
North mouth crossings              487         493
South mouth crossings              572         571
Setup WNS after placement          +0.918 ns   +0.921 ns
Setup WNS with global routes       -2.605 ns   -8.273 ns
=================================  ==========  ==========

The broadcast guides fell by 16% and the overflow by 12%. In the base (run 45) the overflow fell
from 101,529 to 85,544 (83.2% of the capacity) and the wire from 5.35 to 4.99 m. The crossings at the mouths did not
fall, because the register still stands in the write channel and its trunk enters the channel
from there. The setup figure with global routes is worse on one family of paths: from the
register port's command address into the control block's read-back and counter clears, 12 and
13 levels deep, at -8.3 ns. The address bits now drive buffer trees of up to 40 sinks a stage.
The placement stage has no timing repair, and the tree stage's ``repair_timing`` has not run on
this flow yet. Every other path group passes or misses by less than 0.4 ns (``scan_en`` into the
register port at -0.389 ns).

Run 44 raised the limit to 100 and gained under 1% more (97,323 of overflow, 4.97 m), so the
limit stays at 40, the first round figure above the broadcast's 32 sinks.

Three more attempts on the commit
---------------------------------

Runs 47 to 49 each tried one cause that the cut tables of run 46 point to. Each ingress unit
without its RX port registers went into a band beside its SRAM's port-0 pins (run 47), the two
broadcast registers alone went into a region in front of their channel mouths (run 48), and the
global placer packed to a target density of 0.75 in place of 0.65 (run 49). None moved the
overflow by more than 5%, and runs 47 and 48 raised it.

The banks placed freely
-----------------------

Every run so far held each slot bank in its own exclusive region through global placement, as
the second floorplan plans, and took the regions away after it. Runs 50 and 51 removed the
regions before global placement and left everything else as in runs 46 and 45.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 45      Run 51      Run 46      Run 50
=================================  ==========  ==========  ==========  ==========
Outline                            base        base        Rev. B      Rev. B
HPWL after legalization            2.66 m      2.12 m      2.57 m      2.21 m
Global route overflow              85,544      39,746      98,082      53,127
Usage of met1 to met4              83.2%       68.1%       93.5%       80.6%
Wire length                        4.99 m      4.14 m      5.00 m      4.35 m
Setup WNS after placement          +0.541 ns   +0.532 ns   +0.921 ns   +0.850 ns
Setup WNS with global routes       -1.329 ns   -6.526 ns   -8.273 ns   -3.657 ns
=================================  ==========  ==========  ==========  ==========

The HPWL fell by a fifth in the base and by a seventh in Revision B, and the overflow by about
half in both. The placer now builds each cluster where its nets pull it. Of the overflow that the
congestion report lists, 88% (base) and 87% (Revision B) still lies in GCells over the SRAMs. By
the nets named there, the control block now carries 40% and 36% of it, the SRAM wrappers' nets
18% and 4%, the crosspoint's other nets (broadcast trees, transport and read-back) 10% and 20% and
the ingress units 9% and 10%. Most of the control block's share is on its own synthesized logic
and repair buffer nets. In the base the placer spreads its cells along the write channel from
x = 200 um to the east edge and over the middle of both read channels, so that its internal nets
cross the SRAM rows between them. The slot banks themselves now carry under 5% of it.

The setup figures with global routes miss on the control block (``map_copy`` into the link delay
registers, -3.657 ns in Revision B) and on ``scan_en`` into the control block's counters, which the
flow leaves free for repair (-3.5 ns). In the base they miss on the RX parity path of link 1, from
its port register at the west pins into the ingress stage beside its east-column SRAM (-6.526
ns), and on the register port's address into the read-back (-4.371 ns). None of them is repaired
before the tree.

Both runs then went on through the tree to the route stage, which stops at the global route's
overflow check. After the tree the overflow is 47,397 in the base and 69,441 in Revision B, at
73.9% and 88.1% of the derated capacity, against 120,207 and 127,606 (95.1% and 102.8%) in runs 35
and 36::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            147702        117473           79.53%             7 /  2 / 13850
    met2            170629        155424           91.09%             2 /  7 / 25211
    met3            187286        121622           64.94%             8 /  2 / 4201
    met4            116142         64743           55.74%             2 /  4 / 4135
    Total           621759        459262           73.86%            19 / 15 / 47397

    route: global route leaves overflow (.../7_grt_congestion.rpt), so detailed routing is not started

That is the base. The wire after the tree is 4.55 m (base) and 4.79 m (Revision B), from 5.73
and 5.49 m. Setup after the tree is +0.518 ns and +0.634 ns, hold -0.084 and -0.123 ns, before any
route. With global routes setup is -6.308 ns in the base, on two RX parity paths of links 1 and 7
from the port register at the west pins into the ingress stage by the east-column SRAM, and
-2.493 ns in Revision B, in the control block.

The control block's counters in one channel
-------------------------------------------

Runs 52 and 53 tried the first of those on the flow of commit 132f961. The 34 event counters
(4,148 cells, 36,202 um2) went into a region of the write channel, east of the west SRAMs' port-0
data pins and clear of the east SRAMs' (55,336 um2, 65.4% planned), for global placement only.
In Revision B the detailed placer could not legalize six cells of the crowded write channel
(``DPL-0036``), so run 52 stopped in placement. In the base (run 53) the HPWL rose from 2.12 to
2.36 m and the overflow from 39,746 to 103,930, with setup at -14.83 ns with global routes,
because the read-back and the cells around the counters now crowd a channel that also carries
four RX buses. The region is not kept.

Cause and what follows
----------------------

The fanout limit is kept (commit 31dc87e), and so is the free placement of the banks (commit
dff33b2). The tiles, the mouth regions, the ingress bands and the higher density are not: their
scripts stay out of the repository. The banks' regions stay in the floorplan as the zones of the
budget, and the floorplan check no longer asks that the banks stand in them. A crossbar of these
proportions costs its wire whichever way it is sliced, and the placer's own arrangement of the
banks beat both fixed layouts and the regions. Neither outline routes yet. The next large item
is the control block, whose cells spread over three channels. Keeping them together needs either
room for about 74,000 um2 in one channel near the register port, which no channel has beside its
other cells (runs 52 and 53 tried the counters alone in the write channel, and lost), or a
read-back of the event counters that does not gather 512 count bits into one select, which is
an RTL change that no run has tried.

Not run
-------

- No run went past the global route after the tree, so the detailed router's figures on the
  new placement are not known.
- The tiles were not tried with the fanout limit of 40 (run 43 was stopped when run 41 had shown
  the limit's gain, to free its threads).
- The base outline was not tried with the mouth regions or the second tile layout.

.. image:: images/r51_base_congestion.png
   :width: 45%

.. image:: images/r50_revb_congestion.png
   :width: 45%

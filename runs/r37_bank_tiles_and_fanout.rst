Runs 37 to 46: slot bank tiles, mouth registers and the fanout limit
====================================================================

Runs 35 and 36 left the slot banks and the broadcast that feeds them with 46% of the global
route's guides. Runs 37 to 46 went after that share on the committed floorplan and the RTL of
commit 10629b7, all stopped at global route before the tree with 30 congestion iterations and
ideal clocks, each in a build folder of its own under ``/var/cache`` that started from the
synthesis, scan and floorplan of runs 35 and 36. Revision B was the judge, because it has the
less free area. Threads: 7 in runs 37 to 40, 5 from run 41 on.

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

Cause and what follows
----------------------

The fanout limit is kept (commit 31dc87e), and the tiles and the mouth regions are not: their
scripts stay out of the repository. The overflow after the change is still about nine tenths of
run 33's, so neither outline routes. A crossbar of these proportions costs its wire whichever way
it is sliced, and the placer's own arrangement of each bank beat both fixed layouts. The next
large items are the broadcast register's place between the two channels, which a region moves
only at the cost of the readers, and the control block (1,221 mm of guides in run 41, 16%), most
of it the read-back select of the 32 event counters.

Not run
-------

- No run went past global route, so the tree's and the detailed router's figures on the new
  limit are not known.
- The tiles were not tried with the fanout limit of 40 (run 43 was stopped when run 41 had shown
  the limit's gain, to free its threads).
- The base outline was not tried with the mouth regions or the second tile layout.

.. image:: images/r45_base_congestion.png
   :width: 45%

.. image:: images/r46_revb_congestion.png
   :width: 45%

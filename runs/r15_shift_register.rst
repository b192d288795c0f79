Runs 15 and 16: TX shift register
=================================

Both outlines with the RTL of commit 51784a6, in which each output's second slot-register bank
became a shift register and the egress lost its 16:1 select. Flow settings as in runs 11 and 12.
Synthesis gave 45,801 cells against 50,957, and 452,804 um2 after scan replacement against
466,999. The core shrank with the netlist, to keep 42% by the plan's definition.

The router's totals::

    base        Resource        Demand        Usage (%)    Total Overflow
    met1            153375        148549           96.85%   30395
    met2            173986        183979          105.74%   41734
    met3            189023        129410           68.46%    8923
    met4            118591         66797           56.33%    5629
    Total           634975        528735           83.27%   86681

    revb        Resource        Demand        Usage (%)    Total Overflow
    met1            132573        142388          107.40%   32757
    met2            152250        186498          122.49%   53295
    met3            166613        125100           75.08%    9037
    met4            104216         64739           62.12%    6232
    Total           555652        518725           93.35%  101321

.. image:: images/r15_base_congestion.png
   :width: 45%

.. image:: images/r16_revb_congestion.png
   :width: 45%

=========================  ===============  ===============  ===============  ===============
Figure                     Base, run 11     Base, run 15     Rev. B, run 12   Rev. B, run 16
=========================  ===============  ===============  ===============  ===============
Cells after synthesis      50,957           45,801           50,957           45,801
Cell area after scan       466,999 um2      452,804 um2      466,999 um2      452,804 um2
Overflow                   86,547           86,681           114,955          101,321
Demand / capacity          83.3%            83.3%            96.8%            93.4%
Wire length                5.33 m           5.12 m           5.46 m           5.05 m
=========================  ===============  ===============  ===============  ===============

The egress nets were about 16% of the global-route wire in run 11, but the shift registers took
most of that back. Their load multiplexers and the wider clock-gate nets sit in the slot banks,
and the core lost 3% of its area with the netlist, so the base overflow did not move. Revision B
gained 12%.

We read where the overflow lies in the base congestion report (the first 20,000 entries, 37,661
of the 86,681). 80% of it is over the SRAMs, in gcells whose capacity is zero on every layer
because the SRAM obstruction covers met1 to met4. The channels and strips are full, and the
router lays the rest straight across the macros. The guides of run 15 split by the driving unit:

========================================  ==========
Nets                                      Guides
========================================  ==========
Inside the slot banks                     44%
Inside the control registers              11%
Crosspoint to slot banks (broadcast)      9%
Inside the ingress units                  8%
Inside the crosspoint                     6%
Inside the readers                        5%
Everything else                           17%
========================================  ==========

Inside the slot banks, buffer trees are 106,000 guides, 18% of the whole. Traced back to their
roots, the broadcast registers drive 76,000 guides of buffered nets and the decoded source
selects of the slot registers 56,000. ABC maps each 4:1 select as four NAND2 and a NAND4 behind
a one-hot decode, 1,400 NAND2 a slot bank, and uses no MUX4. The control registers' event
counters stand in groups by counter type at the east end of both read channels, and their values
cross the east margin to the read multiplexer in the middle.

The demand has to fall by about a third before the channels can hold it. We have not found a
single change of that size. The next runs therefore take the design through the clock tree and
detailed routing as it stands, so that every later stage and the sign-off can run, while the
wire reductions above (a one-cell 4:1 select, and a read multiplexer per counter group) are
worked out.

Not checked: clock tree, detailed route, scan stitching, IR drop. Setup at placement in the base
(-3.131 ns) is on ``scan_en`` to the clock-gate test enables, which the flow times at the
functional clock and which placement does not repair.

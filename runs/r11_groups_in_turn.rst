Runs 11 and 12: groups read in turn, both outlines
==================================================

Both outlines with the RTL of the two-phase broadcast as reviewed: links 0 to 3 read at
``t0 + s`` and links 4 to 7 at ``t0 + SLOTS + s``, the combined ready flag registered. Flow
settings as in run 7. Netlist 50,957 cells, 466,999 um2 after scan replacement.

The core is 1,645.42 x 2,059.04 um in the base and 1,580.56 x 2,059.04 um in Revision B (a band
of 64.86 um), at 42.01% and 47.74% by the plan's definition. Placement met setup and hold in both
outlines with ideal clocks. The router's final reports::

    base        Resource        Demand        Usage (%)    Total Overflow
    met1            161522        153772           95.20%   30950
    met2            177791        187745          105.60%   42289
    met3            197240        134690           68.29%    7687
    met4            121620         71973           59.18%    5621
    Total           658173        548180           83.29%   86547

    revb        Resource        Demand        Usage (%)    Total Overflow
    met1            140870        152441          108.21%   36196
    met2            156647        200798          128.19%   60981
    met3            174181        134835           77.41%   10034
    met4            105960         70926           66.94%    7744
    Total           577658        559000           96.77%  114955

.. image:: images/r11_base_congestion.png
   :width: 45%

.. image:: images/r12_revb_congestion.png
   :width: 45%

=========================  ===============  ===============
Figure                     Base (run 11)    Revision B (12)
=========================  ===============  ===============
Placement setup WNS        +0.561 ns        +0.869 ns
Placement hold WNS         +0.034 ns        +0.048 ns
Overflow                   86,547           114,955
Demand / capacity          83.3%            96.8%
Wire length                5.33 m           5.46 m
Setup WNS after grt        -7.729 ns        -2.175 ns
=========================  ===============  ===============

Reading the groups in turn instead of in alternate cycles left the congestion where run 8 had it.
The worst paths after global route start at the register port's held address and end at the
mapping read-back registers in the slot banks (base, 11 cells) or at the counters (Revision B, 14
cells). They cross the die through the congested regions, and the detours lengthen them.

What we will try next, in this order, each judged at global route:

- Open the write channels and margins to the placer. They hold 9 to 19% of their area in cells
  and the router has room there, while the strip, the read channels and the gap are full.
- Send the on-air slot-register bank to the TX port as a shift register, which removes the 16:1
  select of 480 bits in each egress (10,048 cells in all) and its wires to the slot banks.
- Register the held address and write data of the register port once in each read channel, so
  that the mapping and counter paths stop crossing the die in one cycle.

Not checked: clock tree, detailed route, scan stitching, IR drop.

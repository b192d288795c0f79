Run 8: two-phase broadcast
==========================

Base outline, RTL with the crosspoint broadcast carried in two phases of 124 bits and 4:1 slot
selects (links 0 to 3 and 4 to 7 read in alternate cycles, a schedule that the design review
then replaced by reading the groups one after the other, with the same bus and selects). Same
flow settings as run 7.

Synthesis gave 50,843 cells against 71,127 and 466,326 um2 after scan replacement against
546,057, so the 42% rule gave a smaller core, 1,646.80 x 2,056.32 um. The router's final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            163095        154170           94.53%             7 /  3 / 28614
    met2            179608        192916          107.41%             3 / 10 / 41576
    met3            198432        141460           71.29%             8 /  2 / 8817
    met4            122686         73332           59.77%             1 /  4 / 5197
    Total           663821        561878           84.64%            19 / 19 / 84204
    [INFO GRT-0018] Total wirelength: 5460094 um

.. image:: images/r08_base_congestion.png
   :width: 45%

=========================  ===============  ===============
Figure                     Run 7            Run 8
=========================  ===============  ===============
Cells                      71,127           50,843
Cell area after scan       546,057 um2      466,326 um2
Core                       1,692 x 2,113    1,647 x 2,056
Overflow                   158,806          84,204
Demand / capacity          100.0%           84.6%
Wire length                7.41 m           5.46 m
Setup WNS at placement     +0.484 ns        -1.460 ns
=========================  ===============  ===============

The overflow halved, but the design still does not route. met1 and met2 carry the overflow
(94.5% and 107.4%) while met3 and met4 are at 71% and 60%, and the map is still saturated over
the west strip, the read channels and the gap.

The placement's worst path was new: the eight ingress ready flags, ANDed at the top and carried
across the die into the register port and the counter clears (-1.46 ns, 14 cells). The combined
flag is now registered. After global route the worst paths run from the register port's held
address to the mapping read-back registers of the slot banks (-11.2 ns, 11 cells), lengthened by
detours around the congestion.

Runs 22 to 25: second full pass, and where the wire goes
========================================================

Runs 22 (base) and 23 (Revision B) rebuilt both outlines from a clean build folder on the frozen
RTL (commit 6d0bd4d), with the tree script of commit 2d95c1f (slew repair with ``scan_mode`` free,
the TX branches as built, distinct trunk net names), which had not run before. The route is a
trial past overflow (``ROUTE_PAST_OVERFLOW=1``) stopped after the detailed router's iteration 0
(``ROUTE_END_ITERATION=0``), one iteration fewer than runs 20 and 21, so that both outlines
reached GDS and a full ``signoff run`` in one session. Threads: 7 up to the tree, 6 from the
route on, both outlines side by side.

Flow figures
------------

=================================  ================  ================
Figure                             Base (run 22)     Rev. B (run 23)
=================================  ================  ================
Setup WNS after placement          +0.387 ns         +0.650 ns
Overflow before the tree           88,358            119,980
Wire length before the tree        5.11 m            5.37 m
Setup WNS after the tree           -0.020 ns         +0.073 ns
Hold WNS after the tree            -0.071 ns         -0.137 ns
Overflow after the tree            102,486           143,070
Setup WNS with global routes       -5.408 ns         -6.140 ns
Detailed route, iteration 0        373,987           499,529
Setup WNS after detailed route     -7.153 ns         -8.620 ns
Hold WNS after detailed route      -0.555 ns         -1.719 ns
Antenna nets (router's check)      882               901
=================================  ================  ================

The clock reports (``6_cts_clock.txt``) give the insertion delay and spread of ``clk``::

    base   ss  mean 5.386 ns, earliest 1.717 ns, latest 5.871 ns, without TX spread 0.783 ns
           ff  mean 2.104 ns, earliest 0.694 ns, latest 2.332 ns, without TX spread 0.302 ns
    revb   ss  mean 5.455 ns, earliest 1.694 ns, latest 6.388 ns, without TX spread 1.366 ns
           ff  mean 2.137 ns, earliest 0.687 ns, latest 2.538 ns, without TX spread 0.563 ns

and the port registers of run 22::

    port registers   count corner  earliest    mean  latest  worst offset  beyond 0.5 ns
    rx                 272 ss       5.443   5.538   5.716         0.330              0
    tx                 272 ss       1.717   1.742   1.760        -3.668            272
    tx                 272 ff       0.694   0.713   0.727        -1.410            272
    tim                 21 ss       5.088   5.441   5.464        -0.297              0

The TX branches as built now reach the TX port registers at 1.74 ns at ss (2.22 ns in run 20),
which leaves more of the TX budget.

Where the wire goes
-------------------

We read the global route of run 22 before the tree (``5_grt.odb``, ``5_grt_congestion.rpt``).

- The router's layer table shows met1 at 94% and met2 at 105% of their derated capacity while
  met3 and met4 stand at 70% and 59%. The imbalance comes from where the overflow lies. Of the overflow in
  the first 20,000 entries of the congestion report, 85% lies in GCells with no capacity, which
  are those over the SRAMs, and 60% of that more than 50 um inside an SRAM. The router lays the
  wires that the channels cannot hold straight across the SRAMs, in both directions and evenly
  along the columns.
- By driver, the slot banks hold 29% of the guide length, the links' ingress, reader and egress
  units 23%, the control registers 12% and the scan enable tree 5%. No single group of nets
  stands out among those laid over the SRAMs.
- Each slot bank has 2,110 cells and 30,941 um2 after scan replacement, so the four banks of a
  read channel need 124,000 um2, which is 71% of the channel's 173,500 um2 before the capture
  and broadcast registers. At the placement density of 0.65 the placer cannot keep a bank in its
  channel. It puts about half of each bank into the west strip, so the select, capture and gated
  clock nets of one slot register run up to 1.6 mm, part of it over the SRAMs.

Two runs tested that reading at global route, each in a separate build folder.

- Run 24 gives the read channels more height (channel shares 0.05, 0.35, 0.20, 0.35, 0.05 in
  place of 0.08, 0.32, 0.20, 0.32, 0.08). The wire length fell by 4.5%, but the overflow did not.
- Run 25 also holds each slot bank to a quarter of its read channel during global placement
  (an exclusive region per bank, shares 0.05, 0.37, 0.16, 0.37, 0.05, density 0.70). The banks
  stayed whole and setup with global routes came to -0.412 ns, but the read channels filled to
  70% and the overflow rose by a third.

=================================  ==========  ==========  ==========
Figure (base, before the tree)     Run 22      Run 24      Run 25
=================================  ==========  ==========  ==========
Overflow                           88,358      87,242      116,507
Demand / capacity                  83.2%       78.9%       86.6%
Wire length                        5.11 m      4.89 m      5.31 m
met1 usage                         94.5%       89.3%       103.7%
Setup WNS after placement          +0.387 ns   +0.688 ns   +1.455 ns
Setup WNS with global routes       -3.136 ns   -1.601 ns   -0.412 ns
=================================  ==========  ==========  ==========

.. image:: images/r22_base_congestion.png
   :width: 45%

.. image:: images/r25_base_congestion.png
   :width: 45%

Spread out, the banks' own nets grow long. Packed, the read channels overflow locally. Either way
the demand is above what met1 to met4 give in the free area of this floorplan, and neither change
is kept. The global placer of this OpenROAD build counts every placement blockage inside each
region, wherever the blockage lies (region utilization 2,199% with the write-channel blockages,
76.9% without), so run 25 lifted those blockages during global placement.

Sign-off
--------

``signoff run -D outline=OUTLINE`` ran once for each outline with every check, mode and corner,
both side by side from ``scripts/run_signoff.sh`` (``build/signoff/run-OUTLINE.log``), and wrote
its figures to ``runs/signoff.csv`` with ``--record``. A first pair of runs was stopped after
the base run's ``sdc`` check failed on a shift SDC that timed the TX outputs against the clock
pin (below), and both were started again on the committed SDC.

These checks pass in both outlines: lock, rebuilt, design, size, structure, equiv, rtl,
crossings, bench (16 of 16), coverage, mutants, gatesim (24 of 24), placement, macros, grid,
parasitics, corners, sdc, constrained, exceptions, power and ir. The table gives the figures of
the rest.

==============  =========================================  =========================================
Check           Base (run 22)                              Revision B (run 23)
==============  =========================================  =========================================
ir (pass)       0.144% VDD, 0.128% VSS                     0.176% VDD, 0.156% VSS
routing         53,538 shorts, 30,080 other violations     77,987 shorts, 33,313 other violations
antenna         882 nets                                   901 nets
lvs             1,031 shorts, 296,375 wires touching       927 shorts, 378,432 wires touching
                the SRAMs' inner met1                      the SRAMs' inner met1
drc             145,887 markers in 21 rules                170,108 markers in 24 rules
setup           -7.153 ns at ss, 797 endpoints             -8.620 ns at ss, 811 endpoints
hold            -0.555 ns at ss, -0.204 ns at ff           -1.719 ns at ss, -0.671 ns at ff
recovery        -2.825 ns at ss                            -1.352 ns at ss
shift hold      -3.646 ns at ``tx_data`` outputs           -4.305 ns at ``tx_data`` outputs
port skew       0.775 ns on 7 of 306                       0.818 ns on 153 of 305
clock slew      524 ps at tt, 113 pins                     2,346 ps at tt, 342 pins
slew, cap       8,635 and 872 at ss                        10,635 and 915 at ss
==============  =========================================  =========================================

Worst paths of run 22 (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``)::

    setup ss  -7.153  u_port/command_address[0] -> gen_channel[1].gen_output[5].u_slot_bank/read_entry[5]
    setup ff  +1.855  rx_hf[5] -> gen_link[5].u_ingress/port_hf
    hold  ss  -0.555  gen_link[2].u_egress/tx_data[29] -> gen_link[2].u_ingress/stage_word[22]/SCD
    hold  ff  -0.204  gen_output[2].u_slot_bank/gen_slot[6].shift_data[19] -> gen_slot[6].data[21]/SCD
    recovery  -2.825  u_crosspoint_reset/stages -> u_crosspoint/gen_channel[0].hf_delay[3]/RESET_B

Worst paths of run 23::

    setup ss  -8.620  gen_channel[1].start_delay[15] -> gen_output[7].u_slot_bank/gen_slot[0].shift_valid
    setup ff  +1.729  rx_hf[5] -> gen_link[5].u_ingress/port_hf
    hold  ss  -1.719  gen_output[5].u_slot_bank/gen_slot[4].valid -> gen_slot[0].valid/SCD
    hold  ff  -0.671  gen_output[5].u_slot_bank/gen_slot[0].gen_entry[1].entry[6] -> gen_slot[0].valid

In the base, the worst setup path is the mapping read-back, from the register port's command address through
the entry select of a slot bank on the far side of the die. The hold misses at ss are scan hops
from a TX port register, which hangs on the early branch, into a flop of the main tree. The
recovery miss is the crosspoint's reset tree, whose buffers follow the detours (2.4 ns in one
wire buffer). In Revision B the worst setup path carries the TX frame start to the shift
registers of an output at the far end of its channel, and the hold misses at ss and ff lie
inside one slot bank, between registers behind different clock gates. We did not read the
clock arrivals behind those two misses further.

The first base run had the TX outputs of shift mode timed against the clock pin. signoff's
``sdc`` check then failed::

    fail output_delay/shift: tx_bf[0], tx_bf[1], tx_bf[2] and 269 more: [6.7, 26.7] ns against
    the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 20)

The shift limits hold every port to the clock's mean arrival, so the SDC keeps that reference and
the shift-mode output hold of ``tx_*`` stays open under slack.

.. image:: images/r22_base_ir_vdd.png
   :width: 30%

.. image:: images/r23_revb_ir_vdd.png
   :width: 30%

The IR maps are drawn by ``scripts/ir_map.py`` from signoff's ``VDD.voltage.csv`` of each run
(blue no drop, red the worst: 2.59 mV base, 3.17 mV Revision B).

Not run or not checked: the ECO repair and antenna repair, which a trial past overflow leaves
out; the detailed router's iterations after the first.

Runs 20 and 21: first full pass
===============================

Both outlines with the frozen RTL (commit 6d0bd4d), the scan chains stitched after global
placement, the clock tree of commit f2e3242, and a route that goes on past the global-route
overflow (``ROUTE_PAST_OVERFLOW=1``) with the detailed router stopped early
(``ROUTE_END_ITERATION=1``, which ran iterations 0 and 1). Antenna repair and the ECO repair are
left out of such a trial, because their incremental global route does not finish on this much
overflow. Threads: 6 for each outline, both side by side.

Placement and tree
------------------

Stitching made eight chains, seven of 1,330 or 1,331 ``clk`` flops and one of 83 ``reg_clk``
flops (``build/OUTLINE/reports/scan_chains.txt``), and placement still met setup with ideal
clocks (+0.387 ns base, +0.650 ns Revision B).

The tree follows the plan: a spine of ``clkbuf_16`` up the west strip from the south ``clk``
pin, a branch for each channel band, split into the strip and the east part and into plain and
gated sinks, and the TX port registers fed early from the root. The clock report
(``6_cts_clock.txt``) gives::

    base   clock clk, 9314 registers
      ss  mean 5.399 ns, earliest 2.195 ns, latest 5.871 ns, spread 3.676 ns
          without the TX port registers: earliest 5.088 ns, latest 5.871 ns, spread 0.783 ns
      ff  mean 2.109 ns, earliest 0.863 ns, latest 2.332 ns, spread 1.469 ns
          without the TX port registers: earliest 2.029 ns, latest 2.332 ns, spread 0.302 ns

    port registers   count corner  earliest    mean  latest  worst offset  beyond 0.5 ns
    rx                 272 ss       5.443   5.538   5.716         0.316              0
    tx                 272 ss       2.195   2.219   2.238        -3.204            272
    tx                 272 ff       0.863   0.880   0.895        -1.247            272
    tim                 21 ss       5.088   5.441   5.464        -0.311              0
    reg_in              79 ss       1.932   1.959   2.008         0.048              0

The TX port registers arrive at 2.2 ns at ss, inside the 2.4 ns of the TX budget, and are listed
under ``[[timing.offset]]`` with their reason. Every other port register lies within 0.5 ns of
its clock's mean. The spread of the other sinks is 0.78 ns at ss in the base and 1.37 ns in
Revision B, where the strip is 63 um narrower.

================================  ===============  ===============
Figure                            Base (run 20)    Rev. B (run 21)
================================  ===============  ===============
Setup WNS after the tree          -0.020 ns        +0.049 ns
Hold WNS after the tree           -0.137 ns        -0.242 ns
Overflow after the tree           102,610          142,569
Setup WNS with global routes      -4.540 ns        -7.017 ns
Detailed route, iteration 0       385,934          504,023
Detailed route, iteration 1       276,794          stopped at 40%
Setup WNS after detailed route    -5.171 ns        not reached
Hold WNS after detailed route     -0.070 ns        not reached
Time of the route stage           8,818 s          stopped at 7,800 s
================================  ===============  ===============

Cause and what follows
----------------------

The clock nets add their wire to the global route, and the overflow rose from 79,892 (run 17) to
102,610 in the base and from 110,155 to 142,569 in Revision B. The detailed router cannot finish
such a route: two iterations took 2 h 27 min in the base and left 276,794 violations. We stopped
Revision B in its second iteration, because its finish and sign-off could not have run in the
time left, and took the base alone on to the finish stage and the sign-off. The timing after
detailed routing is that of the detours that the congestion forces.

The routing target is missed in both outlines. Runs 8 to 19 give the attempts, and the
cause is the wiring of the crosspoint in the channels between the SRAMs. No change that we found
takes a third out of the demand, which is what routing needs.

Sign-off of the base outline
----------------------------

``signoff run -D outline=base`` ran in parts, each with its own ``--out``: the layout, logic and
timing checks on the finished database, then the checks that read its netlist again after a fix
(below), with gate-level simulation, DRC and LVS. The bench, coverage and mutants run in CI on
the same RTL.

The first part stopped every check that reads the netlist that signoff writes from the database
(equiv, rtl, structure, crossings, power, ir)::

    final.v:42298: ERROR: Cannot add cell `\clk_branch_middle_write_east_gated' because a
    signal with the same name was already created

The tree script named each trunk net after its buffer, which Verilog does not allow. We renamed
the 31 nets in the finish stage (by hand on this database, and in ``finish.tcl`` for later runs),
gave the tree script distinct net names, and ran the checks again on the renamed database,
the netlist checks with gate-level simulation, DRC and LVS in one run and the layout and timing
checks in another. The table gives these second runs. Timing moved a little (setup -5.171 to -5.442 ns)
because the trunk nets now have parasitics. ``runs/signoff.csv`` holds the figures of the
layout and timing part, written with ``--record``.

==============  ========  ================================================================
Check           Verdict   Figure (base, run 20, renamed database)
==============  ========  ================================================================
size            pass      35,759 cells
placement       pass      42,846 cells placed, taps in every row
macros          pass      eight SRAMs inside the die, on the grid
grid            pass      every supply pin on a net that can be fed
corners         pass      12 of 12
sdc             pass      23 of 23
constrained     pass      19 of 19
exceptions      pass      3 of 3
rebuilt         pass      IR feed points as generated
routing         fail      44,730 shorts; 23,809 router violations left in its own count
antenna         fail      918 nets over the ratio (antenna repair left out)
parasitics      pass      every loaded net at three corners, after the renaming (19 to 21
                          trunk nets had none before it)
structure       pass      6 of 6, after the renaming
equiv           pass      6 of 6, final netlist against the synthesized one
rtl             pass      6 of 6, final netlist against the RTL
crossings       pass      7 of 7, with the five ``[[crossing]]`` entries added after the
                          first try listed eight unlisted crossings
gatesim         pass      24 of 24, both netlists, three random starts and all ones
power           pass      4 of 4 (an estimate: typical SRAM model plus 1.6 mW a macro)
ir              pass      0.14% on VDD, 0.13% on VSS, at 270 feed points a net
lvs             fail      962 shorts, 283,775 wires touching the SRAMs' inner met1
drc             fail      115,925 markers of the kit's KLayout deck (signoff's verdict had not
                          come out when this record was written)
slack           fail      setup -5.442 ns at ss, 835 endpoints; TX output setup -0.250 ns;
                          hold -0.693 ns at ss, -0.278 ns at ff; recovery -0.865 ns; shift
                          output hold -3.191 ns on ``tx_data``
clocks          fail      port skew 0.685 ns on 98 of 306 port registers (0.5); clock slew
                          446 ps at tt on 156 pins (150)
electrical      fail      8,394 slew and 838 capacitance misses at ss
==============  ========  ================================================================

.. image:: images/r20_base_ir_vdd.png
   :width: 30%

The IR map is drawn from signoff's ``VDD.voltage.csv`` by ``scripts/ir_map.py`` (blue no drop,
red the worst, 2.58 mV, in the middle of the channels). The worst setup path starts at the active mapping bank and ends at a slot bank's read-back
register, 14 cells deep, and its wire follows the detours of the congested route. The slew
misses are on the reset trees and the broadcast, whose routes take the same detours, and the
ECO repair is left out of a trial past overflow.

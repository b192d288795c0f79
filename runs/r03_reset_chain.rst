Run 3: core reset as a chain of buffers
=======================================

First placement of the base outline on the full RTL (71,070 cells, 544,204 um2 after scan
replacement), without timing-driven placement.

The setup report at ss showed one failing group, the recovery checks of the core reset::

    setup WNS -5.164 ns, TNS -3,415.8 ns (ss); hold WNS +0.048 ns
    [INFO RSZ-0037] Found 2 long wires.
    [INFO RSZ-0038] Inserted 968 buffers in 1023 nets.

The single reset synchronizer drove about 9,000 asynchronous reset pins spread over the whole
die. ``repair_design`` fixed the long wire as a chain of 25 ``buf_16`` cells, 11.9 ns from
``rst_n`` to the last flop. Every clock-to-clock path had at least +0.769 ns
(``gen_link[6].u_ingress/ready`` to a counter in ``u_control``, 16 cells).

The RTL now gives each unit a one-stage copy of the synchronized reset beside it
(``reset_synchronizer`` with ``STAGES = 1``), all released in the same cycle. The bench passed
unchanged.

=====================  ==================  ==================
Figure                 Run 3               Run 5 (after fix)
=====================  ==================  ==================
Setup WNS at ss        -5.164 ns           +0.484 ns
Setup TNS at ss        -3,415.8 ns         0
Hold WNS at ff         +0.048 ns           +0.048 ns
=====================  ==================  ==================

Run 4 in between still failed by -9.178 ns, because the flow's own SDC left ``scan_mode`` free
and timed the reset bypass of every local copy from a port with 4.96 ns of input delay, and
``repair_design`` had used ``clkdlybuf4s15_1`` delay cells (1.5 ns each) as fanout buffers. The
flow SDC now holds ``scan_mode`` at 0 (it is static in every test, and the shift mode's sign-off
times the bypass at 50 ns), and delay cells are not used before the clock tree.

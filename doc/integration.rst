IQ crosspoint integration notes
===============================

These notes are for the hub's chip integration. The block is one flat hard macro,
``iq_crosspoint``, with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` inside. Ports and registers
are specified in the IQ crosspoint interface note, and the floorplan in the IQ crosspoint
floorplan note.

Hand-off views
--------------

For each outline (base and Revision B) the block is handed over as GDS, a gate-level netlist,
extracted parasitics (SPEF) at the slow and fast corners, a LEF abstract, Liberty timing models
at ss, tt and ff, the SDC of each mode and the pin order. The views are built by the project's
Makefile from the routed database. They are not in the repository, and none of them exists yet:
the current state is global route (see the README's status).

Pins
----

- West edge: RX and TX link buses on met3, in link order with link 0 at the north. Each link's RX
  bus lies beside its TX bus. The order is ``flow/pin_order.txt``.
- East edge: register port with ``reg_clk``, timing inputs and status on met3, spread over about
  150 um around the middle write channel.
- South edge: ``clk``, ``rst_n`` and the scan ports on met2, under the west strip.

In Revision B the east-edge pins keep their order and north-south positions and move west with
the edge. All other pins keep their exact positions, so the framers' and the clock's routing at
the top does not change between the outlines.

Clocks and resets
-----------------

- ``clk`` is the 80.64 MHz core clock, locked to the line rate. ``reg_clk`` is the 25 MHz
  register-port clock, asynchronous to it. The block synchronizes everything that crosses.
- ``rst_n`` and ``reg_rst_n`` may be asserted at any time, asynchronously. Each is released inside
  the block through its own synchronizer. A core reset alone leaves the register port running,
  and a register-port reset alone leaves traffic running.
- After a core reset the block clears its buffers for about 515 cycles, locks at the next
  ``tim_strobe``. A link carries data only from 64 BFs after its first HF strobe, which gives
  its BF number, and a link that loses its BF strobes waits for the next HF strobe again.

Timing at the boundary
----------------------

The budgets are the specification's, timed at the port against the clock as the table says.

=================  ==============  ============  ==============================================
Ports              Clock           Delay         Timed against
=================  ==============  ============  ==============================================
``rx_*``           ``clk``         8.1 ns in     mean clock arrival at the block's registers
``tx_*``           ``clk``         8.1 ns out    the ``clk`` pin (insertion delay counts)
``tim_*``          ``clk``         5.6 ns in     mean clock arrival
``stat_*``         ``clk``         6.2 ns out    mean clock arrival
``reg_*``          ``reg_clk``     16 ns         mean clock arrival
``scan_*``         either          40%           mean clock arrival, 50 ns in shift
=================  ==============  ============  ==============================================

Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs see 20 fF. The TX framers must
sample TX against the clock at the block's pin, because the budget already includes the block's
clock insertion delay.

Test
----

``scan_mode`` must be held low in functional mode and high for scan, where it hands the internal
resets to the reset pins. ``scan_en`` selects shift and opens every clock gate. There are eight
chains. Chain 7 holds the ``reg_clk`` flops alone and is timed against ``reg_clk``, chains 0 to 6
against ``clk``, and chains 0 to 6 differ in length by one flop at most. The chains are stitched by location after global
placement, so their order is not fixed across runs, and ``build/OUTLINE/reports/scan_chains.txt``
gives each chain's first and last flop.

Power
-----

The grid is met1 rails, met4 vertical straps and met5 horizontal straps. The hub's ring must
connect at the ends of the met5 straps on the west and east edges and of the met4 straps on the
north and south edges, which are the block's supply pins. Signals use met1 to met4 only, so the
top may route over the block on met5 only where it avoids the straps. The static drop inside the
block is budgeted at 3% per rail with 6 mW per SRAM. The drop in the hub's own grid adds to it.

Caveats
-------

The SRAM has only a typical Liberty view. Its timing at ss and ff is the typical view with a 10%
derate, and its power at sign-off is the typical figure plus 1.6 mW per instance. Both are
estimates.

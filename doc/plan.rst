IQ crosspoint plan
==================

The IQ crosspoint is the fronthaul switch of an eight-link CPRI hub for distributed-antenna and
small-cell clusters. The hub's framers terminate eight CPRI option-3 links (2457.6 Mbit/s) and
exchange antenna-carrier (AxC) containers with the block. A container is one sample, 15-bit I
and 15-bit Q. Control words stay in the framers.

Each link's containers are written into an alignment buffer of its own. A hyperframe timer locks
to the hub's timing strobe and reads all eight buffers in step, each at a programmed delay that
lines up links with different fiber delays. The crosspoint then fills each output slot from any
input link and slot, and one input slot can feed any number of output slots. Eight egress units
send the frames out. CPRI delay calibration needs a constant internal delay, so the pipeline has a
fixed length and the delay registers are the only variable part.

The block runs on one 80.64 MHz core clock (``clk``), locked to the line rate. The register port
has its own 25 MHz clock (``reg_clk``). Together with this plan, the IQ crosspoint interface note
is the specification of the block. It gives everything that is seen at the ports and registers.

The design is one flat level, ``iq_crosspoint``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. If the timing and management block's holdover
channel is approved, Revision B re-implements the frozen netlist in an outline narrowed from the
east edge.

Parameters and rates
--------------------

=============================  =========================================================
Quantity                       Value
=============================  =========================================================
Core clock                     80.64 MHz (12.4 ns)
Basic frame (BF)               21 cycles (260.4 ns)
Hyperframe (HF)                256 BFs (5,376 cycles, 66.67 us)
Container                      30 bits, ``{I[14:0], Q[14:0]}``, with odd parity
``SLOTS``                      8 routable containers per link and BF
Throughput                     ``8 x SLOTS`` containers per BF over the eight links (64)
Buffer per link                64 BFs of ``SLOTS`` words (16.7 us)
=============================  =========================================================

``SLOTS`` moves the size of the block most. The requirements plan it at 8 and accept 6 to 10 once
trial synthesis gives the area. With a buffer word addressed as ``{bf_index[5:0], slot[2:0]}``,
one 512-word SRAM holds 64 BFs and ``SLOTS`` can be 6, 7 or 8. With 9 or 10 the slot field needs
four bits and the index keeps 32 BFs (8.3 us). Even a packed address would hold only 51 BFs
(13.3 us). ``SLOTS`` stays in the range 6 to 8, because both are well short of the 16 us of delay
spread. If the design at 8 comes out far from the planned 37,000 cells, the planned size is
corrected instead.

Units
-----

========================  =====  ========  ========  ==================================================
Module                    Count  Planned   Measured  Job
========================  =====  ========  ========  ==================================================
``link_ingress``          8      3,000     4,840     RX port register, parity check, slot and BF index,
                                                     buffer clear after reset, buffer write
``buffer_sram``           8      macro     macro     SRAM wrapper. Port 0 writes, port 1 reads
``buffer_reader``         8      1,200     3,136     Read address, capture after the falling edge,
                                                     parity and empty check
``stream_merge``          4                          Aligned stream register of the two readers in one
                                                     SRAM column of a read channel
``frame_timer``           1      300       496       Lock to the timing strobe and frame number, BF and
                                                     HF count, read schedule, bank swap point
``crosspoint``            1      12,000    18,224    Mouth and broadcast registers of each read
                                                     channel, mapping tables in two banks, one
                                                     ``slot_bank`` per output with its slot
                                                     registers and TX shift register
``link_egress``           8      2,400     2,536     Sequencer, TX parity, TX port register, TX
                                                     strobes
``control_registers``     1      3,500     6,001     Register map, master of the register ring,
                                                     timer counters, alarms, status
``link_register_stop``    16                         One stop of the register ring: the ingress's
                                                     three counters, or the reader's delay, enable,
                                                     status and hazard counter
``register_port``         1      200       291       Four-phase handshake on ``reg_clk``, crossing to
                                                     ``clk``
``source_select``         72                         One ``sky130_fd_sc_hd__mux4`` per bit of a 4:1
                                                     select, in the slot banks and the link counters
``shift_select``          64                         One ``sky130_fd_sc_hd__mux2`` per bit of a TX
                                                     shift register stage's load or shift select
``frame_control``         8                          Frame start and shift controls of one slot bank
``clock_gate``            306                        ``sky130_fd_sc_hd__sdlclkp`` wrapper
``synchronizer``          2                          Two-flop synchronizer
``reset_synchronizer``    30                         Asynchronous assertion, synchronous release
========================  =====  ========  ========  ==================================================

The planned counts are the plan's estimates for ``SLOTS = 8``, about 23,000 cells before
buffering against the planned 37,000. The measured counts are from the netlist entering
placement of runs 17 and 18 (ORFS with ``ABC_AREA``, scan-replaced, buffers included, all
instances of a unit together, reset synchronizer copies not shown). The whole design is 35,759
cells, 0.97 times the planned 37,000, the requirements' estimate. The first
synthesis of the two-phase design gave 50,957 cells, and two later changes took it down. The TX
shift register replaced the egress select (45,801 cells), and the ``source_select`` wrapper
maps each 4:1 select to one MUX4 cell, where ABC had used four NAND2, a NAND4 and a one-hot
decode (35,759 cells, the same area).

The RTL of the second floorplan (one transport register per read channel, one broadcast register
per cluster, frame controls in every slot bank and a registered table read) comes to 35,773
cells and 446,519 um2 after scan replacement (``make scan``, before placement). The crosspoint
has 18,360 cells and the control registers 5,879, and the other units are unchanged. No run of
the flow has placed this netlist yet.

With the link counters moved into the links, the netlist comes to 36,572 cells and 453,435 um2
after scan replacement. The control registers fall to 1,279 cells (10,907 um2), and the eight
``link_counters`` units take 5,399 cells (44,186 um2), 675 cells and 5,523 um2 for each link. The
799 cells added are mostly the 4:1 read-back select and the read-back register of every link,
which replace the single 32:1 select of the control block. In global routing this netlist cut
the overflow from 39,746 to 22,669 in the base and from 53,127 to 35,775 in Revision B. Its area
gave a base die of 3,396,510 um2, over the specification's limit of 3,395,600 um2.

Two changes then took the area back under that limit. The links of each pair share one
read-back register (``counter_read_back``), and the 4:1 select over a link's counts goes through
``source_select``, where ABC had used about nine cells a bit. The netlist comes to 35,556 cells
and 450,917 um2 after scan replacement. The eight ``link_counters`` units take 4,180 cells
(39,032 um2), the four ``counter_read_back`` units 276 cells (2,738 um2) and the control
registers 1,126 cells (10,375 um2). Sized as in Outline below, the base die is 1,648.64 x
2,056.32 um (3,390,131 um2) and Revision B, with a band of 137 sites, 1,585.62 x 2,056.32 um
(3,260,542 um2 against 3,265,900 um2). No run of the flow has placed this netlist yet.

The RTL of the third floorplan (column streams, a broadcast register at each channel mouth and
a named MUX2 cell for every bit of the shift selects) comes to 34,822 cells and 443,920 um2 after
scan replacement, against 35,568 cells and 451,135 um2 for the RTL before it (``make scan`` on
both). The readers fall to 2,888 cells and the crosspoint to 17,356, and the four
``stream_merge`` units take 524 cells (4,825 um2). Synthesis no longer buffers each slot bank's
load net, which now drives the shift select cells, so repair after placement will add those
buffers. No run of the flow has placed this netlist yet.

``SLOTS`` stays at 8. At 6 a synthesis of the first RTL gave 55,886 cells against 71,078 at 8,
still far from 37,000, and the specification's throughput goal of 64 containers per BF over the
eight TX links needs ``8 x SLOTS = 64``.

Pipeline
--------

On the ingress side the RX port register samples a slot at edge ``e0``. The ingress stage in the
west strip follows at ``e1``, the transport stage beside the SRAM's port-0 pins at ``e2``, and the
SRAM latches the write at ``e3``. All eight links have the same three stages.

On the read side, ``t = 0`` is the edge at which the timer starts the read of slot 0 of a BF (the
first aligned read). The links are read in two groups, one after the other: links 0, 1, 4 and 5
(group 0) at ``t = 0`` to ``SLOTS - 1``, then links 2, 3, 6 and 7 (group 1) at ``t = SLOTS`` to
``2 SLOTS - 1``. The group of a link is bit 1 of its number, so each group takes two links from
each read channel. Slot ``s`` of group ``g`` moves through the stages below, with
``u = g SLOTS + s``. Each link's slots are read in consecutive
cycles from its own slot-0 read, as in a single group, so a link that re-phases after that read
writes every word of the BF after it has been read.

=========  ============================================================================
Edge       Stage
=========  ============================================================================
``u``      SRAM latches the port-1 read address of slot ``s``
``u + 1``  Capture register beside the SRAM (read data comes after the falling edge)
``u + 2``  Aligned stream register of each SRAM column in each read channel (parity, empty
           flag, alignment and distance check), 31 bits
``u + 3``  Mouth register of each read channel, its two column streams (62 bits) and the
           schedule controls
``u + 4``  Broadcast register at each read channel's mouth, which drives the stack's trunk
           (62 bits, 124 over both channels)
``u + 5``  Slot register ``(o, j)`` of each output slot mapped to this input slot
=========  ============================================================================

The last slot is in its slot register at ``2 SLOTS + 4``. At ``2 SLOTS + 5`` all slot registers of
an output are copied into that output's shift register, which then moves one slot per cycle
towards the egress. The egress select register takes the head of the shift register at ``2 SLOTS
+ 6``, and slot 0 leaves the TX port register at ``2 SLOTS + 7``. Slot ``j`` follows ``j`` cycles
later. The slot registers and the shift register are the two buffers of each output slot. For
``SLOTS = 8`` the copy is at edge 21 and the next BF's first capture at edge 26, so a BF is
captured while the previous one is shifted out (edges 21 to 28), and the two never meet.

Every slot bank times the copy itself. It starts a 2 SLOTS delay line when group 0's slot 0
leaves the broadcast register, keeps that BF's HF flag, and drives the shift register and its
output's frame start and HF flag to the egress. In run 22 one copy of these controls in each
read channel drove four banks, and in Revision B (run 23) the worst setup path (-8.62 ns) ran
from it to the shift registers of an output at the far end of its channel. With a copy in each
bank, no control net of the copy leaves its bank.

The slot banks stand as one stack in the west strip, outputs 0 to 7 from the north. In each read
channel the two readers of an SRAM column face each other across the channel and belong to
different groups, so at most one of them captures a word in any cycle. One aligned stream
register per column takes the word of the reader that captured, with its valid bit, and each
reader keeps its own hazard and buffer parity events. The column streams follow the order of the
source select, ``{link[2], link[0]}``, so no stage after the readers selects by group.

Each read channel has a mouth register at its west end, which takes the channel's two column
streams with the slot index, the group, the HF flag and the bank select beside them. The
broadcast register after it holds the 62 stream bits and its own copy of the eight controls, and
drives the trunk north and south through the stack. Every bank takes both channels' streams.
Banks 0 to 3 take their controls from read channel 0's broadcast register and banks 4 to 7 from
read channel 1's. The two channels' equal control registers carry the keep attribute, because
synthesis would otherwise merge them into one register far from both mouths.

The broadcast carries four links' 30-bit containers and valid bits (124 bits) in each cycle. Each
slot register selects 4:1 by bits 2 and 0 of the source link and captures when the broadcast's
group equals bit 1 of the source link and its slot equals the source slot. The slot index, the group
and the mapping-bank select travel beside the data, so all captures of one BF use the same mapping
bank.

We first built the broadcast as all eight streams at once (248 bits, 8:1 selects), with the TX
frame out at ``SLOTS + 7``. Global routing of that design overflowed wherever the crosspoint sat,
and nets driven from the slot banks, the crosspoint and the egress were 71% of the wire length. A
basic frame has 21 cycles and only eight carried reads, so spreading the reads over 16 cycles
halves the bus and the selects for eight more cycles of latency, well inside the limit of 27. A
first version read the two groups in alternate cycles, which let a link re-phase in the middle
of its own reads and overwrite words before they were read. Reading the groups one after the
other keeps the rule of the single group.

Each group first held the four links of one read channel, so a channel sent 124 bits in 8 of the
16 read cycles and nothing in the other 8, and the stream that crossed to the other channel was
124 bits wide. Every routed trial of that floorplan overflowed (run 22). The second floorplan
passes the crossing streams through the west strip between the read channels, where a 124-bit
stream beside the RX buses and the broadcast would exceed the track budget. With two links of each
channel in each group, a channel sends 62 bits in every read cycle, and every stream that crosses
between the channels is 62 bits. The broadcast, the selects and the latencies stay as they were.

The first floorplan also kept a local copy and a crossing copy of the streams in each read
channel, and built a broadcast in each channel from the two. The second floorplan placed each
cluster's slot banks whole in their own regions, so one transport register per channel and one
broadcast register per cluster replaced the copies, with the same number of stages. In the
third floorplan every bank stands in the one stack, so the broadcast is built once, at the two
channel mouths, and the stages and latencies are again unchanged.

The next version still gave each output two banks of slot registers, filled and sent in turn, and
the egress selected the slot of each cycle 16:1 from both banks (480 bits per output). That select
and the nets into it were about 16% of the global-route wire length in run 11. A shift register in
each slot bank now takes the place of the second bank, so only 31 bits per output leave the slot
bank, and the egress keeps its sequencer, parity and port registers.

Bit ``i`` of slot ``s`` of output ``o`` is one tile of four cells, which the placement stage finds
by name under ``u_crosspoint/gen_output[o].u_slot_bank/gen_slot[s]``. The slot register and the
shift register are 31-bit words with the valid bit at 30, so ``i`` runs from 0 to 30 in all four
cells.

==============  =====================================  ===========================
Cell            Instance                               Master
==============  =====================================  ===========================
Source select   ``u_source_select/gen_bit[i].u_cell``  ``sky130_fd_sc_hd__mux4_1``
Slot register   ``slot_word[i]``                       flip-flop
Shift select    ``u_shift_select/gen_bit[i].u_cell``   ``sky130_fd_sc_hd__mux2_1``
Shift register  ``shift_word[i]``                      flip-flop
==============  =====================================  ===========================

The shift select of the last slot shifts in zeros. Its shift input takes the load signal, which
is low whenever that input is chosen, so the last slot keeps the same cell and no tie cell is
needed.

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Latency
     - Plan
     - Limit
   * - RX port to SRAM write
     - 3 cycles (``e0`` to ``e3``)
     - 3 cycles
   * - First aligned read of a BF to its start at the TX port
     - ``2 SLOTS + 7``, 23 cycles
     - 27 cycles

No stage can be added on the ingress side, because its latency sits at the limit. A timing fix on
that side has to be made within the three stages. The read side has 4 cycles in hand.

Mapping banks and remap
-----------------------

Each output slot ``(o, j)`` has a mapping entry of enable, source link and source slot. The 64
entries are held in flops in two banks, one active and one shadow. Register writes go to the
shadow bank, and software requests a swap by writing the number of the bank to make active. While
the timer is locked the swap takes effect at the first aligned read of BF 0 of the next
hyperframe, which makes a remap hitless. While it is unlocked the swap takes effect at once.

After a swap the new active bank is copied into the new shadow in 64 cycles, starting four cycles
after the swap so that no capture of an earlier BF still reads the bank being overwritten. A
one-entry remap leaves the other 63 entries as they are on air. A table access waits for the
copy, at most 67 cycles, and nothing else ever waits. No swap takes effect while a copy runs,
and the last bank number written wins, so writing the active bank's number cancels a pending
swap. The fields, the status bits and the outcome where
requests collide are given in IQ crosspoint interface, Mapping banks and swap.

A ``MAP`` or ``MAP_ACTIVE`` read goes out to the slot banks and back through registers for each
half of the stack (outputs 0 to 3 and 4 to 7). With the read executed in the cycle that ends with
edge ``a``, the stages are these.

=========  ============================================================================
Edge       Stage
=========  ============================================================================
``a``      Read index and bank of each half, from the command address
``a + 1``  Entry read register of each slot bank, 16:1 over its entries
``a + 2``  Read-back register of each half, 4:1 over its slot banks
``a + 3``  Read-data register of the control registers, 2:1 over the halves
``a + 4``  Read data held in the register port, which then raises its acknowledge
=========  ============================================================================

Every register other than the tables and the link counters reaches the register port at ``a + 1``,
so a table read is acknowledged three cycles later. The read-back used to run from the command
address to the entry read register of every slot bank in one cycle, and in run 22 that was the
worst setup path (-7.153 ns at ss, to a slot bank of output 5). Now no path between the control
registers and a slot bank crosses the die in one cycle. The entries do not change in these cycles,
because a copy writes its first entry four cycles after a swap and table accesses wait for it.

Register ring
-------------

From commit d04f5af each link's registers sit beside its SRAM. The ingress holds a stop with
``RX_PARITY``, ``RX_DROPPED`` and ``REPHASE``, and the reader a stop with ``LINK_CONFIG``,
``LINK_STATUS`` and ``HAZARD``. The 16 stops and the control registers form one ring of nine
wires (a valid bit and a byte) with a register at every stop, which carries one transfer of three
beats at a time, in the order and with the timing of IQ crosspoint interface, Register ring. The
wire census of the IQ crosspoint floorplan note planned it: the delays, enables, counter strobes,
read-back and alignment bus that crossed the SRAM rows gave way to the ring's 18 crossings a row.
The readers also count their own read timing from the timer's slot-0 strobe and keep their own
copy of the write BF index from four wires of their ingress. The section below describes the
counters as they were before the ring.

Event counters
--------------

Each link has four counters (RX parity, RX dropped, re-phase and hazard) in its own
``link_counters`` unit, which takes the ingress unit's reset copy and is placed with the link's
ingress. The control registers keep the two ``TIMER_EVENTS`` counters and the alarms, which
still take every event directly. In runs 50 and 51 the 32 link counters sat in the control block
with a 512-bit read select, and placement spread that block along the write channel and over
both read channels. Its own nets then crossed the SRAM rows and carried about 30% of the
global-route overflow. Now only a clear strobe, a read strobe and five address bits go out to
the links, and each pair of links returns one 16-bit word.

Links 2k and 2k + 1 share an SRAM row, so their counters sit in the same margin or channel
(links 0 and 1 in the north margin, 2 to 5 in the write channel, 6 and 7 in the south margin).
A word from every link would take 32 wires out of each margin through cuts that are already
full. Each link therefore passes the count selected by address bits 1 and 0 to a
``counter_read_back`` unit shared with its partner, which takes one of the two counts on address
bit 2 into its register. Four words (64 wires) reach the control registers. The register has no
reset and all 32 of its data inputs come from its two links, so we expect the placer to put it
beside them.

The strobes and the address leave the control registers one cycle after the access, so each
link also delays its events by one cycle. A link counter then holds at every edge what a counter
in the control registers would have held one edge earlier, and the read and clear rules of IQ
crosspoint interface, Counters, hold exactly. With the access executed in the cycle that ends
with edge ``a``, a counter access goes through these stages.

=========  ============================================================================
Edge       Stage
=========  ============================================================================
``a``      Clear strobe, read strobe and counter address in the control registers.
           Event register of each link
``a + 1``  Addressed counter cleared to the delayed event, or counted up by it. Read-back
           register of each pair of links, 4:1 over each link's counters and 2:1 over the
           two links
``a + 3``  Read-data register of the control registers, 4:1 over the pairs
``a + 4``  Read data held in the register port, which then raises its acknowledge
=========  ============================================================================

A counter read therefore takes the delayed path of the table reads, and its data reaches the
register port three cycles after that of other registers. The read-back register is loaded only
by the read strobe, so it holds its word until the read-data register takes it. The 4:1 select at
``a + 3`` uses the command address, which holds still until the access is acknowledged.

Alignment and hazards
---------------------

- Each ingress writes slot ``s`` of its BF ``b`` to word ``{b mod 64, s}``, counting ``b`` from
  the link's own HF strobe. All slots are written, and the empty flag marks a slot without
  ``rx_valid``, a container with bad parity and any slot of a disabled link.
- The timer reads link ``l`` at BF index ``(h - delay[l]) mod 64``, with ``h`` the hub's BF count
  and ``delay[l]`` a 6-bit register in BFs. The delay and the enable are sampled once per BF at
  the read of slot 0. A TX frame therefore never mixes two input BFs.
- The reader compares its index with the one that the link is writing. A distance outside 1 to 62
  BFs means the word is being written or is about to be overwritten, and such a BF reads empty and
  is counted.
- A link's BF number is known only from its HF strobe. After a core reset, a BF strobe off the
  21-cycle point or a missing BF strobe it is unknown, and the link reads empty until its next HF
  strobe and for 64 BFs after it, until every word has been written with the known number. An
  HF strobe at a count that is not 0 modulo 256 re-phases a known link, which also reads empty
  for the next 64 BFs, because the re-phase skips words that would otherwise be read out as
  valid samples 64 BFs old.
- After a core reset each ingress writes empty words to all 512 addresses before it accepts
  containers, because the SRAM powers up with random contents.
- No frames go out until the timer has locked. HFN counts 0 to 149 and wraps with BFN plus 1. A
  strobe away from the predicted start relocks the timer. An on-time strobe with an unexpected
  frame number is only counted.

The exact rules are in IQ crosspoint interface, Ingress and Hub timing and reads.

Clocks
------

==============  ==============  =====================================  ===================
Clock           Pin             Period                                 Domain
==============  ==============  =====================================  ===================
``clk``         south edge      12.4 ns (50 ns in shift)               all but ``register_port``
``reg_clk``     east edge       40 ns, asynchronous (50 ns in shift)   ``register_port``
==============  ==============  =====================================  ===================

``clk`` enters at the south edge under the west strip. The tree is a trunk up the west strip with
a branch taken off eastward for each channel, feeding the SRAM clock pins and the registers there.
The port registers stand beside the trunk, within a few micrometers of their pins. A tree
balanced to the farthest SRAM clock pin would give the TX port registers the insertion delay of
the deepest sink, which the TX budget cannot afford. The target for the TX port registers is an
insertion delay of at most 2.4 ns at ss (derived under Sizes and margins).

Sign-off holds every register on a port path within 500 ps of the mean arrival over all sinks of
its clock. The TX port registers may therefore be fed from an early tap of the trunk and listed as
a timing offset with the reason. An RX port register that shares that tap loses the same amount
of its own budget, which it can afford.

``reg_clk`` has a small local tree in the east region, where all its flops sit together with the
register-port pins.

Resets
------

Each domain has its own active-low reset (``rst_n``, ``reg_rst_n``), asserted asynchronously and
released through a reset synchronizer. No port accepts a transfer while the logic behind it is in
reset.

The core reset reaches about 9,000 flops over the whole die. A single synchronizer driving all of
them became a chain of 25 buffers in placement (11.9 ns at ss), so each unit takes its reset from a
one-stage copy beside it (28 copies, fed from the core synchronizer). All copies release in the
same cycle, because their input is already synchronous, and each has its own ``scan_mode``
bypass. The eight ingress ready flags are combined and registered once before they gate the timer
and the register port.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Clears the datapath, the timer (unlocked), counters, alarms, ``LINK_CONFIG`` and both
       mapping banks, with all entries disabled. TX and status outputs go low. After the release
       the buffers are cleared. The register port keeps running but acknowledges nothing until it
       sees a synchronized core-ready, and a request in flight is executed once after that.
   * - ``reg_rst_n``
     - Clears the ``reg_clk`` side only (``reg_ack`` and ``reg_rdata`` low). Traffic and the core
       registers carry on. The port accepts no request until it sees the synchronized acknowledge
       low, so a stale acknowledge cannot complete a new request. A request in flight is executed
       once or not at all, and a retried ``BANK`` write is harmless because it names the bank.

The held address, write data and read data registers have no reset, so neither reset can change
them under a request in flight. The outcome of each case is tabled in IQ crosspoint interface,
Resets.

Modes, scan and clock gating
----------------------------

The block has two modes. In ``func`` both scan controls are held low. In ``shift`` the chains
shift at 20 MHz (50 ns on both clocks), and the scan ports have 40% of that period outside.
``scan_mode`` puts the internal resets under pin control and ``scan_en`` selects shift and opens
every clock gate. Both reset pins are held high through a shift, so no reset edge is timed in
``shift``.

Scan is full. There are eight chains, chains 0 to 6 for the ``clk`` flops and chain 7 for the
``reg_clk`` flops alone, so no chain mixes clocks and none needs a lockup latch. No chain ends on
the first stage of a synchronizer, because that flop can go metastable in a capture and would
then drive a scan output directly.

The ``clock_gate`` wrapper holds one ``sdlclkp`` for each slot register ``(o, j)`` and each
shift-register stage ``(o, j)``, 128 for ``SLOTS = 8``, one for each mapping entry, and one on each
counter group where it saves power. The
SRAM clock pins are never gated, because the SRAM power figure below assumes free-running clocks.

Floorplan
---------

The outline is a portrait rectangle with the height 1.25 times the width. The SRAMs (683.1 x
416.54 um) stand in two columns of four against the east side. Rows are numbered 0 to 3 from the
south. Links 4 to 7 are in rows 0 and 1, links 0 to 3 in rows 2 and 3, and even links are in the
west column. Rows 0 and 2 are placed in R0 and rows 1 and 3 in MX, which gives the layout below.

- Rows 0 and 1 face each other across the south read channel with their read ports, and rows 2 and
  3 across the north read channel.
- Write ports face the south margin (row 0), the middle write channel (rows 1 and 2) and the north
  margin (row 3).
- Because the SRAM obstructions cover met1 to met4, wires between regions run through a channel,
  the west strip, the gap between the columns or the east margin.

The crosspoint is one stack of eight slot banks in the west strip, outputs 0 to 7 from the
north, each over an eighth of the core height, and the channels hold only the units at their
SRAMs' faces. Each slot bit is placed as a tile before global placement: its source select, slot
register, shift select and shift register abutted in one row, bit ``b`` of every slot in the same
column of its bank, so that each trunk line runs straight down its column.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West strip
     - The eight slot banks, each with its tiles and its entries, match logic, clock gates and
       frame control. Along the west edge beside each bank, that link's RX and TX port registers
       and its egress. At the middle of each read channel's mouth, that channel's mouth and
       broadcast registers, which drive the trunk both ways. The ``clk`` trunk.
   * - Read channels
     - Each reader at its SRAM's port-1 face, and one column stream register for the two readers
       of each SRAM column
   * - Middle write channel, margins
     - Each link's write stage and event counters at its SRAM's port-0 face, and the counter
       read-back of its SRAM row
   * - Gap between columns, east margin
     - Lanes without rows for the SRAM side pins and the wires that cross the SRAM rows
   * - East parts of the channels
     - Timer, register port and control registers, with every east pin in the write channel's
       opening

Global placement takes the SRAMs as crossable, so the write stages, readers, column stream
registers and mouth registers are held in fences at their faces until global placement ends, and
each link's RX and TX port registers in the pin band beside its bank. The banks' other cells and
the egress units are placed freely, because with fences of their own the global route's overflow
tripled (runs 101 and 102). In Revision B the strip takes three tiles a row, and the mouth
registers are placed freely, because the free rows at each mouth are too few for their fence.

The west edge carries the RX and TX buses in link order with link 0 at the north, each link's RX
bus beside its TX bus, at the middle of the link's bank. Each RX bus runs along the strip from
its port registers to the channel that its SRAM's write port faces.

Power plan
----------

- Standard-cell rails on met1, vertical straps on met4 and horizontal straps on met5 over the
  whole core, SRAMs included, with via4 down to each SRAM's met4 ring. Signals use met1 to met4.
- The block is fed at the ends of its met5 straps on the west and east edges and of its met4
  straps on the north and south edges, where the hub's ring will connect. The IR analysis uses
  these feed points.
- The SRAM Liberty gives 27.6 pJ per cycle on each clock pin, which is 4.45 mW per SRAM at
  80.64 MHz with both clocks running. We add 1.6 mW per SRAM to reach 6.05 mW, the 6 mW that the
  requirements assume with both ports busy. The 4.45 mW is an estimate, because the Liberty is a
  typical-only model.
- The static drop is held to 3% on each rail, 54 mV at 1.80 V.

Sizes and margins
-----------------

Outline
~~~~~~~

Utilization is the standard-cell area of the netlist entering placement (synthesized and
scan-replaced, before taps, clock tree and repair) over the core area less the SRAMs. With that
cell area ``A``, the SRAM area ``S = 8 x 683.1 x 416.54 = 2,276,300 um2`` and the base
utilization of 42%, the free area is ``F = A / 0.42`` and the core area ``C = F + S``. The aspect
of 1.25 gives a core width ``W = sqrt(C / 1.25)`` and height ``H = 1.25 W``.

As an example, an estimated cell area of ``A = 360,000 um2`` (not a synthesized figure) gives a
free area of 857,100 um2 and a core of 3.13 mm2, about 1,583 x 1,979 um. That leaves
``W - 2 x 683.1 = 217 um`` of width beside the SRAM columns and ``H - 4 x 416.54 = 313 um`` of
height for the five channels. Less the gap and the east margin (22 um each, a pin lane between
two keep-outs), the west strip is about 173 um wide. The floorplan note gives the outline from
the measured netlist area.

Sign-off's ``utilisation_pct`` counts the SRAMs and taps as well. The utilization and pin-rule
script therefore computes the definition above and reports the final figure beside it.

Revision B
~~~~~~~~~~

The band spans the core height and holds only free area, because the SRAMs move with it. Its width
is at least ``0.12 F / H``, rounded up to whole sites, about 52 um at the estimate. Revision B places the same netlist in ``0.88 F``,
so its utilization is about ``42 / 0.88 = 47.7%``, under the 48% allowed. The width beside the
SRAM columns drops to about 165 um at the estimate and the west strip to about 121 um. The slot
bank regions in the strip are sized for this Revision B width.

Channels
~~~~~~~~

The five channels share the height left over. The margins and the write channel are sized so
that their RX buses, counter read-backs and crossing wires take 60% of the derated horizontal
tracks, and the two read channels, which carry only their column streams and the readers'
controls, take the rest. The heights and their derivation are given in the floorplan note.

Link budgets
~~~~~~~~~~~~

The framers sample TX against the clock at our pin, so the TX budget of ``12.4 - 8.1 = 4.3 ns``
includes the clock insertion delay ``L``. Less 0.37 ns of uncertainty, 3.93 ns remain, and the 5%
OCV derate on the path gives ``1.05 (L + d) <= 3.93 ns``, or ``L + d <= 3.74 ns``. Here ``d`` is
the clock-to-output of the port register, the output buffer and the wire to the pin. Timed alone at
ss from the Liberty into the 20 fF port load, a ``dfxtp_1`` with an ideal clock edge and a
``buf_4`` take 0.86 ns, and an ``sdfxtp_1`` with a 0.3 ns clock slew takes 1.01 ns. That leaves
2.7 to 2.9 ns for ``L``, and the design review found 2.8 to 2.9 ns (IQ crosspoint design review,
N2). We allow ``d = 1.3 ns``, which covers the wire to the pin and a slower clock edge at the end
of the tree, and keep ``L <= 3.74 - 1.3 = 2.4 ns`` as the target for margin.

The RX budget is also ``12.4 - 8.1 = 4.3 ns``, counted from the mean clock arrival. Less the
uncertainty, 3.93 ns remain for the input buffer, the wire and the setup of the port register. A
``buf_2`` and the setup of an ``sdfxtp_1`` take about 0.7 ns at ss, leaving 3.2 ns. An RX
register on the early tap loses its distance from the mean and 5% of its insertion delay, and at
the 500 ps skew bound it still keeps about 2.6 ns.

SRAM read
~~~~~~~~~

The SRAM launches its read data from the falling edge, which leaves the path from ``dout1`` to the
capture register half a period, 6.2 ns. The Liberty's clock-to-data is 0.38 to 0.53 ns, and with
the 10% derate for a typical-only model about 0.58 ns. With 0.37 ns of uncertainty and 0.44 ns of
scan-flop setup at ss, about 4.8 ns remain for the wire and the skew between the SRAM clock pin
and the capture register. The capture registers sit at the ``dout1`` pins on the same branch as
the SRAM. This margin is an estimate, because the SRAM has no slow-corner model.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

The held address and write data are loaded no later than the request and stay unchanged until the
acknowledge has been seen. The core uses them only after the request has passed its two-flop
synchronizer, at least one full core period after they were launched. A bound of one core period,
12.4 ns, on each path from a held register into the other domain therefore lands each bit before
it is used, at any phase of the two clocks. The read data and the acknowledge on the way back take
the same bound, where the two ``reg_clk`` stages give 40 ns each. The bound is set with
``set_max_delay -ignore_clock_latency`` and the hold check is removed on these paths.

Buffer depth
~~~~~~~~~~~~

Each buffer holds ``64 x 260.4 ns = 16.7 us``. The reader uses distances of 1 to 62 BFs from the
BF being written. The age of a word when it is read is therefore ``21 d + p`` cycles, with ``d``
from 1 to 62 and ``p`` (0 to 20) the link's phase against the hub's read. The largest difference in
fiber delay between two links is then 61 BFs (15.9 us) at any phase of the hub timing, and up
to 62 BFs less a cycle (16.1 us) at a favorable one. This meets the requirements' figure of about
16 us, but a spread of a full 16.0 us is covered only at some phases of the hub timing.

Summary
~~~~~~~

=========================  ===============  ===============  ========================
Item                       Plan             Limit            Basis
=========================  ===============  ===============  ========================
Utilization, base          42.0%            42%              by construction
Utilization, Revision B    47.7%            48%              by construction
RX port to SRAM write      3 cycles         3 cycles         pipeline
First aligned read to TX   23 cycles        27 cycles        pipeline
TX insertion delay, ss     at most 2.4 ns   2.7 to 2.9 ns    Liberty, unplaced
RX margin, early register  about 2.6 ns     above 0          Liberty, unplaced
SRAM read, wire and skew   about 4.8 ns     above 0          estimate (typical SRAM)
Register-port crossing     12.4 ns          one core period  synchronizer
Delay spread               15.9 us          about 16 us      buffer depth
SRAM power                 6.05 mW          6 mW             estimate (typical SRAM)
Static IR drop             sign-off run     3% per rail      feed points above
=========================  ===============  ===============  ========================

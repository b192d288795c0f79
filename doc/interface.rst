IQ crosspoint interface
=======================

The block takes antenna-carrier containers from eight CPRI link framers, holds each link's
stream in its own alignment buffer, reads all eight buffers in step with the hub's hyperframe
timing, and sends every output slot from any input link and slot out on eight TX links. This
note gives what is seen at the ports and registers, fully enough to verify the block from.
The architecture and the derivation of its sizes are in the plan.

Conventions
-----------

- ``SLOTS`` is the number of routable containers per link and basic frame. It is 8 in this
  design. Figures below that depend on it are given as formulas.
- A basic frame (BF) is 21 cycles of ``clk``. A hyperframe (HF) is 256 BFs (5,376 cycles).
- Edge ``n`` is a rising edge of ``clk``. An input is said to be sampled at edge ``n`` when it
  holds its value in the cycle that ends with edge ``n``. An output loaded at edge ``n`` is seen
  in the cycle that starts with edge ``n``.
- A container is 30 bits, ``{I[14:0], Q[14:0]}``. Its parity bit makes the 31 bits odd: the
  XOR of the 30 data bits and the parity bit is 1.
- Link ``l`` owns bits ``[30l+29:30l]`` of ``rx_data`` and ``tx_data`` and bit ``l`` of every
  other link bus.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Core clock, 80.64 MHz, locked to the line rate
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``rx_valid[7:0]``
     - in
     - ``clk``
     - The link's slot of this cycle holds a container
   * - ``rx_data[239:0]``
     - in
     - ``clk``
     - Container of the slot, 30 bits per link
   * - ``rx_parity[7:0]``
     - in
     - ``clk``
     - Odd parity of the container
   * - ``rx_bf[7:0]``
     - in
     - ``clk``
     - First cycle (slot 0) of a link BF
   * - ``rx_hf[7:0]``
     - in
     - ``clk``
     - With ``rx_bf``, the BF is BF 0 of a link HF. Ignored without ``rx_bf``
   * - ``tx_valid[7:0]``
     - out
     - ``clk``
     - The TX slot of this cycle holds a container
   * - ``tx_data[239:0]``
     - out
     - ``clk``
     - Container of the TX slot, zero when ``tx_valid`` is low
   * - ``tx_parity[7:0]``
     - out
     - ``clk``
     - Odd parity of ``tx_data`` for the link in a TX BF (1 when the data is zero). Low whenever
       no TX BF is being sent
   * - ``tx_bf[7:0]``
     - out
     - ``clk``
     - First cycle of a TX BF
   * - ``tx_hf[7:0]``
     - out
     - ``clk``
     - With ``tx_bf``, the TX BF was built from hub BF 0 of a hyperframe
   * - ``tim_strobe``
     - in
     - ``clk``
     - One-cycle pulse at the first cycle of a hub hyperframe
   * - ``tim_frame[19:0]``
     - in
     - ``clk``
     - ``{BFN[11:0], HFN[7:0]}`` of the hyperframe that starts, read with ``tim_strobe``
   * - ``stat_locked``
     - out
     - ``clk``
     - The hyperframe timer is locked
   * - ``stat_alarm``
     - out
     - ``clk``
     - An enabled alarm flag is set (register ``ALARM``)
   * - ``reg_clk``
     - in
     - 
     - Register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, active low, asserted asynchronously
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Request of the four-phase handshake
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read, held with ``reg_req``
   * - ``reg_addr[11:0]``
     - in
     - ``reg_clk``
     - Word address, held with ``reg_req``
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data, held with ``reg_req``
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge of the four-phase handshake
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data while ``reg_ack`` is high after a read, zero otherwise
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Opens every clock gate
   * - ``scan_mode``
     - in
     - 
     - Test mode. Puts the internal resets under the control of ``rst_n`` and ``reg_rst_n``
   * - ``scan_in[7:0]``
     - in
     - 
     - Scan chain inputs, chain 7 for the ``reg_clk`` flops
   * - ``scan_out[7:0]``
     - out
     - 
     - Scan chain outputs

In functional mode ``scan_en`` and ``scan_mode`` are held low.

Link interfaces
---------------

Every RX and TX link carries one slot per cycle. Slot ``j`` of a BF is the cycle ``j`` cycles
after the BF strobe, and the strobe cycle is slot 0. Slots 0 to ``SLOTS - 1`` can hold a
container. Cycles ``SLOTS`` to 20 carry none. The HF strobe comes with the BF strobe of BF 0.

Ingress
~~~~~~~

Each link keeps its own BF count (0 to 255) and cycle count (0 to 20), and writes slot ``s`` of
its BF ``b`` into its buffer at word ``{b mod 64, s}``. The word holds the container, its parity
and an empty flag. An RX slot sampled at edge ``n`` is written into the buffer at edge ``n + 3``
on every link. Every slot of every BF is written, and the empty flag is set when

- ``rx_valid`` is low,
- the parity is wrong (the container is dropped and ``RX_PARITY`` counts it), or
- the link is disabled (``LINK_CONFIG.enable`` low).

A ``rx_valid`` in cycles ``SLOTS`` to 20 is dropped. It is counted in ``RX_DROPPED`` alone,
whatever its parity. Parity is checked only where ``rx_valid`` is high. The counters count
whether the link is enabled or not.

The ingress keeps counting when a BF strobe is missing, so a link that stops strobing keeps
being written from its own count. A strobe re-phases the count in these cases:

- a BF strobe away from the 21-cycle point starts a new BF with index one more than the BF in
  progress, modulo 256;
- an HF strobe starts BF 0, and re-phases unless the BF count there is already 0 modulo 256
  (an HF strobe at the 21-cycle point with the count at 0 changes nothing).

Each re-phase is counted in ``REPHASE``. A missing strobe is not counted.

The link's BF number is either known or unknown. Only an HF strobe makes it known, because only
the HF strobe ties the count to the framer's own BF numbers. The table gives the effect of each
event, taken where the link's count starts a BF or where a strobe arrives.

.. list-table::
   :header-rows: 1
   :widths: 44 20 24 12

   * - Event
     - Count
     - BF number
     - ``REPHASE``
   * - BF strobe at the 21-cycle point
     - next BF
     - unchanged
     - 
   * - HF strobe at the 21-cycle point, count at 0 modulo 256
     - BF 0
     - known
     - 
   * - HF strobe anywhere else
     - BF 0
     - known, new run
     - counted
   * - BF strobe away from the 21-cycle point
     - next BF
     - unknown
     - counted
   * - No strobe where the count starts a BF
     - next BF
     - unknown
     - 
   * - Core reset
     - no phase
     - unknown
     - 

A new run starts in the BF where the number becomes known, and with every re-phase while it is
known. That BF is number 0 of the run, and the link is aligned from the write of slot 0 of BF
number 64 of the run, once every word of the buffer has been written since. A BF started while
the number is unknown is written as not aligned. While a link is not aligned, every read of it
is empty. This keeps words with a wrong BF number, and words that a re-phase skipped, which can
be 64 BFs old, from being sent as valid samples. A link whose strobes all come on time stays
aligned through every HF strobe.

After a core reset, each ingress writes an empty word to all 512 addresses before it accepts
anything, and it ignores its RX port until then. With ``R`` the first ``clk`` edge after ``rst_n``
rises, every ingress takes its RX port from the sample at edge ``R + 514`` on, all eight at the
same edge, and the timer takes ``tim_strobe`` from edge ``R + 515`` on.
After the clear the link has no phase and writes nothing, and its BF index is 0. Its first BF
strobe is a re-phase like any other (BF index 1, or 0 with an HF strobe), so every link counts
one re-phase as it starts. A link whose first strobe is an HF strobe is aligned 64 BFs later. A
link that starts in mid-hyperframe is written from its own count from its first BF strobe, but
is aligned only 64 BFs after its first HF strobe, which the rules above count as a second
re-phase unless the count is at 0 modulo 256 there. ``RX_PARITY`` and ``RX_DROPPED`` count
nothing before the first strobe.

Hub timing and reads
~~~~~~~~~~~~~~~~~~~~

The hyperframe timer is unlocked after a core reset and ignores ``tim_strobe`` until the buffer
clear has finished. Its first ``tim_strobe`` locks it. From then on it predicts the next
hyperframe start every 5,376 cycles and keeps running when a strobe is missing. A strobe away
from the predicted start relocks the timer there and is counted in ``TIMER_EVENTS.relocks``. A
strobe on time whose frame number differs from the predicted one is counted in
``TIMER_EVENTS.mismatches``, and the timer takes its number; the read schedule is unchanged. The
timer stays locked until the next core reset.

At every strobe, at lock, at relock and on time, the timer takes the frame number from
``tim_frame``. At a predicted start without a strobe it adds one to HFN, which counts 0 to 149 and
then wraps to 0 with BFN plus 1. BFN wraps from 4095 to 0.

Let edge ``T`` sample the ``tim_strobe`` that locks or relocks the timer, and count hub BFs
``k = 0, 1, 2, ...`` from it. The hub BF number within the hyperframe is ``h = k mod 256``.

- The links are read in two groups, links 0, 1, 4 and 5 (group 0) and links 2, 3, 6 and 7
  (group 1), one group after the other. The group of link ``l`` is bit 1 of ``l``. The read of
  slot ``s`` of hub BF ``k`` on a link of group ``g`` is latched by its buffer at edge
  ``T + 3 + 21k + g SLOTS + s``, for ``s`` from 0 to ``SLOTS - 1``. Each link's slots are
  therefore read in consecutive cycles, so a re-phase after its slot-0 read can never overwrite
  a word of that BF before it is read.
- Link ``l`` is read at BF index ``r = (h - delay[l]) mod 64``, where ``delay[l]`` is
  ``LINK_CONFIG.delay``.
- The delay and the enable of the link are sampled once per BF, when the slot-0 read is issued:
  the reader takes the values held in the cycle that ends with edge ``t0 - 1``, where
  ``t0 = T + 3 + 21k + g SLOTS`` is the edge that latches the link's slot-0 read. A TX BF never
  mixes two delays.

At ``t0`` the reader takes the link's alignment and compares ``r`` with ``w``, the BF index of the link's latest slot-0 write
latched at or before ``t0``. Both the alignment and ``w`` are taken at that same point. When the
distance ``(w - r) mod 64`` lies outside 1 to 62, the BF that would be read is being written or
is about to be overwritten, so every slot of that link in that BF reads empty and ``HAZARD``
counts the BF once. Only a link that is enabled and aligned is counted. A link that has written
nothing since the clear has ``w = 0``.

The aligned container of link ``l``, slot ``s`` of hub BF ``k`` is valid when the link was
enabled and aligned at ``t0``, the distance was in range, and the word read is not empty and
has good parity. A word with bad parity in the buffer is read as empty and sets
``ALARM.buffer_parity``.

Crosspoint and TX
~~~~~~~~~~~~~~~~~

Each output slot ``(o, j)``, with ``o`` the output link and ``j`` from 0 to ``SLOTS - 1``, has a
mapping entry: enable, source link and source slot. The TX BF built from hub BF ``k`` carries in
slot ``j`` of output ``o`` the aligned container of the entry's source link and slot from hub
BF ``k``, taken through the bank that was active at ``T + 3 + 21k`` (the slot-0 read of group
0). The slot is valid
when the entry is enabled and the aligned container is valid. One input slot can be sent to
any number of output slots.

Slot ``j`` of the TX BF built from hub BF ``k`` is loaded into the TX port register at edge
``T + 2 SLOTS + 10 + 21k + j``, for ``j`` from 0 to 20, on all eight outputs at once. The first
aligned read of a BF therefore reaches the TX port ``2 SLOTS + 7`` cycles later (23 cycles).

- ``tx_bf`` is high in slot 0 of every TX BF, and ``tx_hf`` with it when ``h = 0``.
- ``tx_valid`` is low in slots ``SLOTS`` to 20 and in every slot that is not valid.
- ``tx_data`` is zero when ``tx_valid`` is low, and in every slot of a TX BF ``tx_parity`` is
  the odd parity of ``tx_data``. ``tx_parity`` is low whenever no TX BF is being sent.
- Until the timer has locked, every TX output is low, ``tx_parity`` included, and no frame goes
  out. At a relock sampled at edge ``T'``, every read of the old timing after edge ``T' + 2``
  is dropped. A TX BF built from a hub BF whose reads were cut is not sent: the TX outputs stay
  low, ``tx_bf`` included, from the end of the last complete TX BF of the old timing until the
  first TX BF of the new one, which can cut a TX BF still in progress short. A TX BF in
  progress is cut short only by the start of a TX BF that is sent. The TX BFs then follow the
  new ``T``.

Register port
-------------

Handshake
~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack`` high. It
then lowers ``reg_req``, and the block lowers ``reg_ack``. For a read, ``reg_rdata`` holds the data
while ``reg_ack`` is high. At every other time, and for a write, ``reg_rdata`` is zero. A new
request may be raised once ``reg_ack`` is low.

Each access is executed once, in one ``clk`` cycle. A ``MAP`` or ``MAP_ACTIVE`` read returns the
entry as it stands in that cycle, and its data reaches the register port three ``clk`` cycles
later than that of a register of the control block. The link registers (``LINK_CONFIG``,
``LINK_STATUS`` and the four counters of each link) are held beside the link's SRAM and are
reached over the register ring described below, so their accesses are acknowledged only when
the ring transfer has come back, 19 ``clk`` cycles later than a register of the control block.

The acknowledge follows within 12 ``reg_clk`` cycles of ``reg_req`` rising for a register of the
control block or a mapping entry, and within 18 for a link register. The 12 cycles hold the two
synchronizers, the handshake and the three cycles of a mapping read. A ring transfer adds 16
``clk`` cycles to those (198 ns, five ``reg_clk`` cycles) and one more ``reg_clk`` cycle is allowed
for the phase of the two clocks. A ``MAP`` or ``MAP_ACTIVE`` access that waits for a mapping copy
adds up to 67 ``clk`` cycles. The first request after a ``reg_rst_n`` can also wait up to 20 ``clk``
cycles for an abandoned ring transfer (see "Resets"). Apart from an acknowledge that is already
crossing when ``rst_n`` falls (see "Resets"), the block acknowledges nothing while the core is in
reset or clearing its buffers, and the access is executed once the core is ready.

Register ring
~~~~~~~~~~~~~

Each link has two register stops: the ingress stop at the SRAM's write port holds
``RX_PARITY``, ``RX_DROPPED`` and ``REPHASE``, and the reader stop at its read port holds
``LINK_CONFIG``, ``LINK_STATUS`` and ``HAZARD``. The 16 stops and the control block form one
ring, nine wires wide (a valid bit and a byte), with one register at every stop. The ring carries
one transfer at a time, in three beats: a header (write bit, link, register and a tag) and the
two bytes of the data.

A link-register access is executed when the control block launches it onto the ring, at edge
``A``. The header reaches stop ``n`` of the ring order at edge ``A + n``, and that stop carries out
the access in the cycle that ends there: a counter write clears the counter, and a read puts the
value of that cycle into the data beats. A ``LINK_CONFIG`` write needs its two data beats, so it
loads the delay and the enable at edge ``A + n + 2``. The transfer is back
at the control block at edge ``A + 17``, and the read data and the acknowledge to the register
port follow at edge ``A + 20``. The acknowledge of a write also waits for the return, so an
acknowledged write has taken effect.

.. list-table:: Ring order
   :header-rows: 1
   :widths: 12 44 12 32

   * - Stop
     - Unit
     - Stop
     - Unit
   * - 1
     - ingress 4
     - 9
     - ingress 2
   * - 2
     - ingress 5
     - 10
     - ingress 3
   * - 3
     - reader 4
     - 11
     - reader 2
   * - 4
     - reader 5
     - 12
     - reader 3
   * - 5
     - reader 6
     - 13
     - reader 0
   * - 6
     - reader 7
     - 14
     - reader 1
   * - 7
     - ingress 6
     - 15
     - ingress 0
   * - 8
     - ingress 7
     - 16
     - ingress 1

The order follows the floorplan. The ring leaves the control block in the write channel, visits
the south half and then the north half, and comes back, so it crosses each SRAM row twice.

Every address can be read and written. A write to a read-only register, or to an address that
is not listed, is acknowledged and has no effect. A read of an unlisted address returns zero.
Bits that a register does not list read as zero and are ignored on write.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reset values are those after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     - [7:0] ``SLOTS``, [15:8] number of links (8)
   * - 0x001
     - ``BANK``
     - RW
     - Write [0]: bank to make active (swap request). Read [0]: active bank (reset 0),
       [4] swap pending, [5] copy running
   * - 0x002
     - ``TIMER``
     - RO
     - [7:0] HFN and [19:8] BFN of the current hub hyperframe, [31] locked
   * - 0x003
     - ``TIMER_EVENTS``
     - RW
     - [15:0] relocks, [31:16] frame-number mismatches. Any write clears both
   * - 0x004
     - ``ALARM``
     - W1C
     - Sticky flags: [0] relock, [1] mismatch, [2] RX parity error, [3] RX valid dropped,
       [4] re-phase, [5] hazard, [6] buffer parity. Writing 1 clears a flag
   * - 0x005
     - ``ALARM_ENABLE``
     - RW
     - [6:0] flags that drive ``stat_alarm`` (reset 0x7F)
   * - 0x008 + l
     - ``LINK_CONFIG[l]``
     - RW
     - [5:0] delay in BFs (reset 0), [8] enable (reset 0)
   * - 0x010 + l
     - ``LINK_STATUS[l]``
     - RO
     - [0] aligned
   * - 0x020 + 4l
     - ``RX_PARITY[l]``
     - RW
     - [15:0] containers dropped for parity. Any write clears
   * - 0x021 + 4l
     - ``RX_DROPPED[l]``
     - RW
     - [15:0] ``rx_valid`` in slots ``SLOTS`` to 20. Any write clears
   * - 0x022 + 4l
     - ``REPHASE[l]``
     - RW
     - [15:0] re-phases. Any write clears
   * - 0x023 + 4l
     - ``HAZARD[l]``
     - RW
     - [15:0] BFs read empty for a distance outside 1 to 62. Any write clears
   * - 0x400 + 8o + j
     - ``MAP[o][j]``
     - RW
     - Shadow bank entry of output ``o``, slot ``j``: [2:0] source slot, [6:4] source link,
       [8] enable (reset 0). A source slot of ``SLOTS`` or more sends nothing
   * - 0x600 + 8o + j
     - ``MAP_ACTIVE[o][j]``
     - RO
     - Active bank entry, same fields

``ALARM`` flags are set by the same events as the counters, and ``relock`` and ``mismatch`` by
the timer's. ``stat_alarm`` is high while ``ALARM & ALARM_ENABLE`` is not zero, and
``stat_locked`` follows ``TIMER.locked``. Both are registered.

Counters
~~~~~~~~

All counters are 16 bits and stop at 0xFFFF. A read returns the count before any event of the
same cycle. A write clears the counter, and an event in the same cycle as the clear is kept, so
the counter reads 1 afterwards. The cycle meant is the ``clk`` cycle that ends with the edge at
which the ring transfer reaches the counter's stop, ``A + n`` for stop ``n``. ``TIMER_EVENTS``
follows the same rule for each half, in the cycle in which the control block executes the
access.

The table gives the cycle of each kind of event, counted from the edge of its cause, where ``e``
is the edge that samples the RX slot, the RX strobe or the on-time ``tim_strobe``. The event's
``ALARM`` flag is set at the edge that ends that cycle.

.. list-table:: Cycle of an event
   :header-rows: 1
   :widths: 34 38 28

   * - Event
     - Cause
     - Cycle ends with edge
   * - ``RX_PARITY``, ``RX_DROPPED``, ``REPHASE``
     - RX slot or strobe sampled at ``e``
     - ``e + 2``
   * - ``HAZARD``
     - Slot-0 read latched at ``t0``
     - ``t0 + 2``
   * - ``ALARM.buffer_parity``
     - Read of slot ``s`` latched at ``t0 + s``
     - ``t0 + s + 3``
   * - ``TIMER_EVENTS.relocks``
     - ``tim_strobe`` sampled at ``T``
     - ``T + 2``
   * - ``TIMER_EVENTS.mismatches``
     - On-time ``tim_strobe`` sampled at ``e``
     - ``e + 2``

.. list-table:: Status pins
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Driven by
     - Loaded at
   * - ``stat_alarm``
     - ``ALARM & ALARM_ENABLE`` not zero
     - The edge after a flag or ``ALARM_ENABLE`` changes
   * - ``stat_locked``
     - ``TIMER.locked``, set at edge ``T + 1`` of the lock
     - Edge ``T + 2``

Mapping banks and swap
~~~~~~~~~~~~~~~~~~~~~~

The mapping entries are held in two banks. One bank is active and feeds the crosspoint, and the
other is the shadow, which ``MAP`` writes and reads. After a core reset bank 0 is active and every
entry of both banks is disabled.

- Writing ``BANK`` with the other bank's number requests a swap. While the timer is locked the
  swap takes effect at the next read of slot 0 of group 0 in a hub BF with ``h = 0``, and the TX BFs built
  from that hub BF are the first to use the new bank. While the timer is unlocked the swap takes
  effect at once. ``BANK[4]`` is high while the swap is pending.
- Writing ``BANK`` with the active bank's number cancels a pending swap and otherwise does
  nothing, so the last number written always wins and a repeated request is harmless.
- After a swap the new active bank is copied entry by entry into the new shadow, so the shadow
  starts from what is on air. With the swap taking effect at edge ``ts`` (the edge ``t0`` of
  that read while locked), entry ``8o + j`` of the new shadow is written at edge
  ``ts + 4 + 8o + j``. The copy walks all 64 entry addresses, whatever ``SLOTS`` is.
  ``BANK[5]`` is high from edge ``ts`` until the last entry is written at edge ``ts + 67``.
- No swap takes effect while a copy runs. A swap that is due then stays pending until the copy
  has finished, and then follows the rule above, at the next such read while locked or at once
  while unlocked.

The copy starts late enough that no capture of a hub BF read before the swap can use an entry
it has changed. A relock can bring the swap ``2 SLOTS`` cycles after the slot-0 read of the
previous hub BF, which is then not cut, and that BF's last capture uses the old bank until edge
``ts + 4``. Every slot of a TX BF is therefore built from one mapping bank.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``MAP`` write while a swap is pending
     - Lands in the shadow, which is the bank that goes on air at the swap
   * - ``MAP`` or ``MAP_ACTIVE`` access during the copy
     - Waits until the copy has finished, then lands in or reads the new banks
   * - ``MAP`` or ``MAP_ACTIVE`` read executed in the cycle before a swap takes effect
     - Reads the banks as they were before the swap
   * - ``BANK`` access during the copy
     - Answered at once. A request for the other bank stays pending until the copy has
       finished. ``BANK`` reads show the copy and the pending swap
   * - Swap point during the copy, after a relock
     - The swap stays pending until the next swap point after the copy
   * - ``BANK`` write in the cycle of the swap point
     - The value written decides that swap
   * - Second ``BANK`` write while a swap is pending
     - The last value written decides. The active bank's number cancels the swap, and the
       pending bank's number leaves it pending
   * - Relock whose first hub BF takes a swap, ``2 SLOTS`` or ``2 SLOTS + 1`` cycles after the
       previous slot-0 read
     - The TX BF of the previous hub BF is built from the old bank in every slot
   * - Counter clear in the cycle of an event
     - The counter reads 1 afterwards
   * - Counter read in the cycle of an event
     - Returns the count before the event
   * - ``LINK_CONFIG`` write in mid-BF
     - Loaded at the link's reader stop at edge ``A + n + 2``, and taken by the reader at the
       next read of slot 0. A TX BF uses one delay and one enable. RX slots sampled at edge
       ``A + n + 2`` and later are written with the new enable
   * - ``ALARM`` clear in the cycle of an event
     - The flag stays set

Resets
------

Each clock domain has its own reset, asserted asynchronously and released through a
synchronizer. The core runs without ``reg_clk`` once ``reg_rst_n`` has been asserted. The port
is used once ``reg_rst_n`` has been released with ``reg_clk`` running.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ``rst_n`` low
     - Clears the datapath, the timer (unlocked), counters, alarms, ``LINK_CONFIG`` and both mapping
       banks. TX, ``stat_`` outputs low. Buffers are cleared after the release. The register
       port keeps running but acknowledges nothing until the core is ready
   * - ``reg_rst_n`` low
     - Clears the register port's ``reg_clk`` side: ``reg_ack`` and ``reg_rdata`` low. Traffic and
       every core register are unchanged
   * - Request in flight at ``reg_rst_n``
     - Executed once or not at all, and not acknowledged, as tabled below. A ``reg_req`` held
       high through the reset is taken as a new request. A write that sets a value (``BANK``,
       ``ALARM_ENABLE``, ``LINK_CONFIG``, ``MAP``) can be retried. A retried clear also clears
       what was counted or flagged after its first execution
   * - Request in flight at ``rst_n``
     - Executed once, after the core is ready again. Anything it did before the reset is cleared
       by the reset. A ring transfer under way is lost with the ring's registers, which the core
       reset clears. One exception: a request that the core had executed and acknowledged before
       ``rst_n`` fell may still be acknowledged at one of the next two rising ``reg_clk`` edges, once,
       with the data of that execution, and is not executed again
   * - Access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - Accepted, and acknowledged as usual
   * - Access in the first cycle after ``rst_n`` rises
     - Held until the core is ready, then executed and acknowledged

The held address, write data and read data have no reset, so neither reset can change them
under a request in flight.

The register port's reset drops the request that it passes to the core. The core drops a request
that it has not executed when it sees that request fall, two to three ``clk`` cycles after
``reg_rst_n`` is asserted, and the dropped request is never executed. After its reset the port
keeps its request to the core low for at least two ``reg_clk`` cycles and until it sees the
core's acknowledge low, so the core always sees the fall and a stale acknowledge never
completes a new request.

A link-register access whose request falls after its launch is abandoned. Its ring transfer still
runs to the end and is executed at its stop, but the response is discarded when it returns, and
the core takes no new request of any kind until then. The port can raise a new request about 15
``clk`` cycles after its reset, before the ring's 20 cycles are over, so without this an
abandoned read could complete the new request with its own data. The control block's busy flag
clears at edge ``A + 20`` of the abandoned transfer, with its last beat, so a request waiting
behind it is taken in the next cycle and launched at edge ``A + 21`` at the earliest. That edge
is read from the control block's RTL; the bench case ``ring_reset_wait`` checks only that the
waiting request is not launched before the return at ``A + 17``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Phase of the request at ``reg_rst_n``
     - Outcome
   * - ``reg_req`` high, not yet taken by the port
     - Not executed
   * - Taken, and not executed by the time the core sees it fall (on its way to the core, or
       waiting for core ready, a mapping copy or the ring)
     - Not executed
   * - Executed, acknowledge not yet seen by the master. A link-register access is executed when
       it is launched onto the ring
     - Executed once, never acknowledged
   * - ``reg_ack`` high
     - Executed once. ``reg_ack`` falls with the reset

Test modes
----------

``scan_mode`` high puts both internal resets under direct control of ``rst_n`` and ``reg_rst_n``.
``scan_en`` high shifts every scan chain and opens every clock gate, with ``rst_n`` and
``reg_rst_n`` held high. There are eight chains, and chain 7 holds the ``reg_clk`` flops alone,
so no chain mixes clocks.

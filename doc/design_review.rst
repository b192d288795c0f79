IQ crosspoint design review
===========================

Before any design work the first plan was read against the requirements by engineers who had no
part in it and were given only the requirements and the plan. They worked concrete cases through
it step by step: areas and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. They recomputed its budgets and
reported only faults that they could show with a failing case. Findings raised more than once are
merged.

The plan was then fixed. Each fix below is now part of the IQ crosspoint plan and the IQ
crosspoint interface, and figures in the failing cases are those of the first plan. Testbench
cases are described by what they do, and flow entries name the stage or script that shows the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - West strip overfull. At a core of about 1,640 x 2,050 um the strip was 180 to 184 um wide
       and held ingress, egress and the whole crosspoint, 270,000 to 346,000 um2 of cells at a
       local density of 72 to 94%. Revision B moved the SRAMs 52 to 63 um west, giving 109 to 144%.
     - Serious
     - The crosspoint is spread over the two read channels and the strip. The strip holds only
       the port registers and the first and last link stages, and its width is set by Revision B.
       A region table covers both outlines, and Revision B is placed before RTL freeze.
     - Region table in the floorplan note. Global placement and global route of both outlines at
       the first milestone, with their congestion maps.
   * - R2
     - Channel mouths could not carry the broadcast. Five channels of 77 um have 226 met1 and 113
       met3 tracks. A slot bank in a channel needed 372 wires there (248 broadcast and 124
       aligned-stream bits), and 400 in the middle write channel.
     - Serious
     - Slot banks sit only in the two read channels and the strip. Four streams cross between
       read channels through the strip and the gap, and only 32 egress bits per output leave a
       read channel. Write channels and margins carry no broadcast. Heights come from the region
       table.
     - Wire count per channel in the region table. Global-route overflow of both outlines.
   * - R3
     - East end of the middle write channel double-booked. Timer, register port and control
       registers (about 4,000 cells, 45,000 to 80,000 um2) in 713 x 77 um came to 82 to 147%,
       beside the port-0 buses of four SRAMs.
     - Serious
     - Per-link counters sit with their ingress and reader. The rest takes an east region (a
       40 um margin and the channel's east end) counted in the region table. East pins spread
       over about 150 um on met3.
     - Region table. Placement density map of the east region.
   * - R4
     - Revision B had 0.27 points of headroom. A base at exactly 42% reads 47.73%, and a
       different tree and repair adding 2,600 um2 would exceed 48%.
     - Serious
     - Utilization is defined on the netlist entering placement, which both outlines share, so it
       reads 42.0% and 47.7% by construction. The final figure is reported beside it.
     - Utilization and pin-rule script on both outlines, seen to fail once on a bad outline.
   * - R5
     - Stale words read as valid after a re-phase. An early BF strobe at cycle 5 leaves words
       ``{b mod 64, 5..7}`` holding samples 64 BFs old with good parity. An HF strobe at link BF
       100 sends 224 samples 19 us old as valid.
     - Serious
     - Any re-phase takes the link out of alignment, and its reads are empty for the next 64 BFs.
     - Testbench: an early BF strobe, a late one and an HF strobe out of place, each checking that
       no stale sample reaches a TX port.
   * - R6
     - Shadow bank two swaps old. After reset a full map is written into bank 1 and swapped on
       air. A one-entry remap written into bank 0 and swapped puts 63 disabled entries on air.
     - Serious
     - In the 64 cycles after a swap the new active bank is copied into the new shadow through
       the table's write path.
     - Testbench: one-entry remap across an HF boundary, checking that the other 63 output slots
       are unchanged and that no slot is lost.
   * - R7
     - Pending swap hangs the register port. Before the first timing strobe there is no HF
       boundary, the next mapping write was held until the swap, and ``reg_req`` stayed high with
       no status readable. When locked the stall was up to 5,376 cycles.
     - Serious
     - Writes are not held for a pending swap, because the core cycle decides the bank. While
       unlocked a swap takes effect at once. Only the 64-cycle copy makes a table access wait, and
       a status bit shows a pending swap or copy.
     - Testbench: swap and mapping write before lock, and writes during a pending swap, with a
       bound on every acknowledge.
   * - R8
     - Resets in mid-request. A register-port reset between a swap's execution and its
       acknowledge made software retry, and the retry put the old map back. Clearing the held
       address under a synchronizing request wrote 0 to address 0. A core reset after the
       acknowledge was caught returned cleared read data.
     - Serious
     - Held address, data and read-data registers have no reset. The acknowledge waits for a
       synchronized core-ready. The ``BANK`` write names the bank, so a retry is harmless. After
       its reset the ``reg_clk`` side waits for the acknowledge to be low. The interface states
       the outcome of each case.
     - Testbench: each reset alone in mid-traffic and in mid-request, and an access in the first
       cycle after each reset ends.
   * - R9
     - HFN wrap. HFN runs 0 to 149, so a binary successor of ``{BFN, 149}`` relocked the timer
       every 10 ms.
     - Minor
     - HFN wraps at 150 with BFN plus 1. An on-time strobe with an unexpected number is counted
       in ``TIMER_EVENTS.mismatches``, and the timer takes its number without moving the read
       schedule, so a hub that renumbers its hyperframes at the same phase is followed from its
       first new strobe. A strobe away from the prediction relocks, as before.
     - Testbench: a run across the HFN wrap, and the test ``hub_renumber``, whose hub renumbers
       at the same phase. The sign-off configuration plants the earlier rule
       (``tests/cases/timer_keeps_number.patch``) as a fault that its bench run must catch.
   * - R10
     - Delay change in mid-frame. Changing ``delay[2]`` at ``t = 4`` split one TX frame between
       two input BFs and repeated or skipped a BF.
     - Minor
     - Delay and enable are sampled once per BF, at the read of slot 0.
     - Testbench: a delay change in mid-frame.
   * - R11
     - SRAM power counted twice. The Liberty already gives 4.45 mW per SRAM with both clocks
       running, and adding 6 mW gave 10.5 mW.
     - Minor
     - 1.6 mW is added per SRAM, and the SRAM clocks are never gated.
     - Macro power figure of the sign-off power check.
   * - R12
     - Sign-off's utilization counts the SRAMs. ``(450,000 + 2,276,300) / 3,348,000`` reads 81%.
     - Minor
     - The project's script computes the plan's definition.
     - Utilization and pin-rule script, as R4.
   * - R13
     - East-pin escape and south pins in Revision B. 104 east pins had a 30 um margin, and any
       south pin east of the band would move.
     - Minor
     - East pins spread around the middle write channel. South pins lie under the west strip.
     - Pin-rule script on both outlines.
   * - N1
     - One slot-register bank would serve with the frame out at 15 cycles.
     - Not changed
     - The requirements ask for double buffering, and the second bank lets the TX frame start
       move up to the 27-cycle limit. With the two-phase broadcast (R14) the frame leaves at 23
       cycles while the next BF is captured, so both buffers are needed. The second buffer is now
       each output's shift register (R22).
     - Testbench: sustained workload with every link full and every output slot mapped, checking
       the TX frame position.
   * - N2
     - The TX budget leaves about 2.8 to 2.9 ns of insertion delay at ss by the review's figures,
       against the plan's 2.4 ns.
     - Not changed
     - The plan keeps 2.4 ns as its target for margin.
     - Clock tree synthesis report of the TX port registers' insertion at ss. Sign-off setup of
       the TX ports at ss.
   * - N3
     - Buffer depth. Reads are allowed 1 to 62 BFs behind the write, so two links' fiber delays
       can differ by 61 BFs (15.9 us) at any phase of the hub timing, and by a full 16 us only at
       some phases.
     - Not changed
     - The requirements ask for about 16 us. The plan states both figures.
     - Testbench: programmed delays 0, 1, 62 and 63 at distances on both sides of the limits.

Review of the two-phase broadcast
---------------------------------

Global routing of the first full design overflowed, and we changed the crosspoint to carry its
broadcast in two phases. The change was reviewed in the same way by an engineer with no part in
it, who was given the requirements, the plan and the interface note with their changes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R14
     - Global route of both outlines overflowed (158,806 in the base, demand 100% of met1 to met4).
       Nets driven from the slot banks, the crosspoint and the egress were 71% of the placement's
       wire length, and each of the 64 slot multiplexers took all 240 broadcast data bits.
     - Serious
     - The two link groups are read in turn over 16 cycles, each read channel's broadcast carries
       124 bits, and each slot register selects 4:1. The TX frame leaves 23 cycles after the first
       aligned read (limit 27).
     - Global route of both outlines (IQ crosspoint runs, runs 7 and 8).
   * - R15
     - With the groups read in alternate cycles, an off-point HF strobe sampled one edge after a
       link's slot-0 read re-phased it to the BF being read. Word ``{0, s}`` was written at
       ``t0 + 4 + s`` and read at ``t0 + 2s``, so slot 4 was read and written at the same edge and
       slots 5 to 7 carried the new run, all as valid.
     - Serious
     - The groups are read one after the other, each link's slots in consecutive cycles from its
       own slot-0 read, so a re-phase after that read writes every word after it has been read.
     - Testbench: an HF re-phase one edge after the slot-0 read on a link of each group.
   * - R16
     - A relock in mid-BF left the old schedule's reads of the other group running into the new
       one's broadcast, and the TX content of a cut BF was not specified.
     - Minor
     - Every read of the old timing after the relock's third edge is dropped, and a TX BF built
       from a hub BF whose reads were cut is not sent, ``tx_bf`` included.
     - Testbench: relocks at an even and an odd offset from a slot-0 read.
   * - N4
     - The mapping swap now has one cycle between the last capture of a BF and the first of the
       next, against eight before, and only up to ``SLOTS = 8``.
     - Not changed
     - ``SLOTS`` is held to 6 to 8 by the buffer depth already.
     - Testbench: remap at the HF boundary with every slot mapped.


Second review of the plan
-------------------------

A second review, made in the same way, worked more cases through the design. R21 was first
found by reasoning during the review of the two-phase broadcast and had no test. The failing cases describe the design before these fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R17
     - A link whose BF number was never set by an HF strobe was read as valid. A link plugged
       in at framer BF 100 counted from 1 at its first BF strobe, was aligned 64 BFs later and
       sent every sample misaligned, with its BF number 99 off. A missing strobe left the link aligned, and a
       strobe away from the 21-cycle point blanked it for 64 BFs only.
     - Serious
     - The BF number is unknown after a core reset, a BF strobe away from the 21-cycle point
       and a missing strobe, and only an HF strobe makes it known. Reads are empty until 64 BFs
       after that. An HF strobe on time leaves an aligned link alone. ``REPHASE`` keeps its
       meaning and a missing strobe is not counted.
     - Bench run unknown_bf
   * - R18
     - A table write waiting for the mapping copy stays in the core through a ``reg_rst_n``
       pulse, and its late acknowledge answers the next request.
     - Serious
     - The RTL already kept to the rule that the interface now states. The core drops a request
       that it has not executed when its synchronized request falls. The acknowledge
       synchronizer leaves reset reading high, so the port holds its request low for at least
       two ``reg_clk`` cycles and until the core's acknowledge is low. A simulation with the
       reset at 26 points of a write waiting for the copy found the write dropped or executed
       once, and the next read answered correctly. The interface tables the outcome for each
       phase of the request.
     - Bench run port_reset_wait
   * - R19
     - A second swap during the copy puts a half-copied bank on air. The RTL kept it away only by
       holding every ``BANK`` write until the copy had finished, and a swap point during a copy
       was not guarded.
     - Serious
     - No swap takes effect while a copy runs. A ``BANK`` write during the copy is answered at
       once, and a request for the other bank stays pending until the copy has finished, then
       takes effect at the next swap point while locked or at once while unlocked.
     - Bench run swap_during_copy
   * - R20
     - The interface said that writing the active bank's number does nothing, against its own
       table of colliding requests, so it gave no way to cancel a pending swap.
     - Minor
     - The last number written wins. The active bank's number cancels a pending swap, and the
       pending bank's number leaves it pending. The RTL already did this.
     - Bench run swap_cancel
   * - R21
     - A relock whose first hub BF (``h = 0``) takes a pending swap ``2 SLOTS`` or
       ``2 SLOTS + 1`` cycles after the previous slot-0 read does not cut the previous BF. Its
       last captures used the old active bank up to edge ``ts + 4``, while the copy rewrote that
       bank from ``ts + 2``. In simulation at both offsets, output 0 slot 0 of the previous TX
       BF carried the source of the new mapping.
     - Serious
     - The copy starts two cycles later and writes its first entry at ``ts + 4``, after the
       last capture of any earlier BF. ``BANK[5]`` is high until ``ts + 67``, and a table access
       waits for up to 67 cycles.
     - Bench run relock_copy


Review of the TX shift register
-------------------------------

Global routing still overflowed with the two-phase broadcast, and the 16:1 egress select of two
slot-register banks was the largest block of wiring outside the slot banks. We replaced the
second bank by a shift register in each slot bank. An engineer with no part in the change
reviewed it against the requirements, the plan and the interface note, and compared the new RTL
with the old in lock-step simulation (the same inputs to both, every TX, status and register-port
output compared) at ``SLOTS = 6``, 7 and 8, with relocks at every offset from 0 to 44 edges after
a slot-0 read, double relocks, swaps and a core reset. The comparison found no difference in
about 107,000 edges a run, and it did find a fault put into the new RTL on purpose.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R22
     - No failing case. The copy into the shift register (edge 21 for ``SLOTS = 8``) and the next
       BF's first capture (edge 26) never meet, a relock that comes ``2 SLOTS`` edges after a
       slot-0 read copies and captures at the same edge, which is safe, and two BFs can never
       shift at once.
     - None
     - The findings were in the documents: N1 still named two banks, R16 disagreed with the
       interface on a cut BF, and the plan's unit table was out of date. All three are corrected.
     - Bench, all runs. Bench run relock_copy and the relocks run check the cut BF.



Review of the second floorplan
------------------------------

Every routed trial of the first floorplan overflowed, so the floorplan was revised. One reviewer
with no part in the revision read the requirements, the plan and the run records and checked the
revision against its area and wire budgets in both outlines. The reviewed draft put the whole
crosspoint in one column along the west edge with reads grouped by read channel. The fixes below
are now part of the plan, and the failing cases describe that draft.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R23
     - The west column could not pass its buses between the read channels. At y = 1,100 um,
       inside link 3's pins, it had to carry the 132-bit broadcast with its controls, a 124-bit
       group stream between its read channel and the broadcast register, the RX words of links 2
       and 3 (64) and the mapping bus (30): 350 wires on 545 derated met2 and met4 tracks in the
       base (64%) and 394 in Revision B (89%), against a budget of 60%.
     - Serious
     - Reads are grouped across the read channels (links 0, 1, 4 and 5, then 2, 3, 6 and 7), so
       each channel sends 62 bits in each of 16 read cycles and every crossing stream is 62 bits.
       The cut table covers the strip just north and south of the write channel and between the
       clusters, and every channel at its mouth, along the west column, at the gap and at each
       cluster's east end.
     - Cut table of the floorplan note (``budget.txt`` of the floorplan stage) for both
       outlines. Measured cut tables at global route of runs 33 (Revision B) and 32 (base). The
       strip cuts hold to the budget in the plan (54% in Revision B) but measure 81 to 105% in
       run 33, and the read-channel cuts exceed it in the plan (82 to 96%) and in every run, so
       this finding stays open.
   * - R24
     - Revision B could not hold the crosspoint in a column 165 um wide. Banks and ports of about
       284,000 um2 in 164.84 x 2,048.16 um gave 84%, and four of the eight link bands touched no
       read channel. Spilling one bank into each read channel needed 303 wires at the column
       boundary and 416 um of channel height against 382.
     - Serious
     - Two T-shaped clusters, each the west part of one read channel and the strip beside it,
       with four whole slot banks in regions of their own at 60% placed density (two in the
       strip, two along the channel), their own broadcast register and their four links' pins at
       their height. The gap and east margin are one pin lane each, the write channel and margins
       are sized from their buses, and the rest of the height goes to the read channels. The RTL
       is frozen again only after Revision B meets its budgets at global route.
     - Region table of the floorplan note for both outlines, and global placement and global
       route of Revision B (runs 26 to 28) ahead of the base (runs 29 and 30), and of both with
       the committed floorplan (runs 32 and 33). The regions meet their budget in the plan and
       hold 57 to 65% at global route, but neither outline routes. Runs 35 and 36 took both
       through the tree to sign-off with 120,207 and 127,606 of overflow after the tree, and the
       RTL was frozen for release 1.0 without meeting this condition. Placed freely, with the
       boxes kept as budget zones, the banks halved the overflow before the tree (runs 50 and
       51), and neither outline routes yet.
   * - R25
     - East pins faced the SRAM edges. 104 east pins over 140 um centred on a 73 um channel put
       about 25 on each side against rows 1 and 2, whose east edge was 17 um from the core edge,
       and their wires took 60% of that strip.
     - Minor
     - The east pins stand in the channel openings: the register port's request side in the
       north read channel, its acknowledge and read data in the write channel, timing and status
       in the south read channel. Revision B keeps their order and heights.
     - ``east_pin_openings`` of the floorplan check on both outlines, and its failing case with
       a pin moved in front of row 2.
   * - R26
     - The Revision B band fell short of 12%. 137 sites is 63.02 um, 11.97% of the base free
       area.
     - Minor
     - The band is rounded up to whole sites, at least 12% and less than one site more: 138
       sites (63.48 um, 12.05%) on the netlist of commit 6d0bd4d and 136 sites (62.56 um, 12.02%)
       on the current one, which gives 47.73% utilization.
     - ``revb_band`` and ``utilization`` of the floorplan check, with failing cases one site
       short and one site over.

Review of the link counters
---------------------------

The event counters moved from the control block into the links (runs 60 and 61). One reviewer
with no part in the change read the requirements, the plan and the interface note as changed,
worked the counter rules, the resets and the acknowledge bound through the new pipeline edge by
edge, and found them to hold. The faults below describe the reviewed draft, in which every link
had its own read-back register.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R27
     - The base die went over its limit. The netlist grew to 453,435 um2, which at 42%
       utilization gives a core of 1,638.52 x 2,048.16 um and a die of 3,396,510 um2 against
       3,395,600 um2. Keeping the old die instead gives 42.65%.
     - Serious
     - One read-back register for the two links of each SRAM row, and the count selected by
       MUX4 cells: 450,917 um2, a base die of 3,390,131 um2 and a Revision B die of
       3,260,542 um2 (limit 3,265,900 um2).
     - Floorplan stage of runs 66 and 67, and ``die_area_um2`` in signoff's ``size`` check.
   * - R28
     - The counters' words had no route in the cut table. Links 0 and 1 count in the north
       margin, so 32 read-back wires and 7 strobe and address wires left the margin through a
       mouth cut planned at 76 of 96 derated tracks (120% with them), or through the pin lanes
       that are kept for SRAM wires.
     - Medium
     - The shared register of R27 sends one 16-bit word a row, 23 wires a margin.
     - Global route of runs 66 and 67. The floorplan's cut table does not count these wires.
   * - R29
     - The per-channel group select was justified by a net that no record showed, and both
       copies still load from one ``capture_group`` register.
     - Minor
     - The run record "Runs 54 to 75: counters in the links" gives the net of run 51. What
       crosses between the read channels is now a two-sink net with a whole cycle.
     - The same record.

Review of the third floorplan
-----------------------------

After runs 26 to 96 missed a clean global route with the two clusters, the plan moved the
crosspoint into one stack in the west strip. One reviewer with no part in the revision read the
requirements, the plan, this project's floorplan note, the run records and the slot bank RTL, and
recomputed the revision's budgets. The reviewed draft kept about six banks in Revision B's strip
and spilled two into one read channel, sized the lanes for the SRAM side pins alone, and took the
crosspoint's expected wire from run 33.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R30
     - Revision B's two spilled banks failed at the far bank. The cut between them carried that
       bank's broadcast and tags, its TX, the east-column stream and the table bus, 227 wires on
       323 derated tracks (70%), and sized to 60% that read channel needed 135 to 149 um, which
       took the channels to 368 to 382 um against 379 um.
     - Serious
     - No bank is spilled. The base, whose strip holds the stack at about 62%, proves it first,
       and Revision B is tried with the same tiles only if the base's tiled grid makes its density
       credible.
     - Runs 97 to 107 (record "Runs 97 to 108: the crosspoint stack at global route"): the base
       missed. Runs 110, 113, 114 and 117 (record "Runs 109 to 117: port-register fences,
       Revision B on the stack, sign-off of both outlines") placed Revision B with three tiles a
       row, its banks at 98.3% to 99.4% of their boxes, and its global route after the tree
       overflowed by 145,140 (run 113) and 145,385 (run 117), and by 159,512 without tiles (run
       114): the third floorplan's miss in Revision B too. No bank is spilled in either outline.
   * - R31
     - The wires that cross each SRAM were left out of the lanes and mouths. Each reader takes
       its ingress's BF index and alignment and returns its events to the link's counters, and
       the SRAM obstructs met1 to met4, so these pass a lane or the strip. With them the gap
       reached 134% of a 10 um lane.
     - Serious
     - East-column links cross through the gap, sized for 23 wires (16.10 um), and west-column
       links and the margins' read-backs through the strip. The east margin is sized for its side
       pins and the timer's read schedule, 29 wires (20.24 um), after run 97 measured the
       schedule there.
     - The lane rows of the cut table in ``budget.txt`` and in the region table of the global
       route stage (runs 97 and 100).
   * - R32
     - Banks 2 to 5 could not stand at their TX pins' height: with the pins at the write channel,
       four banks at 70% would have filled 205% of the strip there.
     - Serious
     - The banks stand in link order over the whole strip, and each link's west pins move to the
       middle of its bank. The RX buses then run along the strip to their write faces and are
       counted in the strip's cuts.
     - The floorplan check's ``west_pins_at_banks`` and ``bank_boxes`` items with their failing
       cases, and the strip cuts of the cut table.
   * - R33
     - The expected wire mixed runs and left out nets, so the draft's marks sat within 10% of the
       estimates and could not tell a working stack from a failing one.
     - Medium
     - The floorplan note measures the crosspoint's wire by source in run 92 (1,288 mm of
       2,851 mm), and the marks are relative: crosspoint at most a third, total at most 80%,
       and no overflow before detailed routing.
     - ``scripts/wire_by_source.tcl`` on run 92 and on runs 97 to 106 (the record above).

Review of the fourth revision
-----------------------------

After three floorplans missed a clean global route, the plan turned to the netlist's wire. One
reviewer with no part in the revision read the requirements, the plan, this project's floorplan
note, run records, interface and RTL, and recomputed the draft against the records. The draft
judged the change by total wire, added a reset-free datapath, sent the mapping-bank tag with the
timer's new strobes, gave the ring no transfer rules and left Revision B's floorplan open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R34
     - The draft's levers did not match its gap. At 55% of derated track the base had to lose
       about 1.0 m of its 4.36 m of router wire, while moving the counters saved 0.27 m, and the
       reset-free datapath saved nothing, because the wide registers already had no reset. The
       RX group and the ring's own wires were not charged.
     - Serious
     - The reset item is dropped. The census counts the ring, the strobes and the status wires
       that stay, and counts repair-buffer wire once with its source.
     - ``scripts/wire_census.tcl`` on runs 118 and 119, in the floorplan note's "Wire census of
       the stack".
   * - R35
     - Average usage could not tell a route that closes from one that does not. Runs 85 and 87
       reached 47.7% and 46.1% and still overflowed by 18,620 and 6,505, inside the SRAM rows
       beside the write channel.
     - Serious
     - The gate is the crossing table of each SRAM row and the channels' cut table at 60%, with
       the ring and strobes counted. Zero overflow after the tree is the mark.
     - The planned tables in the floorplan note (base 44% to 60% and 15% to 58%), and the same
       tables measured on run 123's global route after the tree.
   * - R36
     - Revision B had no candidate floorplan, and its pins were not settled. The stack fills its
       bank boxes to 98%, and the clusters' cut table put its mouths at 82% to 87%.
     - Serious
     - Pins of both outlines are set together, and Revision B's arrangement must close its
       paper tables before any RTL change, or its fourth miss is recorded then.
     - Revision B's paper tables (131% to 184% planned) and the R90 macro trial
       (``scripts/sram_r90_trial.sh``): no arrangement closes, and the miss is recorded in the
       floorplan note and ``signoff/pending``.
   * - R37
     - The register ring broke the register port's reset rule and its acknowledge bound. After
       ``reg_rst_n`` the port can raise a new request about 15 ``clk`` cycles later, before a
       ring of 16 stops returns, so an abandoned ``HAZARD`` read could acknowledge a new
       ``TIMER`` read with its own data.
     - Serious
     - One tagged transfer at a time, a request executed when launched, an abandoned response
       discarded and no new request taken until it returns, and the acknowledge bound restated
       from the round trip (18 ``reg_clk`` cycles for a link register).
     - Bench runs ``ring_port_reset``, ``ring_core_reset``, ``ring_back_to_back`` and
       ``ring_phase_table``, and the bound checked in every access.
   * - R38
     - The new read strobes carried the wrong bank at a swap and the wrong index at a re-phase. A
       slot-0 strobe that leaves the timer two cycles early named the old bank, and a re-phase
       could not tell an HF strobe from an early BF strobe, so the reader's copy of the write
       index stayed 37 BFs off.
     - Serious
     - The bank tag keeps its path through the crosspoint. The ingress sends its slot-0 write
       pulse, an index-to-zero bit, the aligned level and takes the enable, and each reader keeps
       its own copy of the write index.
     - The bench's assertion that each reader's copy equals the ingress's write index at every
       first aligned read, in every test, and the run ``bf_copy`` through re-phase, relock,
       disable and enable, with the existing swap tests.
   * - R39
     - A simulation check left 48 flops in the netlist. Each reader's assertion read the
       ingress's write BF index on a port of its own, so synthesis kept that index.
     - Serious
     - The check moves to the top and reads both indexes by hierarchical reference. The
       ingress's index has no port, and synthesis, which ignores assertions, drops it.
     - The bench with ``tests/cases/bf_copy_no_zero.patch`` applied (all 12 runs stop on the
       assertion), and the synthesis report of the frozen netlist (966 um2 less, no
       ``write_bf`` flop in any ingress).
   * - R40
     - The outline was kept after the netlist grew, so utilization missed by construction
       (44.36% and 50.45% in runs 128 and 129).
     - Serious
     - Both outlines are derived again from the netlist that the floorplan reads: the base at
       42% and Revision B with a band of 12% of the base's free area, pins set together.
     - The floorplan check's utilization and pin rules on both outlines, and the die-area
       limits in the sign-off run.
   * - R41
     - The root clock net's reserved path was planned and not built. Routed with the signals it
       took 4.5 to 4.7 mm of guides against 1.62 mm alone, and the TX port registers behind it
       missed their budget.
     - Serious
     - ``flow/scripts/clock_root.tcl`` finds the net that the ``clk`` port's buffer drives,
       routes it alone and keeps its wires. The global router does not route a net that has
       wires and takes its shapes as blockages.
     - The root's guides and wire in ``reports/7_root.txt``, and port skew and TX output slack
       in the sign-off run.
   * - R42
     - The egress units spread along the strip and held the worst internal path (-6.359 ns at
       ss in run 128, select to TX parity).
     - Serious
     - Each egress unit joins its link's port fence at the west edge beside its bank, which
       widens over the bank's free rows to hold it. Revision B keeps only the TX registers
       there, since its tiles leave six free rows a bank and the tree's buffers could not be
       legalized with the whole unit in (run 131).
     - The worst internal paths at global route and in the sign-off run.
   * - R43
     - The released database was a route stopped after one iteration and never repaired.
     - Serious
     - The route goes past the global route's overflow by default, to the router's iteration 8
       in the base and 1 in Revision B. The ECO stage's repair of the routed database (sizing by
       the ranking, buffering, hold at every corner with ``scan_en`` free, then a router pass)
       is left out of the release: the router keeps an unchanged route (run 138), but the nets
       that the repair hands back must be routed among the fixed wires of an overflowing route,
       and it did not route them (runs 136 and 139). Revision B instead repairs slew,
       capacitance, setup and hold at the global route, before the detailed router (runs 141
       and 143); the base does not, since there the repair did not mend setup once its cells
       were legalized and nearly tripled the router's first count (run 143). Both outlines
       repair antennas with jumpers and diodes on the global route, before the detailed router
       (runs 153 and 154), and the ECO stage adds no diodes. Release 1.1 carries both routes on
       with fill only.
     - The detailed router's count by iteration (``reports/7_route_iterations.txt``), the
       trials of runs 138 to 141, run 143, and the sign-off run 144 (record "Runs 137 to 144:
       repair at global route, release 1.1 from one make").
   * - R44
     - One row of the register port's phase table had no test: a second ``reg_rst_n`` while a
       request waits behind an abandoned ring transfer.
     - Minor
     - A bench case for that row and for the access in the first ``reg_clk`` cycle after the
       reset ends.
     - Bench run ``ring_reset_wait``, which fails when the port takes a request while an
       abandoned transfer is out, or acknowledges an abandoned response.
   * - R45
     - The core reset as data in ``reg_clk``. The register port's core-ready term came from a
       reset synchronizer on ``reg_clk`` cleared by the core's reset copy, and fed the next state
       of ``port_request``, ``reg_ack`` and ``reg_rdata`` (34 flops). An assertion of ``rst_n``
       inside the setup and hold window of the acknowledge edge could leave ``reg_ack`` high with
       the request still held, so the old access ran twice and the next one was acknowledged
       with its data, or a read completed with only some bits of ``reg_rdata`` loaded. Static
       timing does not time the clear-to-output arcs into those D pins.
     - Serious
     - The core reset reaches ``reg_clk`` only through the core's acknowledge, which it clears
       at once and whose two-flop synchronizer on ``reg_clk`` brings the fall to the 34 flops on
       one ``reg_clk`` edge. An acknowledge already crossing when ``rst_n`` falls can be taken at
       one of the next two ``reg_clk`` edges, once, with the data of its execution, and the
       interface's reset table states it. No other flop takes a reset of another domain as data.
     - The tests ``read_core_reset`` and ``ring_core_reset``, which accept an acknowledge after
       the fall of ``rst_n`` only at the first two rising ``reg_clk`` edges, for an access that
       the core can have executed, and with its data from before the reset. ``make
       reset-domains`` (``scripts/reset_domains.py`` on the flattened RTL), which fails on
       the earlier port (``tests/cases/reset_as_data.patch``, run by ``make cases``), and the
       crossing entry of the acknowledge synchronizer in the sign-off configuration. No port
       test can fail on the removal of a second synchronizer, of the core reset on ``reg_clk``
       with its term in the acknowledge, that an earlier form of this mend added: it fell at the
       same ``reg_clk`` edge as the synchronized acknowledge, so no port showed it. No
       simulation here shows the window. Icarus 13 reports "Timing checks are not supported",
       and Verilator 5.046 left the notifier of a violated ``$setuphold`` unchanged in a trial,
       so no flop goes unknown on a violated setup or hold, and the zero-delay bench sees every
       flop take the same value.

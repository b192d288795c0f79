# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Routed base outline, run 155, a route past the global-route overflow](runs/images/r155_base_routed.png)

## Status

The design is not signed off. The route stage repairs antennas on the global route in both
outlines, with jumpers and diodes (commits 95744fd and 25c8d54). Two checks of the project's own
stand in on the GDS where signoff cannot see. `make sram-drc` runs the kit's KLayout deck inside
the SRAM footprints, which signoff's `drc` takes as black boxes, and `make gds-antenna`
measures antenna ratios on the GDS, with the metal and gates inside the SRAMs (commit 3393e21).
Revision B was laid out and signed off with the repair in run 154 and the base in run 155. In
both, the global route overflows into the SRAMs and the router lays met1 and met2 through their
obstructions, so the kit's deck finds 3,747 (base) and 48,807 (Revision B) markers inside the
footprints, via faults among them, and those faults stay open. Records "Runs 153 and 154:
antenna repair on the global route, and the kit's deck inside the SRAMs" and "Run 155: the base
with the antenna repair, and what the router leaves inside the SRAMs".

The RTL takes the core reset into `reg_clk` only through the
core's acknowledge and its synchronizer, and lets the timer follow a hub that renumbers its
hyperframes (commits bd02b7a and cd09195). Both outlines were laid out again from it on release
1.1's flow and floorplans. The routing target is still missed in both outlines, and the classes
that the route decides stay open with it. Release 1.1 (tag `v1.1`) keeps the RTL before those
mends and is not signed off either. Record "Runs 151 and 152: the port without its core-running
synchronizer".

Revision B's figures come from `make signoff SIGNOFF_OUTLINES=revb SIGNOFF_RECORD=1
NUM_THREADS=7 SIGNOFF_JOBS=4` of commit 25c8d54 in a fresh clone beside the specification's
folder, so `signoff run` compared the lock (run 154). The base's come from run 155, made in the
working checkout beside the specification's folder (below). Before the antenna repair, both
outlines came from one `make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4` of commit
cd09195 in a fresh clone beside the specification's folder, which also compared the lock: run
151 is its base and run 152 its Revision B. The base's
sign-off in that make failed `rebuilt` alone, since the smaller netlist made the base die 0.46 um
narrower and its committed pin order and power feed points no longer matched the views. Commit
59ea245 copies both from that make's views, and `signoff run` of the base was repeated on the
same views in the same folder (`-D outline=base --out build/signoff/full-base -j 4 --record`).

- Base (run 155): `SIGNOFF OPEN iq_crosspoint-base`, 24 checks passed, from `signoff run
  signoff/iq_crosspoint.toml -D outline=base --out build/signoff/full-base -j 6 --record` on the
  views of `make views power-sources OUTLINE=base NUM_THREADS=14` (flow files of commit
  25c8d54), with the lock compared; routing, antenna, drc, lvs, slack, clocks and electrical
  are open, each listed in `signoff/pending`. The floorplan check on the final database passed
  22 of 22 items and the scan shift simulation passed (8 chains, 1,589 shift cycles). The SRAM
  footprint check found 3,747 markers and the GDS antenna check 77 nets (`sram_drc.base`,
  `gds_antenna.base`). Those four were run by hand beside the sign-off, not by `make signoff`.
- Revision B (run 154): `SIGNOFF OPEN iq_crosspoint-revb`, 24 checks passed; routing, antenna,
  drc, lvs, slack, clocks and electrical are open, each listed in `signoff/pending`. The scan
  shift simulation on the final database passed (8 chains, 1,589 shift cycles). The floorplan
  check failed in that make, because it also reads the base's floorplan, which a make of
  Revision B alone does not build. Run again in the same clone after `make place OUTLINE=base`,
  it passed 23 items and was open on `floorplan.revb.bank_density` alone. The SRAM footprint
  check found 48,807 markers inside the SRAMs (`sram_drc.revb`, listed after that make), and
  the GDS antenna check, run later on the same GDS, 84 nets (`gds_antenna.revb`).
- The project's own checks passed in the makes of runs 151 and 154: the four-state reset
  simulation, the latency measurement (3 and 23 cycles), the reset-domain check and the failing
  cases, the SRAM footprint case among them.

Runs 128 and 129 (commit 8f55ae9, the ring's first freeze at 784d6e5 in the stack's outline)
were SIGNOFF OPEN with 23 passed and the same seven classes open, on a route stopped after one
iteration (record "Runs 123 to 129"). Before the ring, runs 116 and 117 (one `make signoff` of commit e2a1952) gave the same verdicts
with the same classes open; their figures stand beside runs 128 and 129 in the record "Runs 123
to 129: the register ring and the read strobes, to global route and sign-off".

Where the route failed before the ring: the strip carries the crosspoint and the port bands at about 68% of its
area, and the nets that must cross an SRAM row between the channels (the control registers' link
delays and enables, the timer's schedule, the counters' read-backs and the crossing wires between
each ingress and its reader) outnumber what the lanes beside the SRAMs carry. Run 102 counted 121
and 123 such nets at the two rows beside the write channel, where the gap and the east margin hold
52 at 60% of their tracks. In run 116 14,380 of the base's 25,557 overflow after the tree lies
inside the SRAMs, on 347 nets.

Earlier attempts: runs 8 to 19 and 24 to 34 tried placement settings, layer adjustments, regions,
broadcast copies, channel heights and two floorplans; runs 37 to 96 the second floorplan's bank
placement, broadcast, fanout limit, event counters, west pins, column gaps, bands, transport
registers, scan zones, write channel heights, a taller outline and a 32% core (records "Runs 37
to 53", "Runs 54 to 75", "Runs 76 to 91" and "Runs 92 to 96"); runs 97 to 117 the stack, its
tiles, fences at the SRAM faces, the mouths and the pin band, and Revision B on it.

## RTL

The RTL is frozen at commit 10629b7 for release 1.0. The freeze does not meet the plan's
condition, which asked that both outlines meet their budgets at global route first. One netlist
serves both outlines.

| | Base | Revision B |
|---|---|---|
| RTL commit | 10629b7 | same |
| Netlist entering placement | 35,773 cells, 446,519 um2 | same netlist |
| Core (width x height) | 1,634.84 x 2,042.72 um | 1,572.28 x 2,042.72 um |
| Die | 1,645.88 x 2,053.60 um (3,379,979 um2) | 1,583.32 x 2,053.60 um (3,251,506 um2) |
| Utilization by the plan's definition | 42.00% | 47.73% |
| Outline | SRAMs in two columns of four against the east edge, 22 um east margin and gap | band of 136 sites (62.56 um, 12.02% of the base free area) taken from the east edge |
| Runs on this RTL | 29, 30, 32, 35, 68, and the base runs of 37 to 59 | 27, 28, 31, 33, 36, 69, and the Revision B runs of 37 to 59 |

The previous freeze, commit 6d0bd4d (35,759 cells, 452,991 um2), served runs 17 to 26, and run
34 used a trial RTL on a scratch branch.

After release 1.0 the event counters moved into the links (above), and the register port holds
its acknowledge back during a core reset. That RTL is not frozen, since neither outline meets its
budgets at global route, and runs 76, 83, 84, 92 and 93 took it through sign-off.

| | Base | Revision B |
|---|---|---|
| RTL commit | 289b2b4 | same |
| Netlist entering placement | 35,568 cells, 451,135 um2 | same netlist |
| Die | 1,649.10 x 2,056.32 um (3,391,077 um2) | 1,585.62 x 2,056.32 um (3,260,542 um2) |
| Utilization by the plan's definition | 42.00% | 47.77%, band of 138 sites (63.48 um, 12.09% of the base free area) |
| Runs on this RTL | 72, 74, 76, 78, 80, 81, 83, 85 to 88, 90, 92, 94 | 73, 75, 77, 79, 82, 84, 89, 91, 93, 95 |

Runs 66 and 67 used commit 0358f06 (35,556 cells, 450,917 um2), the same RTL without the
register port's fix.

For the third floorplan the crosspoint takes a broadcast register at each read-channel mouth in
place of the two cluster broadcasts (commit 4589e1f), each read channel merges its two readers of
one SRAM column into one 31-bit stream register (commit 32eb3e2), and every shift select is a
named cell, so that the tile stage finds each slot bit's four cells by name (commit f1ab769). The
stage count and latencies are unchanged (`make latency`: 3 and 23 cycles). The RTL is frozen
again at commit f1ab769, because the stack's miss in the base outline is now recorded (runs 97
to 106), which is the plan's other condition for a freeze. The commits after it change the
bench, the flow and the documents, not the RTL.

| | Base | Revision B |
|---|---|---|
| RTL commit | f1ab769 | same |
| Netlist entering placement | 34,822 cells, 443,920 um2 | same netlist |
| Die | 1,644.96 x 2,050.88 um (3,373,616 um2) | 1,582.40 x 2,050.88 um (3,245,313 um2) |
| Utilization by the plan's definition | 42.00% | 47.77%, band of 136 sites (62.56 um, 12.08% of the base free area) |
| Runs on this RTL | 98 to 109, 111, 112, 115 and 116 | 110, 113, 114 and 117 |

For the fourth revision the link registers move into register stops on a ring (commit d04f5af,
with `link_register_stop.v`), the readers take their timing from one strobe and keep their own
copy of the write BF index (same commit), and each reader asserts at every slot-0 read that its
copy equals its ingress's index (commits d68f94f and 784d6e5). The assertion reads the ingress's
index on a port of its own, which keeps 48 flops of that index in the netlist. `make latency`
still gives 3 and 23 cycles, the bench passes 16 of 16, and the mutants 30 of 30 and 20 of 20.
The RTL is frozen again at commit 784d6e5, because Revision B's fourth miss is recorded, which
is the plan's condition for a freeze. Runs 123 to 127 used commit 917f412, the same RTL without
the assertion and its port, and runs 128 and 129 the frozen RTL.

| | Base | Revision B |
|---|---|---|
| RTL commit | 784d6e5 (runs 123 to 127: 917f412) | same |
| Netlist entering placement | 37,301 cells, 468,845 um2 (917f412: 37,653 cells, 467,457 um2) | same netlist |
| Die | 1,644.96 x 2,050.88 um (3,373,616 um2), kept | 1,582.40 x 2,050.88 um (3,245,313 um2), kept |
| Utilization by the plan's definition | 44.36% (917f412: 44.23%) | 50.45% (917f412: 50.30%) |
| Runs on this RTL | 123, 125, 126, 128 | 124, 127, 129 |

For release 1.1 the readers' check of their write BF index copy moved to the top, where it
reads the reader's copy and the ingress's index by hierarchical reference (commit a0052dd).
Synthesis ignores assertions, so the ingress's index has no port and leaves no flop: the
netlist enters placement at 467,398 um2, 1,447 um2 less, and no ingress keeps a `write_bf`
flop. The synthesis log warns that the check's 16 hierarchical names have no driver, which is
how the front end drops them. Every bench run still stops on the assertion with
`tests/cases/bf_copy_no_zero.patch` applied. The RTL is frozen again at commit a0052dd, and both
outlines are derived from its netlist (`flow/scripts/floorplan.tcl` now sizes the core from the
netlist that it reads).

| | Base | Revision B |
|---|---|---|
| RTL commit | a0052dd | same |
| Netlist entering placement | 37,636 cells, 467,398 um2 | same netlist |
| Die | 1,657.38 x 2,069.92 um (3,430,644 um2), limit 3,436,000 | 1,592.06 x 2,069.92 um (3,295,436 um2), limit 3,301,800 |
| Utilization by the plan's definition | 41.97% | 47.74%, band of 142 sites (65.32 um, 12.08% of the base free area) |
| Runs on this RTL | 130, 132, 133 | 131, 134, 135 |

After release 1.1 the register port takes the core reset into `reg_clk` through a two-flop
synchronizer, and the timer takes the hub's frame number at every strobe (commit bd02b7a). The
latencies are unchanged (`make latency`: 3 and 23 cycles), and both outlines keep release 1.1's
floorplans and die.

| | Base | Revision B |
|---|---|---|
| RTL commit | bd02b7a | same |
| Netlist entering placement | 37,648 cells, 467,393 um2 (signoff's `size`: 37,640 from synthesis) | same netlist |
| Die | 1,657.38 x 2,069.92 um (3,430,644 um2) | 1,592.06 x 2,069.92 um (3,295,437 um2) |
| Utilization by the plan's definition | 41.97% | 47.74%, band of 142 sites |
| Runs on this RTL | 145, 147, 148 | 145, 146, 149, 150 |

The register port then loses its separate synchronizer of the core reset on `reg_clk` and that
synchronizer's term in the acknowledge (commit cd09195), which decided no acknowledge. The
flattened RTL has 1,109 flop cells, two fewer, and the latencies are unchanged (`make latency`:
3 and 23 cycles). The floorplan sizes the base core from the smaller netlist, two sites
narrower; Revision B keeps its die.

| | Base | Revision B |
|---|---|---|
| RTL commit | cd09195 | same |
| Netlist entering placement | 37,641 instances, 467,194 um2 (signoff's `size`: 37,633 from synthesis) | same netlist |
| Die | 1,656.92 x 2,069.92 um (3,429,692 um2) | 1,592.06 x 2,069.92 um (3,295,437 um2) |
| Utilization by the plan's definition | 41.99% | 47.72%, band of 141 sites (64.86 um, 12.00% of the base free area) |
| Runs on this RTL | 151 | 152 |

## Open items

Each check row of `signoff/pending` leads with the figures of runs 155 (base) and 154 (Revision
B), both with the antenna repair on the global route, where it has them, then those of runs 151 (base) and 152
(Revision B) on the RTL of commit cd09195, and keeps those of earlier runs after them:

| Check | Base (run 155) | Revision B (run 154) | Cause |
|---|---|---|---|
| routing | overflow 17,483 after the tree, 9,382 of it inside the SRAMs; router to iteration 8, 97,636 to 52,033 violations (signoff counts 17,375); 12,088 shorts | overflow 105,703 after the repair at the global route; router to iteration 1, 396,021 and 403,530 (signoff 26,985); 103,105 shorts | the west strip is full at every SRAM row, and in the base the egress units fill the pin band's channels; the router's iteration limit |
| antenna | 102 nets over the ratio (597 in run 151) | 302 nets (809 in run 152) | the detailed router's detours after the repair; the ECO stage adds no diodes |
| slack | setup at ss -7.362 ns on 11 endpoints (TNS -21.6 ns; link 7's select into TX parity), output setup -0.901 ns on 81 of 315; setup +1.377 ns at tt, +2.331 ns at ff; hold -0.092, -0.103 and -0.086 ns at ss, tt and ff in func and shift; removal passes | setup at ss -3.996 ns on 59 (TNS -53.8 ns; link 1's select into TX parity), output setup -0.435 ns on 27; +1.642 ns at tt, +2.497 ns at ff; hold -0.079, -0.070 and -0.048 ns; removal passes | the detours of the unfinished route, the early TX branch against the balanced tree, and no repair of the routed database |
| clocks | port skew 0.887 ns at ss on 43 of 308 port registers, clock slew 189 ps at tt on 276 pins | port skew 1.102 ns on 99 of 309, clock slew 258 ps on 310 pins | the spine and TX feed nets below the root still run round the strip |
| electrical | 4,479 slew and 394 capacitance misses at ss | 2,143 slew and 336 capacitance misses | nets on detours; no repair of the routed database |
| lvs | 185 shorts, 19,761 wires touching the SRAMs' inner met1 | 679 shorts, 157,237 wires | the unfinished detailed route |
| drc | 12,158 markers of the kit's KLayout deck | 96,774 markers | the unfinished detailed route |
| sram_drc | 3,747 markers inside the SRAM footprints that the SRAM alone does not have, 17 of them via.1a and 3 via3.2 | 48,807 markers of the kit's deck inside the SRAM footprints that the SRAM alone does not have, 201 of them via.1a, 151 via3.2 and 86 via3.1 | router wires where the global route overflows inside the SRAMs; `tool:` signoff's `drc` takes the kit's SRAM as a black box, so `make sram-drc` stands in there |
| gds_antenna | 77 nets over the limit on the GDS, 5 of them inside an SRAM footprint; worst 2,325 against 400 on met3 | 84 nets, none inside an SRAM; worst 2,210 against 400 on met3 | the same detours as the antenna row; the router's shorts merge nets in the GDS, so both counts are lower bounds; `tool:` signoff's antenna check reads the database and the LEF, so `make gds-antenna` stands in on the GDS |
| floorplan.revb.bank_density | (base: passes, and its own miss would fail) | slot banks at 90.8% to 91.9% of their boxes against 70% | three tiles a row in Revision B's banks |

Also open, and not in `signoff/pending` since no check covers them:

- The ECO stage's repair of a routed database is not in the release. The router keeps an
  unchanged routed database (36,024 violations against 36,000 on a copy of run 133's, run 138),
  but the nets that a repair hands back must be routed among fixed wires in a route that
  overflows: 2,681 such nets gave 665,803 violations (run 136), and 280 nets after sizing alone
  held the router's first iteration at 20% for 45 minutes (run 139).
- The aim for the egress groups (internal setup at ss within -0.62 ns at global route) is missed: -10.853 ns
  in runs 133 and 144 at global route, and -14.065 ns signed off.
- The aims for the clock at global route are missed (the root's guides within 1.3 times its
  length alone are met): RX port registers up to 0.842 ns from the mean at
  ss, the TX outputs of link 7 by 1.247 ns.
- The router misreads a stored wire that turns at a point with a wire extension as diagonal
  (DRT-1010) and refuses guides that an incremental global route marked congested (DRT-0352).
  The ECO stage works round both, and its trial showed neither after that.
- Revision B keeps its egress units out of the port fences, since its tiles leave six free rows
  a bank (run 131).

The tester holds both reset pins high through a shift, so `shift.sdc` sets them to 1, and the
scan bypasses of the reset synchronizers carry no timed path in shift. The hold misses in shift
are those of func.

Other open work:

- The TX outputs miss their budget in the base because the route stretches the early branch of
  the tree that clocks the TX port registers: 1.75 ns at ss after the tree, 4.18 to 4.48 ns after
  the route, against the 2.4 ns that the budget leaves; Revision B's reach them at 2.01 to 2.42
  ns. In run 118 the cause is one net: the root buffer at the `clk` pin drives 1.736 pF in the
  base against 0.546 pF in Revision B, because the global route takes that net east along the
  south margin, up the east margin and back, about 8.4 mm of guides against 2.7 mm (record "Runs
  118 to 122: the stack's views read back, and where its overflow and clock detours lie"). With
  the register ring the root net still took 4.53 and 4.69 mm of guides (runs 123 and 125), and
  1.62 mm when routed alone on run 128's tree (a trial by hand). Release 1.1 routes it first and
  keeps it (1,642 um in runs 133 and 144), and the TX port registers now arrive at 2.19 to 2.44 ns at ss
  in the base and 1.94 to 2.00 ns in Revision B (integration note), yet 13 base TX outputs and 3
  of Revision B's still take over 3.93 ns at 24 fF, since the nets below the root run round the
  strip. Fencing the port registers in the pin band took the internal setup from -10.710
  ns (run 108) to -4.000 ns, but not the ports, and port skew rose from 1.132 to 2.045 ns.
  Letting the clock nets use met1 to met4 made it worse (run 115).
- Runs 118 and 119 built the views of both outlines again with the settings of runs 116 and 117,
  and `make read-views` passed 58 of 58 checks on each. The integration note's tables are now
  drawn from run 144, whose views were read back by the target's own script
  (`scripts/read_views.sh`) outside the sign-off's build: 58 of 58 on Revision B, while the base's views, which
  repeat run 133's, were not read back again (run 133's passed 58 of 58). The same record splits the base's overflow inside the SRAMs by the source of each
  net: the RX port registers' wires to the write stages, the register port's traffic to the link
  counters and their read-back, the wires between write stages, readers and SRAMs, and the
  readers' delays and enables make up 11,151 of its 14,738 gcells. Run 120 left the link counters
  out of their fences, so that placement could put them nearer the control block, and the overflow
  after the tree rose from 25,557 to 35,426; the fence stays. With 80 and 200 congestion iterations
  in place of 30 (runs 121 and 122) the global router stopped at about 21,000.
- The ECO stage (`flow/scripts/eco.tcl`) re-extracts and re-times ss, tt and ff, ranks the
  instances on violating paths by their share of the path delay and their headroom to a stronger
  equivalent cell (the reference document "ECOpilot: A Circuit-Aware Multimodal LLM
  Representation Learning Framework for Timing Reasoning and Optimization", section 3.4.1),
  sizes them before any buffering, then repairs slew, setup and hold. Until release 1.1 it
  repaired only a route that had finished, so in runs 35, 36, 68, 69, 116, 117, 128 and 129 it
  carried the databases on unchanged; since then it repairs every route and routes what it
  touched. On copies of the databases of runs 35 and 36, a trial setting (since removed) repaired
  them without rerouting or re-extracting. Sizing by the ranking (70 cells base, 65 Revision B) took setup
  at ss from -3.638 to -0.158 ns in the base and from -4.764 to -0.001 ns in Revision B. The
  repairs after it left -0.127 ns in the base and cleared hold at every corner in both. Those
  figures are estimates on the old wires, and the stage's reroute has not run to its end.
- Repair at the global route (`flow/scripts/grt_repair.tcl`, `ROUTE_GRT_REPAIR`) runs in
  Revision B only. After the repair the whole design is routed globally again, since an
  incremental route gave the repaired nets long detours round the overflow (-23.104 ns at ss
  after a repair to -0.258 ns in run 145, against -1.253 ns with the new route in run 149). On
  the base's global route the same steps took setup at ss from -12.97 to -5.87 ns but TNS from
  -866 to -1,653 ns, with TX outputs at -5.86 ns (run 147), so the base leaves it out (record
  "Runs 145 to 150: the register port and timer mends, laid out again").
- The floorplan check holds both outlines to the 70% budget of a bank box. Revision B's banks
  miss it, listed in `signoff/pending` as `floorplan.revb.bank_density`, and the lookup is by
  outline, so the same miss in the base fails (`tests/cases/floorplan_bank_density.tcl`).
- The core reset reaches the register port's `reg_clk` side only through the core's
  acknowledge, which it clears at once and which crosses to `reg_clk` through a two-flop
  synchronizer, so every port flop sees it on the same edge, and `make reset-domains` holds every
  flop to that rule on the flattened RTL. The bench test `read_core_reset` asserts `rst_n` at
  every edge across a counter read and checks that a read acknowledged at the first two rising
  `reg_clk` edges after it returns its count from before it and any later one the count of the
  new core. No simulation here shows a port flop sampling the reset inside its setup and hold
  window (design review, finding R45). No port test can fail on the removal of the port's
  separate synchronizer of the core reset, since that synchronizer changed nothing at any port.
- `signoff run --release` is not claimed for either outline.

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states a few registers behind a closed clock gate keep their
  power-up value through the core reset in RTL simulation, for example a `MAP_ACTIVE` entry, an
  `RX_PARITY` counter or `TIMER_EVENTS`. signoff's bench build of the RTL of commit 289b2b4, run
  by hand with `+verilator+rand+reset+2`, failed 5 of its 12 runs with seed 1 and 6 with seed 2.
  Their reset is asynchronous and, in that simulation, gets no falling edge when a local reset
  copy powers up asserted. Every run passes from a zero and an all-ones
  start. signoff's `gatesim` passed 24 of 24 on the synthesized and final netlists of runs 116
  and 117.
- `make function` on the current RTL catches 29 of the 30 mutants of signoff's draw and all 20
  control mutants, with 100% of lines and branches covered. `capture_group` without its reset
  is set aside by signoff's rule in this draw. It reloads from `sram_group` at every edge, and
  `sram_group` is held at 0 until the third edge after `rst_n` rises, so it leaves reset at 0 as
  if it had been reset, and its only loads, the two channels' group selects, are held in reset
  until then. A core reset between two clk edges in scan mode can leave it stale for one edge,
  but the readers behind the selects are empty then and the TX outputs stay low until the timer
  locks, at least 512 cycles later. No port can show it, and the argument stands in the design
  review. The buffer-clear address mutant is caught by the bench run `clear_end`, which makes
  every link strobe across the end of the clear and compares the re-phase counters. The
  `shift_count != 0` mutant, now in `frame_control`, was not drawn on the current RTL. It only
  shifts zeros in after the eighth slot, outside the window in which the egress reads, so no
  port can show it either.
- `map_index[0]` stuck at 1 in the write compare of output 5, slot 1, bank 0 survived while
  every test wrote the tables in rising address order, because a write to slot 0 that also
  lands in slot 1 is then overwritten by slot 1's own write. The test `map_order` writes both
  banks in falling and then in rising order, with 64 distinct entries in each pass, and reads
  every entry back, so a write that also lands in another entry shows in either order.
- `parity_good` stuck at 1 in link 4's reader survived because the ingress always writes good
  parity, and signoff keeps the bench from reaching inside the design. The bench therefore
  gives signoff its own model of the SRAM (`tb/sram_model.sv`), with the kit model's port
  timing, which stores one chosen container with its parity bit inverted when the bench arms
  it through the package `buffer_fault`. The test `buffer_parity` does this once on every link
  and checks that the container never reaches a TX port and that `ALARM.buffer_parity` alone
  is set. The interface note gives no count of these events per link, so the flag is cleared
  and checked for each link in turn. Every simulation, gatesim included, uses this model
  in place of the kit's, and gatesim passed 24 of 24 with it in runs 116 and 117.
- The survivor is `~&count` stuck at 1 in link 6's `HAZARD` counter, which wraps to 0
  instead of stopping at 0xFFFF. `HAZARD` counts at most once per BF, so it needs 65,536 BFs
  (1.38 million cycles, about 100 s of simulation) to show, against a budget of 40 s for all
  runs together. Relocks do not shorten it, because each one starts the hub BF count at 0
  again, so the read index stands still while the write index moves on and only 2 BFs in 64
  read outside the distances 1 to 62. The test `saturate_hazard` does this and is left out of
  the regular runs. Run by hand on signoff's mutant build, it passes with no mutant and fails
  with this one, where `HAZARD[6]` reads 0x0033 instead of 0xFFFF. The other three kinds
  saturate on every link in the runs `saturate` and `saturate_dropped`, and
  `TIMER_EVENTS.relocks` in `saturate`, through the same counter module.
- The run `counter_cycles` raises every counter access at one fixed phase of `reg_clk` against
  `clk`, so each access is executed a fixed number of edges after its raise, but that number is
  not known at the ports. The run finds the first edge whose event a read no longer returns, and
  then holds clears to the same edge: a clear must drop an event one edge earlier and keep the
  event at that edge. This checks the read rule and the clear rule against each other exactly,
  on all 32 link counters and on `TIMER_EVENTS.relocks`. It assumes that a read and a write
  raised at the same phase are executed in the same `clk` cycle, which the interface note does
  not state. A design that breaks both rules in the same direction passes, because at the ports
  it cannot be told from one that counts every event a cycle later. Only one of the 31 phases is
  used.
- `TIMER_EVENTS.mismatches` is not checked at its cycle boundary, because a mismatch comes at
  most once per hyperframe. Its reads are held to the model's window.
- The core reset between two clk edges in `counter_cycles` is applied with `scan_mode` high, as
  the run `resets` already does for its last resets, because only then does a reset reach the
  counters without a clock edge.
- The bench does not pin the edges that the interface note gives for the end of the buffer
  clear (`R + 514` and `R + 515`), for the cycle of each event and the status pins, or for the
  enable of a `LINK_CONFIG` write at the ingress. The model accepts a clear end from 500 to 590
  edges after the release, events up to 8 edges late, status pins up to 3, and either enable
  around edge `A + n + 2`.
- A table read executed in the cycle before a swap may return either bank's entry in the model,
  so the interface's row for that case is not checked exactly.
- At a register-port reset the model treats only a table write waiting for the copy as dropped.
  Every other phase is accepted as executed once or not at all, and is not held to the phase
  table of the interface note.
- `BANK` reads during a copy are checked only within the model's timing window.
- The runs `port_reset_wait` and `swap_cancel` pass on the RTL from before the fixes of the
  second review, because that RTL already kept their rules, so they have not been seen to fail
  on an RTL that breaks them.

## Targets and results

Figures are from run 151 (base) and run 152 (Revision B), one `make signoff` of commit cd09195,
unless the row names another run. The sign-offs with the antenna repair on the global route
(runs 155 and 154) are in Open items above and in their records.

| Target | Specification | Base | Revision B |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.4 ns | -8.330 ns at the global route after the tree; -11.421 ns signed off on the detours of the overflowing route (output setup -2.155 ns) | -7.159 ns at the global route, -1.926 ns after its repair; -3.754 ns signed off (output setup -0.452 ns) |
| Setup at tt and ff | 0 ns | +0.254 ns at tt, +1.985 ns at ff | +1.633 ns at tt, +2.493 ns at ff |
| Hold at ss and ff | 0 ns | -0.510 ns at ss, -0.356 ns at ff (-0.500 ns at tt), in func and shift | -0.899 ns at ss, -0.456 ns at ff (-0.729 ns at tt), in func and shift |
| Register-port clock | 25 MHz, asynchronous | `crossings` passes | passes |
| Modes | func, shift at 20 MHz | `sdc`, `constrained` and `exceptions` pass; setup in shift +9.916 ns at ss | pass; setup in shift +9.774 ns at ss |
| Port skew | 0.5 ns | 1.038 ns on 85 of 308 at ss | 0.888 ns on 68 of 309 at ss |
| Clock slew at tt | 150 ps | 190 ps on 284 pins | 345 ps on 220 pins |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | 64 |
| RX port to SRAM write | at most 3 cycles | 3 cycles (`make latency`) | same RTL |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles (`make latency`) | same RTL |
| Utilization | 42% base, at most 48% Revision B | 41.99% | 47.72%, band of 141 sites, 12.00% of the base free area |
| Die area | 3,436,000 and 3,301,800 um2 at most | 3,429,692 um2 | 3,295,437 um2 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | | passes (floorplan check, `revb_band` and `revb_pins`) |
| Routing layers | signals met1 to met4, power met4 and met5 | no signal wire on met5; overflow 17,483 after the tree | no signal wire on met5; overflow 105,703 after the repair |
| DRC | clean | 10,991 markers of the kit's KLayout deck | 102,213 |
| LVS | clean | 217 shorts | 932 shorts |
| Static IR drop | 3% per rail | 0.167% on the worse rail | 0.252% |
| Size | about 37,000 cells | 37,641 instances entering placement (signoff's `size`: 37,633, which passes because the check allows 1.5 times its setting of 37,000), 36,684 by signoff's count without buffers and ties | same netlist |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | same |
| Scan | full scan, eight chains, `reg_clk` on its own | 7 chains of `clk` flops, 1 of `reg_clk` flops; shift simulation passes on the final database | shift simulation passes |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 | same RTL |
| Coverage | 90% of lines and branches | 100% and 100% | same |
| Wire after the final route | | 2.862 m | 3.859 m |
| Power, bench workload | | 96.5 mW at tt (35.8 mW of it in the eight SRAM instances, an estimate) | 98.6 mW |

Every figure that touches an SRAM pin rests on its typical-only Liberty with a 10% derate, so
those figures are estimates.

## Closed and open

Release 1.0 is commit 3950b55, tagged `v1.0`. Release 1.1 is tagged `v1.1` on the commit that
records run 144, on the RTL before the register port and timer mends. Neither release is signed
off, and no release is cut from runs 151 and 152.

Closed in runs 151 and 152, for both outlines: the RTL with its bench, coverage, mutants,
faults, equivalence, gate-level simulation and crossings; the outlines, their utilization and
die area, and the pin rules; the power grid and static IR drop; the scan chains and their shift
simulation. The integration note's tables and views are those of release 1.1 (runs 133 and
144) and were not drawn again from runs 151 and 152; the base's committed pin order and power
feed points are run 151's.

Open in both outlines are routing, antenna, slack, clocks, electrical, LVS and DRC, all from the
route that no floorplan or netlist tried so far can fit, and the repair of a routed database,
which the flow leaves out; in Revision B also the floorplan check's bank density. The SRAM
footprint check and the GDS antenna check are open in both outlines (runs 154 and 155): the
global route overflows into the SRAMs, and the router's wires there break the kit's rules. Runs
154 and 155 repeat both outlines with the antenna repair on the global route and close no
class. The design is not signed off.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the checks run on every landing (below); prints `checks: N passed, N failed` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage,faults` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make scan` | ORFS synthesis and scan replacement, shared by both outlines |
| `make place OUTLINE=base` | floorplan, power grid and placement with scan stitching, for `base` or `revb` |
| `make grt OUTLINE=base` | the global route of the placed design with its congestion map and region table |
| `make views OUTLINE=base` | clock tree, route, ECO, finish, and the hand-off views: GDS, netlists, SPEF, LEF abstract, Liberty at ss, tt and ff, SDC, pin order |
| `make read-views OUTLINE=base`, `make read-views-cases` | the views read back as an integrator would, and the same on spoiled views, which it must fail |
| `make signoff` | every result of both outlines from a clean checkout, side by side, `signoff run` on each, the floorplan check, scan shift, SRAM footprint check and GDS antenna ratios on the final layouts, and the project's own checks; writes `build/signoff/summary.txt` |
| `make early`, `make check-floorplan`, `make scan-shift` | `signoff run --early`, the floorplan, pin and chain check, and the scan shift simulation, on the placed database |
| `make reset-unknowns`, `make latency`, `make reset-domains` | the four-state reset simulation, the latency measurement, and the check that no flop takes another reset domain's reset as data, on the RTL |
| `make sram-drc OUTLINE=base` | the kit's KLayout deck inside each SRAM footprint of the GDS, which signoff's `drc` takes as a black box; fails on any marker that the kit's SRAM alone does not have |
| `make gds-antenna OUTLINE=base` | antenna ratios measured on the GDS with KLayout, by the technology LEF's side-area rules, with the metal and gates inside the kit's SRAMs; fails on any net over the limit |
| `make cases` | the project's checks on spoiled inputs, which they must fail |

Neither outline routes without global-route overflow, so the route stage goes on past it by
default (`ROUTE_PAST_OVERFLOW=0` stops it there instead). The detailed router stops after
iteration `ROUTE_END_ITERATION_base` or `ROUTE_END_ITERATION_revb`, counted from 0: 8 in the base
and 1 in Revision B by default,
about an hour each on 6 or 7 threads (earlier sign-off runs stopped after iteration 0). The ECO
stage then repairs the route and runs the router once more, to iteration 1, since the
router's first iteration routes every net again. In release 1.1 the base's route is carried on
with fill only, because that pass undoes the route stage's gain (Open items). Antennas are
repaired once, on the global route before the detailed router, with jumpers and diodes at a
margin of 30%; the ECO stage adds no diodes. Every later `make` in a build folder needs the same
settings, or the route stage is run again. `make signoff` builds the two outlines side by side
with `NUM_THREADS` threads each (7 in
runs 35 and 36, 4 in runs 68 and 69, 6 in runs 83 and 84, 7 in runs 92, 93, 112, 113, 116 and
117). In runs 116 and 117 the flow took 67 minutes to the base's views and 2 h 7 min to
Revision B's, and the whole run 3 h 30 min. The
same two flows side by side took 28 and 49 minutes in runs 118 and 119, on a faster machine.

The test command is `make check`. It runs the bench, the mutants and coverage under `signoff`,
the four-state and latency simulations, the flow of the base outline through placement,
`signoff run --early` on the placed database, the floorplan check on it, the scan shift
simulation, and the project's checks on spoiled inputs, where they must fail. A fresh clone
with an empty HOME passed 8 of 8 checks in 15.0 minutes with `NUM_THREADS=8`, as `.ci/run` sets
it, on commit e2a1952, in 4.6 minutes on commit 9d8fff1 on the faster machine of runs 118
to 120, in 5.1 minutes on commit 8f55ae9 with the register ring, in about 20 minutes on commit
bfc46cf, run at low priority beside the two sign-off builds of release 1.1, in 6 minutes on
commit 8606320, in 6.5 minutes on commit 67b6938, beside run 148 on a new machine, and in 6.3 minutes on
commit cd09195, beside runs 151 and 152 on another new machine, and in 15 minutes on commit
25c8d54, at low priority beside the route stages of runs 153 and 154, and in 16 minutes on
commit 3393e21, beside run 155's route.

Stages are redone when the content of their inputs changes, not their dates. `build/` holds every
result and is not committed; a link from `build` to a folder under `/var/cache` keeps results
between sessions.

## Tools

The project needs the machine's `signoff` command, which signs off every check it makes,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and
the sky130A kit with its SRAM macros (`$PDK_ROOT`). ImageMagick scales the run pictures
(`scripts/record_images.sh`), and the ECO ranking reads JSON with tcllib. `.ci/run` installs
the few Debian packages that the scripts call on top of them.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `flow/` | synthesis configuration, constraints by mode, pin order, the flow's Tcl stages |
| `scripts/` | the project's own checks and the sign-off driver |
| `signoff/` | sign-off configuration, locked limits, IR feed points, open items (`pending`) |
| `doc/` | plan, interface, floorplan, design review, integration notes |
| `runs/` | table of runs, run records, layout and congestion pictures |
| `tests/cases/` | spoiled inputs that the project's checks must fail on |

# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Routed base outline, run 68](runs/images/r68_base_routed.png)

## Status

The design is not signed off. Release 1.0 handed over both outlines as they stood. The routing
target is still missed, and seven of signoff's checks stay open in each outline.

The sign-off figures below come from runs 68 (base) and 69 (Revision B), one `make signoff` from
a fresh clone of commit 024bda5 with `ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0`. That commit
is the RTL of release 1.0 with the flow's fanout limit of 40 and the slot banks placed freely.
signoff gives each outline SIGNOFF OPEN: 22 checks pass, and routing, antenna, drc, lvs, slack,
clocks and electrical are open. The project's own checks pass. The record "Runs 68 and 69: the
free bank placement through sign-off" gives the run and compares it with runs 35 and 36, the
sign-off of release 1.0. The commits after 024bda5 change the RTL, the pin placement and the
bench (below), and no sign-off run has used them yet.

The cause of every open check is the route. After the clock tree the global route needs 74% of
the derated met1 to met4 capacity of the free area in the base and 88% in Revision B (47,397 and
69,441 of overflow, against 120,207 and 127,606 in runs 35 and 36), and the detailed router cannot
finish it. The antenna, slack, clock, electrical, LVS and DRC misses follow from the unfinished
route, on which the ECO stage makes no repair. Runs 8 to 19 and 24 to 34 tried placement
settings, layer adjustments, regions, broadcast copies, channel heights and two floorplans.

Runs 37 to 53 went after the slot banks, the broadcast and the control block. Fixed crossbar
layouts of the banks, regions for the broadcast registers at the channel mouths and a region for
the event counters in the write channel all lengthened the wire. Raising the flow's fanout limit
from 16 to 40 (commit 31dc87e), so that each 32-sink broadcast bit stays one net, and then placing
the slot banks freely instead of in their regions (commit dff33b2) cut the global route's overflow
before the tree from 101,529 to 39,746 in the base and from 111,185 to 53,127 in Revision B (runs
51 and 50), at 68% and 81% of the derated capacity. After the tree it is 47,397 and 69,441, at 74%
and 88% (against 120,207 and 127,606 in runs 35 and 36). Neither outline routes yet, and the
largest share of what overflows is now the control block's own wiring. The record "Runs 37 to 53:
the slot banks' placement and the fanout limit" gives the runs.

Runs 54 to 75 took that share away. The 32 per-link event counters moved out of the control block
into a unit beside each link, read back through one registered word for each SRAM row (commits
0a6c499 to 0358f06), and each link's west pins now stand at the height of the channel that takes
its SRAM's write port (commit a4437aa). Before the tree the overflow fell to 18,688 in the base
and 33,214 in Revision B (runs 72 and 73), at 59% and 72% of the derated capacity, with 3.69 and
3.92 m of wire. Wider column gaps, a split west strip, ingress bands and one opening for the
register port's pins did not help. Neither outline routes yet. Of the overflow that the
congestion reports of runs 72 and 73 list, the largest shares are the ingress units' nets in the
base (20%) and the crosspoint's nets outside the banks in Revision B (26%). The record "Runs 54 to 75: counters in the links" gives the runs.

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
budgets at global route yet, and no sign-off run has used it.

| | Base | Revision B |
|---|---|---|
| RTL commit | 289b2b4 | same |
| Netlist entering placement | 35,568 cells, 451,135 um2 | same netlist |
| Die | 1,649.10 x 2,056.32 um (3,391,077 um2) | 1,585.62 x 2,056.32 um (3,260,542 um2) |
| Utilization by the plan's definition | 42.00% | 47.77%, band of 138 sites (63.48 um, 12.09% of the base free area) |
| Runs on this RTL | 72, 74 | 73, 75 |

Runs 66 and 67 used commit 0358f06 (35,556 cells, 450,917 um2), the same RTL without the
register port's fix.

## Open items

Each check row of `signoff/pending` holds the figures of runs 68 (base) and 69 (Revision B):

| Check | Base | Revision B | Cause |
|---|---|---|---|
| routing | overflow 47,397 after the tree, 150,783 router violations after one iteration; signoff reads 10,179 shorts and 13,205 other violations | 69,441, 192,433; 10,120 and 13,817 | the crosspoint's wiring needs more than met1 to met4 give in the free area (Status) |
| antenna | 783 nets over the ratio | 673 | antenna repair is left out of a route past overflow |
| slack | setup -8.326 ns at ss on 78 endpoints (RX parity of link 1), hold -0.263 ns at ss and -0.205 ns at ff, removal in shift -1.055 ns, removal in func -0.101 ns | -3.328 ns on 591 (`map_copy` into the counters' clock gates), -0.364 and -0.175 ns, -1.181 ns | the detours of the congested route, no ECO repair |
| clocks | port skew 0.767 ns on 55 of 306 port registers at ss (limit 0.5), clock slew 268 ps at tt (limit 150) | port skew passes, 224 ps | the clock nets' detours and shorts |
| electrical | 2,312 slew and 373 capacitance misses at ss | 2,689 and 429 | reset and RX port nets on detours, no ECO repair |
| lvs | 1,197 shorts, 141,989 wires touching the SRAMs' inner met1 | 1,115, 216,850 | the unfinished detailed route |
| drc | 63,316 markers of the kit's KLayout deck, 24 rules | 99,185, 23 rules | the unfinished detailed route |

Other open work:

- The ECO stage (`flow/scripts/eco.tcl`) re-extracts and re-times ss, tt and ff, ranks the
  instances on violating paths by their share of the path delay and their headroom to a stronger
  equivalent cell (the reference document "ECOpilot: A Circuit-Aware Multimodal LLM
  Representation Learning Framework for Timing Reasoning and Optimization", section 3.4.1),
  sizes them before any buffering, then repairs slew, setup and hold. It repairs only a route
  that has finished, so in runs 35, 36, 68 and 69 it carried the databases on unchanged. On
  copies of the databases of runs 35 and 36, `ECO_TRIAL_REPAIR=1` repairs the trial without rerouting or re-extracting it.
  Sizing by the ranking (70 cells base, 65 Revision B) took setup at ss from -3.638 to -0.158 ns
  in the base and from -4.764 to -0.001 ns in Revision B. The repairs after it left -0.127 ns in
  the base and cleared hold at every corner in both. Those figures are estimates on the old wires,
  and the stage's reroute has not run to its end.
- The bench test `read_core_reset` found that `reg_ack` could rise during a core reset, with the
  count from before it, when `rst_n` fell 12 to 17 clk edges after a read was raised: the core's
  acknowledge was cleared while it was still crossing to `reg_clk`. The same window sat three
  cycles earlier before the link counters moved. Commit 289b2b4 holds the acknowledge back while
  the core is in reset, through a reset synchronizer of the core reset on `reg_clk`, so the
  request is executed again once the core is ready. Resets after `reg_ack` has risen leave the
  completed read with its count from before the reset, which the test checks. No gate-level
  simulation, crossing check or layout has run on this RTL yet.
- `signoff run --release` is not claimed for either outline.
- Runs 35, 36, 68 and 69 were not compared with the locked limits by `signoff run`, because a
  fresh clone has no lock folder beside it. The limits files in `signoff/` are the locked ones, and
  the lock check passes in the working copy.

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states a few registers behind a closed clock gate keep their
  power-up value through the core reset in RTL simulation, for example a `MAP_ACTIVE` entry or
  `TIMER_EVENTS`. With Verilator's random initial values, 5 of 12 bench runs fail on the current
  RTL as on the old. Their reset is asynchronous and, in that simulation, gets no falling edge
  when a local reset copy powers up asserted. Every run passes from a zero and an all-ones
  start. signoff's `gatesim` passed 24 of 24 on the synthesized and final netlists of runs 35
  and 36.
- Two mutants of signoff's draw survive on the current RTL. The first is `capture_group`
  without its reset. It reloads from `sram_group` at every edge, and `sram_group` is held at 0
  until the third edge after `rst_n` rises, so it leaves reset at 0 as if it had been reset, and
  its only loads, the two channels' group selects, are held in reset until then. A core reset
  between two clk edges in scan mode can leave it stale for one edge, but the readers behind the
  selects are empty then and the TX outputs stay low until the timer locks, at least 512 cycles
  later. No port can show it, and the argument stands in the design review. The buffer-clear
  address mutant is caught by the bench run `clear_end`, which makes every link strobe across
  the end of the clear and compares the re-phase counters. The `shift_count != 0` mutant, now in
  `frame_control`, was not drawn on the current RTL. It only shifts zeros in after the eighth
  slot, outside the window in which the egress reads, so no port can show it either.
- The second survivor is `~&count` stuck at 1 in link 6's `HAZARD` counter, which wraps to 0
  instead of stopping at 0xFFFF. `HAZARD` counts at most once per BF in steady timing, so it
  needs 65,536 BFs (1.38 million cycles, about 100 s of simulation) to show, against a budget of
  40 s for all runs together. The test `saturate_hazard` does this and is left out of the
  regular runs. Run by hand on signoff's mutant build, it passes with no mutant and fails with
  this one, where `HAZARD[6]` reads 0x0033 instead of 0xFFFF. The other three kinds saturate on every link in the runs `saturate` and
  `saturate_dropped`, and `TIMER_EVENTS.relocks` in `saturate`, through the same counter module.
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
- `clear_end` assumes that all eight ingress units end their buffer clear at the same edge, which
  follows from one shared reset and 512 writes each but is not written in the interface note.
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

Figures are from runs 68 (base) and 69 (Revision B), on the RTL of release 1.0, unless the row
names another run.

| Target | Specification | Base | Revision B |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.4 ns | +0.518 ns after the tree; -8.326 ns signed off on the detours of the overflowing route | +0.634 ns; -3.328 ns |
| Hold at ss and ff | 0 ns | -0.263 ns at ss, -0.205 ns at ff | -0.364 ns, -0.175 ns |
| Register-port clock | 25 MHz, asynchronous | `crossings` passes | passes |
| Modes | func, shift at 20 MHz | `sdc`, `constrained` and `exceptions` pass; removal in shift -1.055 ns | pass; -1.181 ns |
| TX port registers within the TX budget | about 2.4 ns of insertion at ss | 1.937 to 2.117 ns, listed as a timing offset (run 35) | 1.911 to 1.947 ns (run 36) |
| Port skew | 0.5 ns | 0.767 ns on 55 of 306 at ss | passes (0.376 ns) |
| Clock slew at tt | 150 ps | 268 ps | 224 ps |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | 64 |
| RX port to SRAM write | at most 3 cycles | 3 cycles (`make latency`) | same RTL |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles (`make latency`) | same RTL |
| Utilization | 42% base, at most 48% Revision B | 42.00% | 47.73%, band of 136 sites, 12.02% of the base free area |
| Die area | 3,395,600 and 3,265,900 um2 at most | 3,379,979 um2 | 3,251,506 um2 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | | passes on the final databases (floorplan check) |
| Routing layers | signals met1 to met4, power met4 and met5 | no signal above met4; overflow 47,397 after the tree | 69,441 |
| DRC | clean | 63,316 markers of the kit's KLayout deck | 99,185 |
| LVS | clean | 1,197 shorts | 1,115 shorts |
| Static IR drop | 3% per rail | 0.159% VDD, 0.225% VSS | 0.271%, 0.134% |
| Size | about 37,000 cells | 35,773 cells (specification's limit 74,000) | same netlist |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | same |
| Scan | full scan, eight chains, `reg_clk` on its own | 7 chains of 1,294 or 1,295 `clk` flops, 1 of 83 `reg_clk` flops; shift simulation passes on the final database | same |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20; 29 of 30 and 19 of 20 on the RTL of commit 551c639 (`make function`) | same |
| Coverage | 90% of lines and branches | 100% and 100% | same |
| Power, bench workload | | 95.6 mW, 48.7 mW of it in the SRAMs (an estimate) | 95.6 mW |

Every figure that touches an SRAM pin rests on its typical-only Liberty with a 10% derate, so
those figures are estimates.

## Closed and open

Release 1.0 is commit 3950b55, tagged `v1.0`. Its figures come from the `make signoff` of commit
d6d42f1 (runs 35 and 36). The commits between the two change no input of the flow. They add the
committed pin orders with their `[[rebuilt]]` entry, an analysis script and documents. After the
release, commits 31dc87e and dff33b2 change the flow's fanout limit and the placement of the slot
banks, and runs 68 and 69 took them through sign-off. The commits after 024bda5 move the event
counters into the links, fix the acknowledge during a core reset, and place each link's west pins
at its write channel. Their runs stop at the global route, and the pin orders and power feed
points in `doc/` and `signoff/` are still those of release 1.0, which the new outline (one row
taller) no longer matches, so a sign-off run on them must rebuild both and will fail `rebuilt`
until they are committed again.

Closed in release 1.0, for both outlines:

- the RTL with its bench, coverage, mutants, equivalence, gate-level simulation and crossings
- the outlines, pin rules and utilization
- the power grid and static IR drop
- the scan chains and their shift simulation
- the hand-off views and their read-back

Open in both outlines are routing, antenna, slack, clocks, electrical, LVS and DRC, all from the
route that the plan's floorplans cannot fit (Status and Open items). The design is not signed
off.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the checks run on every landing (below); prints `checks: N passed, N failed` |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make scan` | ORFS synthesis and scan replacement, shared by both outlines |
| `make place OUTLINE=base` | floorplan, power grid and placement with scan stitching, for `base` or `revb` |
| `make grt OUTLINE=base` | the global route of the placed design with its congestion map and region table |
| `make views OUTLINE=base` | clock tree, route, ECO, finish, and the hand-off views: GDS, netlists, SPEF, LEF abstract, Liberty at ss, tt and ff, SDC, pin order |
| `make read-views OUTLINE=base`, `make read-views-cases` | the views read back as an integrator would, and the same on spoiled views, which it must fail |
| `make signoff` | every result of both outlines from a clean checkout, side by side, `signoff run` on each, the floorplan check and scan shift on the final databases, and the project's own checks; writes `build/signoff/summary.txt` |
| `make early`, `make check-floorplan`, `make scan-shift` | `signoff run --early`, the floorplan, pin and chain check, and the scan shift simulation, on the placed database |
| `make reset-unknowns`, `make latency` | the four-state reset simulation and the latency measurement on the RTL |
| `make cases` | the project's checks on spoiled inputs, which they must fail |

The route stage stops when the global route overflows. `ROUTE_PAST_OVERFLOW=1` takes it on as a
trial, and `ROUTE_END_ITERATION=N` stops the detailed router after iteration N (1 in runs 20 and
21, 0 in runs 22, 23, 35, 36, 68 and 69). While the global route overflows, `make signoff` reaches the
sign-off only with `ROUTE_PAST_OVERFLOW=1`, and every later `make` in that build folder needs the
same settings, or the route stage is run again. `make signoff` builds the two outlines side by
side with `NUM_THREADS` threads each (7 in runs 35 and 36, 4 in runs 68 and 69). In runs 68 and
69 the flow took 2 h 15 min to the views of both outlines, and the whole run 3 h 0 min.

The test command is `make check`. It runs the bench, the mutants and coverage under `signoff`,
the four-state and latency simulations, the flow of the base outline through placement,
`signoff run --early` on the placed database, the floorplan check on it, the scan shift
simulation, and the project's checks on spoiled inputs, where they must fail. A fresh clone
with an empty HOME took 14 minutes with `NUM_THREADS=8`, as `.ci/run` sets it, on commit d6d42f1.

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

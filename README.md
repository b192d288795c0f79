# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Routed base outline, run 22](runs/images/r22_base_routed.png)

## Status

The design is not signed off, and the RTL is not frozen again.

The second floorplan is in place (commits d3b8521 and b12c3ef): the crosspoint is split into two clusters, each
the west part of one read channel and the strip beside it, with a placement region for every
slot bank, and the RTL has the mixed read groups, one broadcast register per cluster, frame
controls in every slot bank and a registered table read (commit 10629b7, 35,773 cells,
446,519 um2). The floorplan stage writes the region and cut budgets, and the global-route stage
measures the same zones and cuts. Both outlines still overflow at global route before the tree:
111,185 in Revision B (run 33) and 101,529 in the base (run 32), against 119,980 and 88,358 for
the first floorplan (runs 23 and 22, also before the tree). The read-channel cuts miss the 60%
budget already in the plan (82 to 96% of the derated tracks), so detailed routing was not
started on the second floorplan. The record "Runs 26 to 34: second floorplan at global route" gives the cause and the
trials.

The last full sign-off is that of runs 22 (base) and 23 (Revision B), on the first floorplan and
the RTL of commit 6d0bd4d: every check of every mode and corner, with the route a trial past
overflow. Routing, antenna, slack, clocks, electrical, LVS and DRC failed there, and the other
checks passed. Those figures stand in `signoff/pending` until a full run replaces them. Since
then, on the current RTL: the bench passes 16 of 16 items, coverage is 100% of lines and
branches, and the mutants are caught 30 of 30 and 19 of 20 (`make function`).

## RTL

| | Base | Revision B |
|---|---|---|
| RTL commit | 10629b7, not frozen | same |
| Netlist entering placement | 35,773 cells, 446,519 um2 | same netlist |
| Core (width x height) | 1,634.84 x 2,042.72 um | 1,572.28 x 2,042.72 um |
| Die | 1,645.88 x 2,053.60 um | 1,583.32 x 2,053.60 um |
| Utilization by the plan's definition | 42.00% | 47.73% |
| Outline | SRAMs in two columns of four against the east edge, 22 um east margin and gap | band of 136 sites (62.56 um, 12.02% of the base free area) taken from the east edge |

The previous freeze, commit 6d0bd4d (35,759 cells, 452,991 um2), served runs 17 to 26. Runs 27 to
33 use commit 10629b7, and run 34 a trial RTL on a scratch branch. The RTL is frozen again once both outlines meet their budgets at global
route.

## Open items

The check rows of `signoff/pending` hold the figures of the last sign-off, runs 22 (base) and 23
(Revision B), on the first floorplan:

| Check | Base | Revision B | Cause |
|---|---|---|---|
| routing | overflow 102,486 after the tree, 373,987 router violations after one iteration; signoff reads 53,538 shorts | 143,070, 499,529; 77,987 shorts | the crosspoint's wiring needs more than met1 to met4 give in the free area; the second floorplan still overflows at global route (Status) |
| antenna | 882 nets over the ratio | 901 | antenna repair is left out of a route past overflow |
| slack | setup -7.153 ns at ss, hold -0.555 ns at ss and -0.204 ns at ff, recovery -2.825 ns, removal in shift -0.784 ns, output hold on `scan_out[3]` -0.026 ns at tt | -8.620, -1.719, -0.671, -1.352 ns | the detours of the congested route, no ECO repair |
| clocks | port skew 0.775 ns on 7 of 306 port registers (limit 0.5), clock slew 524 ps at tt (limit 150) | 0.818 ns on 153, 2,346 ps | the clock nets' detours |
| electrical | 8,635 slew and 872 capacitance misses at ss | 10,635 and 915 | broadcast, reset and select fanout on detours, no ECO repair |
| lvs | 1,031 shorts, 296,375 wires touching the SRAMs' inner met1 | 927, 378,432 | the unfinished detailed route |
| drc | 145,887 markers of the kit's KLayout deck, 21 rules | 170,108, 24 rules | the unfinished detailed route |

`tx_*` is now timed in shift against the clock pin, as the specification's limits ask. A
`signoff run --only slack` on run 22's database with that SDC no longer shows the shift-mode
output hold on `tx_data` (-3.646 ns before), so that part of the slack row is gone.

The floorplan check's `bank_placement` item is open under a `tool:` row of `signoff/pending`.
This OpenROAD's detailed placer stops with signal 11 in its padding check on a region's boundary
cells once any padding is set, and `conb_1` must be padded against npc.2. The placement stage
therefore removes the slot bank regions after global placement, and legalization and repair
leave 107 to 129 bank cells outside their boxes (runs 32 and 33). The check itself stands in for
the region constraint and reports them.

Other open work:

- Detailed routing, the clock tree, the ECO stage, the views and the sign-off have not run on the
  second floorplan.
- The ECO stage (`flow/scripts/eco.tcl`) re-extracts and re-times ss, tt and ff, ranks the
  instances on violating paths by their share of the path delay and their headroom to a stronger
  equivalent cell (the reference document "ECOpilot: A Circuit-Aware Multimodal LLM
  Representation Learning Framework for Timing Reasoning and Optimization", section 3.4.1),
  sizes them before any buffering, then repairs slew, setup and hold. It has been tried only on
  a copy of run 22's routed database with `ECO_TRIAL_REPAIR=1`, which repairs a trial past
  overflow without rerouting or re-extracting it: sizing alone took setup at ss from -7.153 to
  -0.786 ns (77 cells), and the repairs after it cleared hold at every corner. Those figures are
  estimates, and the stage's reroute has not run to its end.
- The hand-off views (`make views`) and their read-back (`make read-views`, with its spoiled
  cases in `make read-views-cases`) were built and read on copies of runs 22 and 23.
- No single `make signoff` of both outlines in turn has run. The last sign-off ran each outline
  through `scripts/run_signoff.sh`, side by side, with `ROUTE_PAST_OVERFLOW=1
  ROUTE_END_ITERATION=0` in the environment.

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states a few registers behind a closed clock gate keep their
  power-up value through the core reset in RTL simulation, for example a `MAP_ACTIVE` entry or
  `TIMER_EVENTS`. With Verilator's random initial values, 5 of 12 bench runs fail on the current
  RTL as on the old. Their reset is asynchronous and, in that simulation, gets no falling edge
  when a local reset copy powers up asserted. Every run passes from a zero and an all-ones
  start. signoff's `gatesim` passed on the synthesized and the final netlists of runs 22 and 23
  from three random starts and from all ones, and has not run on the current RTL.
- One mutant of signoff's draw survives on the current RTL: `capture_group` without its reset.
  It reloads from `sram_group` at every edge, and `sram_group` is held at 0 until the third edge
  after `rst_n` rises, so it leaves reset at 0 as if it had been reset, and its only load is
  itself held in reset until then. No port can show it, and the argument stands in the design
  review. The buffer-clear address mutant is now caught by the bench run `clear_end`, which
  makes every link strobe across the end of the clear and compares the re-phase counters. The
  `shift_count != 0` mutant, now in `frame_control`, was not drawn on the current RTL. It only
  shifts zeros in after the eighth slot, outside the window in which the egress reads, so no
  port can show it either.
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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.4 ns | after the tree -0.020 ns base, +0.073 ns Revision B; sign-off of the routed design -7.153 ns base, -8.620 ns Revision B, on the detours of the overflowing route | 22, 23 |
| Hold at ff, 0.05 ns uncertainty | 0 ns | after the tree -0.071 ns base, -0.137 ns Revision B (worst of ss and ff); sign-off of the routed design -0.204 ns base and -0.671 ns Revision B at ff, -0.555 ns and -1.719 ns at ss | 22, 23 |
| Register-port clock | 25 MHz, asynchronous | crossings bounded to 12.4 ns; `signoff --early` sdc and constrained pass | CI |
| Modes | func, shift at 20 MHz | both SDCs pass signoff's `sdc` check, `tx_*` in shift against the clock pin; the shift-mode output hold on `tx_*` passes on run 22's database | 22, slack run on 22 |
| TX port registers within the TX budget | about 2.4 ns of insertion at ss | 1.717 to 1.760 ns base, 1.694 to 1.761 ns Revision B, listed as a timing offset | 22, 23 |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | bench `test=workload` |
| RX port to SRAM write | at most 3 cycles | 3 cycles | `make latency` |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles | `make latency` |
| Base utilization | 42% | 42.00% by the plan's definition | 32 |
| Revision B utilization | at most 48% | 47.73%, band of 136 sites, 12.02% of the base free area | 33 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | pass | floorplan check on run 33 |
| Routing layers | signals met1 to met4, power met4 and met5 | global route overflows: first floorplan 102,486 base and 143,070 Revision B after the tree; second floorplan 101,529 base and 111,185 Revision B before the tree | 22, 23; 32, 33 |
| DRC | clean | 373,987 base and 499,529 Revision B router violations after one iteration; 145,887 and 170,108 markers of the kit's KLayout deck | 22, 23 |
| Static IR drop | 3% per rail | 0.144% VDD and 0.128% VSS base, 0.176% and 0.156% Revision B, fed at the strap ends, 1.6 mW added per SRAM (an estimate on the SRAM's typical model) | 22, 23 |
| Size | about 37,000 cells | 35,773 cells (specification's limit 74,000) | synthesis of runs 27 to 33 |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | floorplan |
| Scan | full scan, eight chains, `reg_clk` on its own | 7 chains of 1,294 or 1,295 `clk` flops, 1 of 83 `reg_clk` flops (runs 32, 33); shift simulation passed on runs 22 and 23 | floorplan check, `make scan-shift` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | `make function` on commit f61f8f5 |
| Coverage | 90% of lines and branches | 100% and 100% | `make function` on commit f61f8f5 |

Every figure that touches an SRAM pin rests on its typical-only Liberty with a 10% derate, so
those figures are estimates.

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
| `make signoff` | every result of both outlines from a clean checkout, `signoff run` on each, and the project's own checks; writes `build/signoff/summary.txt` |
| `make early`, `make check-floorplan`, `make scan-shift` | `signoff run --early`, the floorplan, pin and chain check, and the scan shift simulation, on the placed database |
| `make reset-unknowns`, `make latency` | the four-state reset simulation and the latency measurement on the RTL |
| `make cases` | the project's checks on spoiled inputs, which they must fail |

The route stage stops when the global route overflows. `ROUTE_PAST_OVERFLOW=1` takes it on as a
trial, and `ROUTE_END_ITERATION=N` stops the detailed router after iteration N (1 in runs 20 and
21, 0 in runs 22 and 23). While the global route overflows, `make signoff` reaches the sign-off
only with `ROUTE_PAST_OVERFLOW=1` in the environment.

The test command is `make check`. It runs the bench, the mutants and coverage under `signoff`,
the four-state and latency simulations, the flow of the base outline through placement,
`signoff run --early` on the placed database, the floorplan check on it, the scan shift
simulation, and the project's checks on spoiled inputs, where they must fail. A fresh clone
with an empty HOME took 15 minutes with `NUM_THREADS=8`, as `.ci/run` sets it, beside other
runs on the same machine.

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

# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Routed base outline, run 22](runs/images/r22_base_routed.png)

## Status

The design is not signed off. Both outlines have been through placement, scan stitching, the
clock tree, global and detailed routing, finish, GDS and one `signoff run` of every check, in
every mode and at every corner (runs 22 and 23, `build/signoff/run-OUTLINE.log`). The global
route overflows in both outlines, so the detailed route is a trial stopped after its first
iteration, and routing, antenna, slack, clocks, electrical, LVS and DRC fail. The other checks
pass in both outlines: lock, rebuilt, design, size, structure, equiv, rtl, crossings, bench,
coverage, mutants, gatesim, placement, macros, grid, parasitics, corners, sdc, constrained,
exceptions, power and ir. The project's own scan, four-state, latency, floorplan and pin-rule
checks pass.

The routing target has been missed by every attempt of runs 8 to 19, 24 and 25, each judged at
global route: halving the broadcast, reading the link groups in turn, router layer settings,
routability-driven placement, opening the write channels, padding the select cells, a TX shift
register in place of the egress select, a one-cell 4:1 source select, a spread placement,
taller read channels, and one placement region per slot bank. The best base figure is 79,892 of
overflow at 79% of the capacity of met1 to met4 (run 17, before scan stitching). The record of
runs 22 to 25 gives the cause. The four slot banks of a read channel need 71% of its area, so
the placer spreads each bank into the west strip and its nets grow long, while packing the
banks into their channel overflows the channel. In run 22, 85% of the overflow lies in GCells
over the SRAMs, which block every signal layer.

The RTL is frozen at commit 6d0bd4d (below). Every miss stands in `signoff/pending` with its
figure.

## RTL freeze

| | Base | Revision B |
|---|---|---|
| RTL commit | 6d0bd4d | same |
| Netlist entering placement | 35,759 cells, 452,991 um2 | same netlist |
| Core (width x height) | 1,638.06 x 2,048.16 um | 1,575.04 x 2,048.16 um |
| Die | 1,649.10 x 2,059.04 um | 1,586.08 x 2,059.04 um |
| Utilization by the plan's definition | 41.99% | 47.70% |
| Outline | SRAMs in two columns of four against the east edge, 40 um east margin, 60 um gap | band of 63.02 um taken from the east edge, SRAM columns moved west with it |

From now on an RTL change needs a reason from a report, a review or a failing test.

## Open items

The rows of `signoff/pending`, from the sign-off of runs 22 (base) and 23 (Revision B):

| Check | Base | Revision B | Cause |
|---|---|---|---|
| routing | overflow 102,486 after the tree, 373,987 router violations after one iteration; signoff reads 53,538 shorts | 143,070, 499,529; 77,987 shorts | the crosspoint's wiring needs more than met1 to met4 give in the free area |
| antenna | 882 nets over the ratio | 901 | antenna repair is left out of a route past overflow |
| slack | setup -7.153 ns at ss, hold -0.555 ns at ss and -0.204 ns at ff, recovery -2.825 ns, shift-mode output hold -3.646 ns on `tx_data` | -8.620, -1.719, -0.671, -1.352, -4.305 ns | the detours of the congested route, no ECO repair; the early TX branch against the shift limits' mean arrival |
| clocks | port skew 0.775 ns on 7 of 306 port registers (limit 0.5), clock slew 524 ps at tt (limit 150) | 0.818 ns on 153, 2,346 ps | the clock nets' detours |
| electrical | 8,635 slew and 872 capacitance misses at ss | 10,635 and 915 | broadcast, reset and select fanout on detours, no ECO repair |
| lvs | 1,031 shorts, 296,375 wires touching the SRAMs' inner met1 | 927, 378,432 | the unfinished detailed route |
| drc | 145,887 markers of the kit's KLayout deck, 21 rules | 170,108, 24 rules | the unfinished detailed route |

Other open work:

- The sign-off ran once for each outline through `scripts/run_signoff.sh`, the two side by side
  with `ROUTE_PAST_OVERFLOW=1 ROUTE_END_ITERATION=0` in the environment, rather than as one
  `make signoff`, which runs the outlines in turn.
- Shift mode holds every port at 40% of the period against the clock's mean arrival, TX
  included. The TX port registers hang on the early branch that the functional TX budget needs,
  so they launch 3.7 ns before that arrival at ss and every `tx_*` output misses hold in shift.
  A shift SDC that timed TX against the clock pin, as in func, failed signoff's `sdc` check, so
  the SDC keeps the limits' reference and the miss stands under slack.
- The ECO stage and antenna repair are left out of a trial past overflow, so none of the slack,
  electrical and antenna misses has had a repair after routing.

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states (Verilator seeds 1, 2 and 9 with random initial values) a few
  registers behind a closed clock gate keep their power-up value through the core reset in RTL
  simulation, for example a `MAP_ACTIVE` entry. Their reset is asynchronous and, in that
  simulation, gets no falling edge when a local reset copy powers up asserted. Every run passes
  from a zero and an all-ones start. signoff's `gatesim` passed on the synthesized and the final netlists of runs 22 and 23 from three
  random starts and from all ones.
- Three mutants survive (CI, and the sign-off of runs 22 and 23): `shift_count != 0` held true in the
  crosspoint, which only keeps the shift-register clocks running past the eighth slot and
  shifts zeros in; a lost reset on `capture_group` (reloaded every cycle); and one bit of the
  buffer-clear address inverted (every word is still cleared). No port shows any of them.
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
| Modes | func, shift at 20 MHz | both SDCs pass signoff's `sdc` check; shift-mode output hold on `tx_*` fails (Open items) | 22, 23 |
| TX port registers within the TX budget | about 2.4 ns of insertion at ss | 1.717 to 1.760 ns base, 1.694 to 1.761 ns Revision B, listed as a timing offset | 22, 23 |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | bench `test=workload` |
| RX port to SRAM write | at most 3 cycles | 3 cycles | `make latency` |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles | `make latency` |
| Base utilization | 42% | 41.99% by the plan's definition | 22 |
| Revision B utilization | at most 48% | 47.70% | 23 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | pass | `make check-floorplan` on run 23 |
| Routing layers | signals met1 to met4, power met4 and met5 | global route overflows (102,486 base, 143,070 Revision B after the tree) | 22, 23 |
| DRC | clean | 373,987 base and 499,529 Revision B router violations after one iteration; 145,887 and 170,108 markers of the kit's KLayout deck | 22, 23 |
| Static IR drop | 3% per rail | 0.144% VDD and 0.128% VSS base, 0.176% and 0.156% Revision B, fed at the strap ends, 1.6 mW added per SRAM (an estimate on the SRAM's typical model) | 22, 23 |
| Size | about 37,000 cells | 35,759 cells (specification's limit 74,000) | synthesis of runs 17 to 23 |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | floorplan |
| Scan | full scan, eight chains, `reg_clk` on its own | 7 chains of 1,330 or 1,331 `clk` flops, 1 of 83 `reg_clk` flops in both outlines; shift simulation passes | `make scan-shift` on runs 22 and 23 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | CI, 22, 23 |
| Coverage | 90% of lines and branches | 100% and 100% | CI, 22, 23 |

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
| `make views OUTLINE=base` | clock tree, route, ECO, finish, GDS, Liberty and SDC views |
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
with an empty HOME took 10 minutes with `NUM_THREADS=8`, as `.ci/run` sets it.

Stages are redone when the content of their inputs changes, not their dates. `build/` holds every
result and is not committed; a link from `build` to a folder under `/var/cache` keeps results
between sessions.

## Tools

The project needs the machine's `signoff` command, which signs off every check it makes,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and
the sky130A kit with its SRAM macros (`$PDK_ROOT`). ImageMagick scales the run pictures
(`scripts/record_images.sh`). `.ci/run` installs the few Debian packages that the scripts call on
top of them.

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

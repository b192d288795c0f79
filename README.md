# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Routed base outline, run 20](runs/images/r20_base_routed.png)

## Status

The design is not signed off. Both outlines have been through placement, scan stitching, the
clock tree and global routing, and the base outline through detailed routing, finish, GDS and a
`signoff run` of every check, in parts. The global route overflows in both outlines, so the
detailed route was stopped after its second iteration, with 276,794 violations in the base, and
routing, antenna, slack, clocks, electrical, DRC and LVS fail there. These pass on the base
outline: size, equiv, rtl, structure, crossings, gatesim, placement, macros, grid, power, ir,
corners, parasitics, sdc, constrained, exceptions and rebuilt, and in CI the bench, coverage and
mutants. The project's own scan, four-state, latency, floorplan and pin-rule checks pass.
Revision B was stopped in its detailed route, so its finish stage and sign-off have not run.

The routing target has been missed by every attempt of runs 8 to 19, each judged at global route:
halving the broadcast, reading the link groups in turn, router layer settings,
routability-driven placement, opening the write channels, padding the select cells, a TX shift
register in place of the egress select, a one-cell 4:1 source select, and a spread placement.
The best base figure is 79,892 of overflow at 79% of the capacity of met1 to met4 (run 17). The
wiring of the crosspoint (the broadcast to 64 slot registers and their selects) fills the
channels between the SRAMs, which block every signal layer, and the global router lays the rest
over the SRAMs. The records in `runs/` give the analysis.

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

The rows of `signoff/pending`, all from the base outline's sign-off (run 20):

| Check | Figure | Cause |
|---|---|---|
| routing | overflow 102,610 base, 142,569 Revision B after the tree; 276,794 router violations after two iterations, 44,730 shorts | the crosspoint's wiring fills the channels between the SRAMs |
| antenna | 918 nets over the ratio | antenna repair is left out of a route past overflow |
| slack | setup -5.442 ns at ss on 835 endpoints, TX output setup -0.250 ns, hold -0.693 ns at ss and -0.278 ns at ff, recovery -0.865 ns, shift-mode output hold -3.191 ns on `tx_data` | the detours of the congested route; no ECO repair |
| clocks | port skew 0.685 ns on 98 of 306 port registers (limit 0.5), clock slew 446 ps at tt on 156 pins (limit 150) | tree of run 20 on the congested route |
| electrical | 8,394 slew and 838 capacitance misses at ss | reset trees and broadcast on detours; no ECO repair |
| lvs | 962 shorts, 283,775 wires touching the SRAMs' inner met1 | the unfinished detailed route |

DRC is in `signoff/pending` too. The kit's KLayout deck gave 115,925 markers on the base GDS, and
signoff's own verdict on it had not come out when this was written.

Other open work:

- Revision B has not been through its finish stage or `signoff run`. Its detailed route was
  stopped in the second iteration (504,023 violations after the first) so that the base could
  finish in the time of the run.
- The base sign-off ran in parts, each with its own `--out`, and the bench, coverage and mutants
  come from CI on the same RTL. There is no single run of every check yet, and
  `runs/signoff.csv` holds the figures of the layout and timing part.
- The tree script changed after run 20 (slew repair with `scan_mode` free, the TX branches as
  built, net names apart from the buffers' names). These changes have not been run. Run 20's
  finish stage was run again by hand on its ECO database to rename 31 trunk nets, which
  `finish.tcl` now does in every run.

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states (Verilator seeds 1, 2 and 9 with random initial values) a few
  registers behind a closed clock gate keep their power-up value through the core reset in RTL
  simulation, for example a `MAP_ACTIVE` entry. Their reset is asynchronous and, in that
  simulation, gets no falling edge when a local reset copy powers up asserted. Every run passes
  from a zero and an all-ones start. signoff's `gatesim` passed on the synthesized and the final netlist of run 20 from three
  random starts and from all ones.
- Three mutants survive (CI run of commit 49f39d7): `shift_count != 0` held true in the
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
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.4 ns | after the tree -0.020 ns base, +0.049 ns Revision B; sign-off of the routed base -5.442 ns, on the detours of the overflowing route | 20, 21 |
| Hold at ff, 0.05 ns uncertainty | 0 ns | after the tree -0.137 ns base, -0.242 ns Revision B; sign-off of the routed base -0.278 ns at ff, -0.693 ns at ss | 20, 21 |
| Register-port clock | 25 MHz, asynchronous | crossings bounded to 12.4 ns; `signoff --early` sdc and constrained pass | CI |
| Modes | func, shift at 20 MHz | both SDCs pass `signoff --early` | CI |
| TX port registers within the TX budget | about 2.4 ns of insertion at ss | 2.195 to 2.238 ns, listed as a timing offset | 20 |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | bench `test=workload` |
| RX port to SRAM write | at most 3 cycles | 3 cycles | `make latency` |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles | `make latency` |
| Base utilization | 42% | 41.99% by the plan's definition | 17, 20 |
| Revision B utilization | at most 48% | 47.70% | 18, 21 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | pass | `make check-floorplan` on run 21 |
| Routing layers | signals met1 to met4, power met4 and met5 | global route overflows (102,610 base, 142,569 Revision B after the tree) | 20, 21 |
| DRC | clean | 276,794 router violations after two iterations, 115,925 markers of the kit's KLayout deck (base) | 20 |
| Static IR drop | 3% per rail | 0.14% VDD, 0.13% VSS, fed at the strap ends, 1.6 mW added per SRAM (an estimate on the SRAM's typical model) | 20 |
| Size | about 37,000 cells | 35,759 cells (specification's limit 74,000) | synthesis of runs 17 to 21 |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | floorplan |
| Scan | full scan, eight chains, `reg_clk` on its own | 7 chains of 1,330 or 1,331 `clk` flops, 1 of 83 `reg_clk` flops; shift simulation passes | `make scan-shift` on run 20 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 17 of 20 | CI |
| Coverage | 90% of lines and branches | 100% and 100% | CI |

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
trial, and `ROUTE_END_ITERATION=N` stops the detailed router after iteration N, as in runs 20
and 21.

The test command is `make check`. It runs the bench, the mutants and coverage under `signoff`,
the four-state and latency simulations, the flow of the base outline through placement,
`signoff run --early` on the placed database, the floorplan check on it, the scan shift
simulation, and the project's checks on spoiled inputs, where they must fail. A clean clone
with an empty HOME took 18 minutes with 8 threads.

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

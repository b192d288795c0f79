# IQ crosspoint

`iq_crosspoint` is the fronthaul IQ crosspoint of an eight-link CPRI hub, in sky130hd at
80.64 MHz. Each link's antenna-carrier containers are written into an alignment buffer of its
own (a 512x32 SRAM), a hyperframe timer reads all eight buffers in step at each link's programmed
delay, and a crosspoint with double-buffered slot registers sends any input slot to any output
slot of eight TX links. Mapping tables in two banks are swapped at a hyperframe boundary, so a
remap is hitless. A request/acknowledge register port runs on its own 25 MHz clock.

![Placed base outline, run 11](runs/images/r11_base_placed.png)

## Status

The design is not signed off. It has its specification, RTL, reference model, testbench and
constraints, and it is placed in both outlines with setup and hold met at placement. Global
routing still overflows in both outlines, so no run has reached the clock tree, detailed routing,
GDS or the full `signoff run`. The RTL is not frozen.

What is open, in order of work:

- Global-route overflow (run 11: 86,547 in the base outline, run 12: 114,955 in
  Revision B). The crosspoint is 26,000 cells against the plan's 12,000, and its wiring saturates
  the west strip, the read channels and the gap. Halving the broadcast (run 8) took the overflow
  from 158,806 to 84,204. Router settings, routability-driven placement, opening the write
  channels and padding the select cells (runs 9, 10, 13, 14) did not reduce it further; the
  records in `runs/` give the analysis and the next steps, which take wires out of the crosspoint.
- Scan stitching, clock tree, detailed routing, power and IR drop, DRC and LVS, hand-off views.
- The one project check item that fails stands in `signoff/pending` (`floorplan.scan_chains`).

Known weaknesses of the verification, each seen in a run or found by reasoning:

- From some random power-up states (Verilator seeds 1, 2 and 9 with random initial values) a few
  registers behind a closed clock gate keep their power-up value through the core reset in RTL
  simulation, for example a `MAP_ACTIVE` entry. Their reset is asynchronous and, in that
  simulation, gets no falling edge when a local reset copy powers up asserted. Every run passes
  from a zero and an all-ones start. Whether the netlist simulation of `signoff` shows it is open
  until `gatesim` runs.
- After a relock the bench accepts, slot by slot, a container that was read for that slot or
  nothing. The specification says more (a cut TX BF is not sent at all, `tx_bf` included), and
  the bench does not check that part.
- A relock that makes its first BF an `h = 0` BF with a swap pending, exactly `2 SLOTS` or
  `2 SLOTS + 1` cycles after the previous BF's first read, can let the mapping copy overwrite
  the first two entries of output 0 before that BF's last captures. No test covers it.
- Three mutants survive: a clock-gate clock pin inverted (the same data is captured half a cycle
  early), one bit of the buffer-clear address inverted (every word is still cleared), and a lost
  reset on `capture_group` in the crosspoint (reloaded every cycle). No port shows them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C, 5% OCV, 0.37 ns uncertainty | 12.4 ns | WNS +0.561 ns base, +0.869 ns Revision B at placement, ideal clocks; after global route -7.729 ns base, -2.175 ns Revision B (detours around the congestion) | 11, 12 |
| Hold at ff, 0.05 ns uncertainty | 0 ns | +0.034 ns base, +0.048 ns Revision B at placement | 11, 12 |
| Register-port clock | 25 MHz, asynchronous | crossings bounded to 12.4 ns; `signoff --early` sdc and constrained pass | CI |
| Modes | func, shift at 20 MHz | both SDCs pass `signoff --early` | CI |
| Link, timing and register-port budgets | 8.1, 5.6, 16 ns | in the SDC; placed slack above | 11 |
| Throughput | 64 containers per BF | 64 (`FIGURE containers_per_frame`) | bench `test=workload` |
| RX port to SRAM write | at most 3 cycles | 3 cycles (bench checks the write edge) | bench |
| First aligned read to TX frame start | at most 27 cycles | 23 cycles (`2 SLOTS + 7`) | bench |
| Base utilization | 42% | 42.01% by the plan's definition | 11 |
| Revision B utilization | at most 48% | 47.74% | 12 |
| Revision B pin rule | west, north, south fixed; east moved with the edge | pass | check script on run 12 |
| Routing layers | signals met1 to met4, power met4 and met5 | flow settings checked; global route overflows | 11, 12 |
| Static IR drop | 3% per rail | not run | |
| Size | about 37,000 cells | 50,957 cells (specification's limit 74,000) | synthesis of run 11 |
| SRAM area | at least 2,276,000 um2 | 2,276,308 um2 | floorplan |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff run --only coverage`, by hand |

Placement timing uses ideal clocks, and every figure touching an SRAM pin rests on its
typical-only Liberty with a 10% derate, so those figures are estimates.

## Using the repository

| command | what it does |
|---|---|
| `make check` | the checks run on every landing (below); prints `checks: N passed, N failed` |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `make scan` | ORFS synthesis and scan replacement, shared by both outlines |
| `make floorplan pdn place grt OUTLINE=base` | the project's own stages, one database each, for `base` or `revb` |
| `make early OUTLINE=base` | `signoff run --early` on the placed database |
| `make check-floorplan OUTLINE=base` | floorplan and scan targets of the placed database |

The test command is `make check`. It runs the bench and the mutants under `signoff`, the flow of
the base outline through placement, `signoff run --early` on the placed database, the floorplan
check on it, and the floorplan check on two spoiled floorplans, where it must fail. A floorplan
item that fails is open, not failed, only while `signoff/pending` lists it. On this machine the
whole command took 13 minutes with 8 threads.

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
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`) |
| `doc/` | plan, interface, floorplan, design review, integration notes |
| `runs/` | table of runs, run records, layout and congestion pictures |
| `tests/cases/` | spoiled floorplans that the floorplan check must fail on |

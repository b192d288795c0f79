Runs 97 to 108: the crosspoint stack at global route
====================================================

The third floorplan stands the eight slot banks in the west strip as one stack of tiles, with
each link's west pins at its bank (note "IQ crosspoint floorplan"). All twelve runs are the base
outline. Runs 97 to 107 ran each in a build folder of its own under ``/var/cache`` with a copy of
the flow scripts as they stood, through ``make route`` with 4 to 8 threads, which stops at the
overflow check after the global route that follows the clock tree. Runs 97, 98, 100 and 104 also
ran ``make grt``, the global route before the tree, for the pictures and the region table. Only
run 108 went past the overflow into the detailed route, and Revision B was not run.

The figure to beat is run 92's wire by source (``scripts/wire_by_source.tcl`` on its
``7_grt.odb``, a guide's length less one gcell): 2,851 mm in all, of which the crosspoint (slot
banks 648 mm, broadcast registers 284 mm, transport registers 182 mm, the rest 174 mm) takes
1,288 mm. The plan's marks are a crosspoint of at most 429 mm and a total of at most 2,281 mm
after the tree, a congestion map clear of the mouths, and no overflow.

Runs
----

- Run 97: the stack on the RTL of commit 701cc74 (two cluster broadcasts), every other unit
  free, the lanes at 16.10 and 10.12 um. The legalizer was given the tiles as movable.
- Run 98: the RTL of the stack (commit f1ab769: a broadcast register at each read mouth, readers
  merged by column, named shift selects), fences for the write stages, readers, banks and mouth
  registers until the end of global placement, and a 20.24 um east margin. The tiles were still
  movable, and the route stage was stopped during its global route.
- Run 99: the tiles keep their masters and stay ``FIRM`` through legalization, and the margins
  and write channel are rounded up to the SRAM grid.
- Run 100: no rows in the lanes, the pin bands fenced (port registers and egress beside each
  bank), the column stream registers with their readers, and the channel fences narrowed to the
  SRAM pins, so that the control logic keeps room in each channel.
- Runs 101 to 103: a free row after each slot for repeaters and hold buffers, and the fanout
  limit raised from 40 to 80 so that no trunk line is split. Run 101 keeps every fence of run
  100, run 102 keeps only the SRAM-face and mouth fences, and run 103 is run 101 with the tiles
  of each row spread over the strip's width.
- Run 104: run 102 with every east pin in the write channel's opening.
- Run 105: run 104 with the gap and east margin sized for 34 and 40 wires (23.92 and 28.06 um),
  which narrows the strip to 215.74 um.
- Run 106: run 104 with the RX and TX port registers fenced in the pin band beside their bank,
  and each row's counter read-back with the write stage of its even link.
- Run 107: run 104 with the port registers fenced alone.
- Run 108: ``make signoff`` of the base outline alone from a fresh clone of commit 251184b, the
  flow of run 104 (below).

Results
-------

=====  ===========  ===========  ========  ==========  ===========  ==========  ==========
Run    Overflow     Usage        Inside    Router      Guides,      Guides,     Setup,
       after tree                SRAMs     wire        total        crosspoint  grt RC
=====  ===========  ===========  ========  ==========  ===========  ==========  ==========
92     25,662       64.7%        17,711                2,851 mm     1,288 mm    -6.444 ns
97     39,721       69.0%        19,346    4.30 m      3,035 mm     1,323 mm    -11.377 ns
99     242,492      119.0%       24,187    6.77 m      5,118 mm     2,311 mm    -7.742 ns
100    101,427      92.3%        21,291    5.55 m      3,987 mm     1,989 mm    -4.096 ns
101    77,756       86.7%        16,788    5.21 m                               -8.873 ns
102    24,368       68.2%        15,040    4.15 m      2,945 mm     1,005 mm    -4.792 ns
103    76,029       85.4%        18,952    5.13 m                               -6.877 ns
104    22,963       67.7%        15,159    4.13 m      2,922 mm     951 mm      -7.229 ns
105    25,751       69.4%        15,846    4.29 m      3,038 mm     1,051 mm    -5.253 ns
106    26,300       70.1%        15,414    4.26 m      3,022 mm     950 mm      -1.723 ns
107    25,440       70.9%        14,626    4.32 m                               -2.092 ns
=====  ===========  ===========  ========  ==========  ===========  ==========  ==========

Run 98's global route before the tree overflowed by 180,820 at 105.2% of the capacity, run 97's
by 15,015 and run 100's by 62,129. Usage is of the derated met1 to met4 capacity, and "inside
SRAMs" is the part of the router's report on gcells inside an SRAM. The setup figures are the
flow's own at ss with ff loaded and the scan enable held, not sign-off's; hold with global-route
parasitics ran from -1.186 ns (run 102) to -3.256 ns (run 100).

What the runs showed
--------------------

- Run 97 left the ingress units, readers and read-back registers where global placement wanted
  them, across the SRAMs from their ports: of its 19,346 overflow inside SRAMs, the crosspoint's
  repair buffers took 2,067, ingress nets 1,874, read-back 1,154 and readers 1,113. The 10 um
  east margin carried 30 to 34 wires, 23 of them the timer's read schedule, against 24 derated
  tracks. The slot banks' other cells spilled into the read channels: 125 of the 226 nets at the
  north read mouth came from slot banks.
- Run 98's fences held those units, but the 20 um east margin kept its rows and took 23,641 um2
  of cells, and the legalizer moved 3,209 of the 7,936 tile cells, 3,067 of them to another row.
- With the tiles held (run 99) and every unit fenced, the strip filled: the banks at 67.5% of
  their boxes before any buffer, the pin bands at 66%, and the global route detoured the trunk
  through the margins and the SRAMs. The broadcast registers' wire rose to 928 mm.
- Run 100 gave the channels room back. Its broadcast wire was still 972 mm against about 250 mm
  for 124 lines down a 2 mm stack, and the overflow inside the SRAMs before the tree came from
  the crosspoint's repair buffers (6,058), ingress buffer nets (4,237) and top-level port
  buffers (2,106): the legalizer moved buffers up to 234 um out of the full strip.
- The bank and pin-band fences cost about three times the overflow: 77,756 with them (run 101)
  and 24,368 without (run 102), on the same tiles. Spreading the tiles over the strip's width
  changed little (run 103, 76,029 against 77,756).
- In run 102 the two SRAM rows beside the write channel were each crossed by 121 and 123 nets
  with a pin east of the strip (control registers 38, east input ports 24, ingress 23, read-back
  16, timer 12), where the gap and east margin hold 52 at 60% of their tracks. Moving every east
  pin into the write channel (run 104) took the overflow to 22,963, the lowest of all runs.
  Widening the lanes by 16 um (run 105) took it back up to 25,751, because the strip lost the
  same width.
- In run 104 the RX port registers of links 3, 5 and 7 stood up to 800 um from their pins, in
  the write channel and the margins, and the counter read-backs of the two margins were spread
  over 960 um of height at x 780 to 810 um, across two SRAM rows. Its worst paths ran from an
  egress's select registers into its TX parity register (-7.229 ns) and from the control
  registers' counter address into the south margin's read-back (-2.270 ns). Run 106 fences both
  kinds of register: setup with global-route parasitics came to -1.723 ns, on TX data into its
  output port, but the overflow rose to 26,300.
- With the port registers fenced alone (run 107) the overflow was 25,440 and setup -2.092 ns, on
  TX data into its output port. Of run 106's rise, about 2,500 comes from the port registers and
  900 from the read-backs. The flow keeps run 104's fences, and fencing the port registers is
  the next step for timing.

Sign-off of the stack (run 108)
-------------------------------

``make signoff SIGNOFF_OUTLINES=base SIGNOFF_RECORD=1 ROUTE_PAST_OVERFLOW=1
ROUTE_END_ITERATION=0 NUM_THREADS=7 SIGNOFF_JOBS=4`` ran from a fresh clone of commit 251184b
under ``/work``, beside the specification's folder, so ``signoff run`` compared the lock (``lock``
passed). Revision B stops in the tile stage of this flow and was left out. The flow reached the
hand-off views in about 1 h 5 min and signoff took 28 min. Its placement repeated run 104's
(design area 2,774,726 um2), and its global route after the tree overflowed by 22,807 at 67.5%
with 7 threads against run 104's 22,963 with 6.

signoff gave ``SIGNOFF FAIL iq_crosspoint-base``: 21 checks passed, ``ir`` and ``rebuilt``
failed, and routing, antenna, drc, lvs, slack, clocks and electrical are open. ``rebuilt`` and
``ir`` failed on the committed pin order and feed points, which were those of runs 92 and 93
(a die 5.44 um taller, so two feed points lay on no wire); the files that run 108 wrote are now
committed. Equivalence, crossings, gate-level simulation (24 of 24), bench, coverage and mutants
(29 of 30, 20 of 20) passed on the stack's RTL, and so did the project's own checks: the floorplan
check and the scan shift simulation on the final database, reset-unknowns, latency and the
failing cases.

=======================================  ==============================  ==============================
Figure                                   Run 108, base (stack)           Run 92, base (second floorplan)
=======================================  ==============================  ==============================
Detailed router violations, iteration 0  79,137                          80,742
Setup at ss / tt / ff, func              -10.710 / -0.190 / +1.403 ns    -9.289 / +1.720 / +2.533 ns
Setup at ss, shift                       +9.993 ns                       +9.978 ns
Hold at ss / tt / ff, func and shift     -0.957 / -0.713 / -0.375 ns     -2.153 / -1.388 / -0.785 ns
Output setup at ss / tt                  -3.721 / -0.190 ns              -0.254 ns / passes
Port skew at ss, clk                     1.132 ns (85 of 307)            1.462 ns (155 of 307)
Clock slew at tt                         237 ps (144 pins)               204 ps
DRC markers (kit's KLayout deck)         27,939                          29,371
LVS shorts                               1,345                           1,369
Wires touching an SRAM's inner met1      61,765                          75,230
Antenna nets                             819                             665
Power, bench workload                    93.7 mW                         95.0 mW
=======================================  ==============================  ==============================

The worst setup path at ss is run 104's: an egress's select registers into its TX parity register
(-10.710 ns), on the TX port register that global placement put away from its egress. The output
setup misses (272 of 315 TX endpoints at ss) come from TX port registers away from their pins,
which runs 106 and 107 fixed with a fence. ``runs/signoff.csv`` now holds run 108's base figures
beside run 93's Revision B figures.

Region and cut tables of run 104, measured on its global route after the tree, are in the
floorplan note beside the budgets.

What failed or went unchecked
-----------------------------

- No run met the marks. The best total is run 104's 2,922 mm against 2,281 mm, and its
  crosspoint 951 mm against 429 mm. The slot banks' own wiring hardly fell with the tiles: 544 mm
  in run 104 against 648 mm in run 92.
- Every run overflowed after the tree. Only run 108 went on into the detailed route, as a trial
  past the overflow. The third floorplan has missed in the base, and the best database is run
  104's, which run 108 repeated through sign-off.
- Revision B was not run. At the floorplan stage its banks fill 98% of their boxes with the
  base's tiles, and the floorplan check fails its bank density (90% limit). The tile stage of the
  present flow stops on it, since two tiles a row need 136 rows against a bank's 94. The base's tiled grid
  did not show growth or congestion that make the plan's 83% credible.
- The congestion maps of runs 97, 98 and 100 show the strip at or over capacity and the mouths
  not clear. No map was made for runs 101 to 106.
- The run folders and their scripts are not kept.

Runs
====

Each row is one run of the flow. Timing is setup and hold at ss (1.60 V, 100 C) and ff with 5%
OCV and 0.37 ns setup uncertainty, from the run's own report, with ideal clocks up to run 19 and in
runs 24 to 34, 37 to 67, 70 to 75, 81 and 82, and the built tree in runs 20 to 23, 35, 36, 68, 69,
76 to 80 and 83 to 129; from run 76 on, "grt" is the route stage's global route after the tree,
with ``scan_en`` held low, and "sign-off" is signoff's own figure. Cell area is the standard-cell
area of the netlist entering placement. Overflow is the global router's total after 30 congestion
iterations, after the tree in runs 20 to 23, 35, 36, 68, 69, 76 to 80, 83 to 97, 99 to 109 and 112 to 129. DRC is the
detailed router's own violation count. SRAM figures rest on its typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 12 8 12 9 17

   * - Run
     - Outline, RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - base, stand-in top
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 229,371
   * - 2
     - base, first RTL
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 500,511
   * - 3
     - base, 22:34 RTL
     - placement
     - -5.164
     - -3,415.8
     - +0.048
     - 
     - 
     - 544,204
   * - 4
     - base, local resets
     - placement
     - -9.178
     - -11,298.8
     - +0.048
     - 159,636
     - 
     - 546,057
   * - 5
     - base, local resets
     - global route
     - +0.484 (place), -6.814 (grt)
     - 0, -194.3
     - +0.048
     - 158,806
     - 
     - 546,057
   * - 6
     - revb, local resets
     - global route
     - -0.012 (place), -4.101 (grt)
     - -0.012, -1,571.0
     - +0.049
     - 211,041
     - 
     - 546,057
   * - 7
     - base, rerun of 5
     - global route
     - +0.484 (place), -6.814 (grt)
     - 0, -194.3
     - +0.048
     - 158,806
     - 
     - 546,057
   * - 8
     - base, two-phase (alternate cycles)
     - global route
     - -1.460 (place), -11.222 (grt)
     - -579.1, -4,883.0
     - +0.048
     - 84,204
     - 
     - 466,326
   * - 9
     - base, run 8 with met1/met2 reductions 0.30/0.20
     - global route
     - as run 8
     - 
     - 
     - 67,168
     - 
     - 466,326
   * - 10
     - base, run 8 netlist, routability-driven placement
     - global route
     - -0.147 (place)
     - -0.147
     - +0.047
     - 103,817
     - 
     - 466,326
   * - 11
     - base, two-phase (groups in turn)
     - global route
     - +0.561 (place), -7.729 (grt)
     - 0, -511.6
     - +0.034
     - 86,547
     - 
     - 466,999
   * - 12
     - revb, two-phase (groups in turn)
     - global route
     - +0.869 (place), -2.175 (grt)
     - 0, -213.1
     - +0.048
     - 114,955
     - 
     - 466,999
   * - 13
     - base, run 11 netlist, no write-channel blockages
     - global route
     - -0.844 (place), -9.251 (grt)
     - -2.1, -150.5
     - +0.047
     - 88,051
     - 
     - 466,999
   * - 14
     - base, run 11 with padding on the crosspoint's selects
     - global route
     - -18.706 (grt)
     - -511.0
     - +0.049
     - 88,350
     - 
     - 466,999
   * - 15
     - base, TX shift register
     - global route
     - -3.131 (place), -19.189 (grt)
     - -116.9, -1,371.7
     - +0.048
     - 86,681
     - 
     - 452,804
   * - 16
     - revb, TX shift register
     - global route
     - +0.203 (place), -5.608 (grt)
     - 0, -889.6
     - +0.049
     - 101,321
     - 
     - 452,804
   * - 17
     - base, MUX4 source select
     - global route
     - +0.271 (place), -5.443 (grt)
     - 0, -646.1
     - +0.047
     - 79,892
     - 
     - 452,991
   * - 18
     - revb, MUX4 source select
     - global route
     - -0.823 (place), -7.607 (grt)
     - -20.6, -617.8
     - +0.048
     - 110,155
     - 
     - 452,991
   * - 19
     - base, run 17 netlist, density 0.50, no write-channel blockages
     - global route
     - -0.104 (place), -4.125 (grt)
     - -1.6, -613.4
     - +0.047
     - 94,460
     - 
     - 452,991
   * - 20
     - base, frozen RTL, scan stitched, full flow
     - detailed route (2 iterations), finish
     - +0.387 (place), -0.020 (tree), -4.540 (grt), -5.171 (route)
     - 0, -0.020, -515.7, -882.5
     - +0.047, -0.137, -0.624, -0.070
     - 102,610
     - 276,794
     - 452,991
   * - 21
     - revb, frozen RTL, scan stitched, full flow
     - detailed route, stopped in iteration 2
     - +0.650 (place), +0.049 (tree), -7.017 (grt)
     - 0, 0, -665.9
     - +0.048, -0.242, -0.886
     - 142,569
     - 504,023 (iteration 1)
     - 452,991
   * - 22
     - base, frozen RTL, second full pass
     - detailed route (iteration 0), finish, sign-off
     - +0.387 (place), -0.020 (tree), -5.408 (grt), -7.153 (route)
     - 0, -0.020, -553.8, -1,180.7
     - +0.047, -0.071, -0.263, -0.555
     - 102,486
     - 373,987
     - 452,991
   * - 23
     - revb, frozen RTL, second full pass
     - detailed route (iteration 0), finish, sign-off
     - +0.650 (place), +0.073 (tree), -6.140 (grt), -8.620 (route)
     - 0, 0, -406.3, -1,298.7
     - +0.048, -0.137, -1.094, -1.719
     - 143,070
     - 499,529
     - 452,991
   * - 24
     - base, run 22 netlist, read channels taller
     - global route
     - +0.688 (place), -1.601 (grt)
     - 0, -143.7
     - +0.048
     - 87,242
     - 
     - 452,991
   * - 25
     - base, run 22 netlist, one region per slot bank, density 0.70
     - global route
     - +1.455 (place), -0.412 (grt)
     - 0, -2.6
     - +0.047
     - 116,507
     - 
     - 452,991
   * - 26
     - Revision B, run 22 netlist, second floorplan, first draft
     - global route
     - -0.900 (place), -3.587 (grt)
     - -1.4, -292.9
     - +0.050
     - 134,110
     - 
     - 452,991
   * - 27
     - Revision B, RTL 10629b7, second floorplan
     - global route
     - +1.042 (place), -2.019 (grt)
     - 0, -56.3
     - +0.049
     - 106,635
     - 
     - 446,519
   * - 28
     - Revision B, as 27 with mouth and ingress regions
     - global route
     - -0.074 (place), -2.575 (grt)
     - -0.1, -13.7
     - 
     - 160,599
     - 
     - 446,519
   * - 29
     - base, as 28
     - global route
     - -0.670 (place), -3.832 (grt)
     - -2.0, -75.0
     - 
     - 161,292
     - 
     - 446,519
   * - 30
     - base, RTL 10629b7, second floorplan
     - global route
     - +0.113 (place), -1.021 (grt)
     - 0, -42.3
     - +0.049
     - 107,956
     - 
     - 446,519
   * - 31
     - Revision B, as 27, clean build folder
     - global route
     - +1.042 (place), -2.019 (grt)
     - 0, -56.3
     - +0.049
     - 106,635
     - 
     - 446,519
   * - 32
     - base, as 30 without the pin lanes' rows
     - global route
     - +0.542 (place), -1.087 (grt)
     - 0, -56.4
     - +0.048
     - 101,529
     - 
     - 446,519
   * - 33
     - Revision B, as 31 without the pin lanes' rows
     - global route
     - +0.918 (place), -2.605 (grt)
     - 0, -87.0
     - +0.051
     - 111,185
     - 
     - 446,519
   * - 34
     - Revision B, as 33 with two broadcast copies per cluster (scratch branch)
     - global route
     - -0.714 (place), -4.060 (grt)
     - -3.0, -36.6
     - 
     - 116,858
     - 
     - 453,171
   * - 35
     - base, RTL 10629b7, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +0.542 (place), +0.326 (tree), -1.995 (grt), -3.638 (route)
     - 0, 0, -78.4, -358.0
     - +0.047, -0.117, -0.315, -0.960
     - 120,207
     - 399,032
     - 446,519
   * - 36
     - revb, RTL 10629b7, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +0.918 (place), +0.201 (tree), -3.310 (grt), -4.764 (route)
     - 0, 0, -109.0, -318.1
     - +0.048, -0.058, -0.335, -0.452
     - 127,606
     - 399,628
     - 446,519
   * - 37
     - Revision B, slot bank tiles fixed before global placement (scratch folder)
     - global route
     - +0.296 (place), -1.897 (grt)
     - 0, -39.8
     - +0.049
     - 161,371
     - 
     - 446,519
   * - 38
     - base, as 37
     - global route
     - +0.350 (place), -1.315 (grt)
     - 0, -51.7
     - +0.049
     - 157,074
     - 
     - 446,519
   * - 39
     - Revision B, tiles as bit rows and columns, mouth regions
     - global route
     - +1.063 (place), -4.798 (grt)
     - 0, -244.5
     - +0.048
     - 203,451
     - 
     - 446,519
   * - 40
     - Revision B, mouth regions only
     - global route
     - +0.202 (place), -5.582 (grt)
     - 0, -323.8
     - +0.049
     - 154,110
     - 
     - 446,519
   * - 41
     - Revision B, fanout limit 40
     - global route
     - +0.921 (place), -8.273 (grt)
     - 0, -828.8
     - +0.051
     - 98,082
     - 
     - 446,519
   * - 42
     - Revision B, as 41 with the mouth regions
     - global route
     - +0.199 (place), -5.298 (grt)
     - 0, -175.3
     - +0.049
     - 115,558
     - 
     - 446,519
   * - 43
     - Revision B, as 42 with the tiles of 39
     - stopped in global route
     - 
     - 
     - 
     - 
     - 
     - 446,519
   * - 44
     - Revision B, fanout limit 100
     - global route
     - +0.922 (place), -8.044 (grt)
     - 0, -594.8
     - +0.051
     - 97,323
     - 
     - 446,519
   * - 45
     - base, fanout limit 40, commit 31dc87e
     - global route
     - +0.541 (place), -1.329 (grt)
     - 0, -73.1
     - +0.048
     - 85,544
     - 
     - 446,519
   * - 46
     - Revision B, fanout limit 40, commit 31dc87e
     - global route
     - +0.921 (place), -8.273 (grt)
     - 0, -828.8
     - +0.051
     - 98,082
     - 
     - 446,519
   * - 47
     - Revision B, as 46 with the ingress units in bands beside their SRAMs
     - global route
     - +0.519 (place), -3.047 (grt)
     - 0, -93.8
     - +0.051
     - 100,536
     - 
     - 446,519
   * - 48
     - Revision B, as 46 with the broadcast registers at the mouths
     - global route
     - +1.212 (place), -6.576 (grt)
     - 0, -206.8
     - +0.049
     - 102,730
     - 
     - 446,519
   * - 49
     - Revision B, as 46 with placement density 0.75
     - global route
     - +1.117 (place), -4.480 (grt)
     - 0, -451.8
     - +0.048
     - 98,133
     - 
     - 446,519
   * - 50
     - Revision B, as 46 with the banks placed without their regions
     - global route after the tree
     - +0.850 (place), -3.657 (grt), +0.634 (tree), -2.493 (grt after the tree)
     - 0, -3,577, 0, -374.0
     - +0.051, -0.123, -0.177
     - 53,127, 69,441 after the tree
     - 
     - 446,519
   * - 51
     - base, as 45 with the banks placed without their regions
     - global route after the tree
     - +0.532 (place), -6.526 (grt), +0.518 (tree), -6.308 (grt after the tree)
     - 0, -458.5, 0, -46.8
     - +0.049, -0.084, -0.244
     - 39,746, 47,397 after the tree
     - 
     - 446,519
   * - 52
     - Revision B, as 50 with the event counters in a region of the write channel
     - placement (legalization failed)
     - 
     - 
     - 
     - 
     - 
     - 446,519
   * - 53
     - base, as 51 with the event counters in a region of the write channel
     - global route
     - -1.086 (place), -14.828 (grt)
     - -5.1, -3,122
     - +0.050
     - 103,930
     - 
     - 446,519
   * - 54
     - base, as 51 with a column gap of 60 um, rows kept in it
     - global route
     - +0.761 (place), -6.424 (grt)
     - 0.0, -95
     - +0.048
     - 40,413
     - 
     - 446,519
   * - 55
     - base, as 54 without rows in the gap
     - global route
     - +0.525 (place), -4.877 (grt)
     - 0.0, -117
     - +0.049
     - 42,083
     - 
     - 446,519
   * - 56
     - Revision B, as 50 with a column gap of 60 um, rows kept in it
     - global route
     - +1.440 (place), -1.733 (grt)
     - 0.0, -58
     - +0.049
     - 76,787
     - 
     - 446,519
   * - 57
     - base, as 51 with the ingress units in bands by their port-0 pins
     - global route
     - +0.281 (place), -3.962 (grt)
     - 0.0, -116
     - +0.049
     - 39,618
     - 
     - 446,519
   * - 58
     - Revision B, as 50 with the ingress bands of run 57
     - global route
     - +0.183 (place), -6.418 (grt)
     - 0.0, -269
     - +0.053
     - 61,709
     - 
     - 446,519
   * - 59
     - base, as 51 with the SRAM columns apart and the west strip split in two
     - global route
     - +0.602 (place), -4.405 (grt)
     - 0.0, -74
     - +0.049
     - 64,531
     - 
     - 446,519
   * - 60
     - base, commit 2ceb24b (counters in the links)
     - global route
     - +0.693 (place), -5.392 (grt)
     - 0.0, -394
     - +0.049
     - 22,669
     - 
     - 453,435
   * - 61
     - Revision B, commit 2ceb24b
     - global route
     - +1.019 (place), -1.285 (grt)
     - 0.0, -37
     - +0.050
     - 35,775
     - 
     - 453,435
   * - 62
     - base, as 60 with the ingress bands of run 57
     - global route
     - +0.976 (place), -2.572 (grt)
     - 0.0, -13
     - +0.049
     - 23,561
     - 
     - 453,435
   * - 63
     - Revision B, as 61 with the ingress bands
     - global route
     - -0.042 (place), -1.838 (grt)
     - -0.2, -91
     - +0.050
     - 46,284
     - 
     - 453,435
   * - 64
     - base, as 60 with every register port pin in the north read opening
     - global route
     - +0.411 (place), -2.194 (grt)
     - 0.0, -148
     - +0.049
     - 23,008
     - 
     - 453,435
   * - 65
     - Revision B, as 61 with the register port pins of run 64
     - global route
     - +0.828 (place), -1.265 (grt)
     - 0.0, -626
     - +0.050
     - 36,546
     - 
     - 453,435
   * - 66
     - base, commit 0358f06 (one read-back word a link pair)
     - global route
     - +0.451 (place), -3.936 (grt)
     - 0.0, -257
     - +0.051
     - 21,292
     - 
     - 450,917
   * - 67
     - Revision B, commit 0358f06
     - global route
     - +1.386 (place), -7.562 (grt)
     - 0.0, -122
     - +0.049
     - 37,168
     - 
     - 450,917
   * - 68
     - base, commit 024bda5 (RTL 10629b7), ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +0.532 (place), +0.518 (tree), -6.308 (grt), -8.326 (route)
     - 0, 0, -46.8, -90.9
     - +0.047, -0.084, -0.244, -0.263
     - 47,397
     - 150,783
     - 446,519
   * - 69
     - revb, commit 024bda5 (RTL 10629b7), ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +0.850 (place), +0.634 (tree), -2.493 (grt), -3.328 (route)
     - 0, 0, -374.0, -634.0
     - +0.048, -0.123, -0.177, -0.364
     - 69,441
     - 192,433
     - 446,519
   * - 70
     - base, as 66 with each link's west pins at its write channel (trial script)
     - global route
     - +0.761 (place), -5.434 (grt)
     - 0.0, -2,915
     - +0.051
     - 19,404
     - 
     - 450,917
   * - 71
     - Revision B, as 67 with the pins of run 70
     - global route
     - +0.939 (place), -2.342 (grt)
     - 0.0, -172
     - +0.049
     - 34,526
     - 
     - 450,917
   * - 72
     - base, commit a4437aa (pins of run 70, acknowledge fix)
     - global route
     - +1.457 (place), -2.528 (grt)
     - 0.0, -598
     - +0.051
     - 18,688
     - 
     - 451,135
   * - 73
     - Revision B, commit a4437aa
     - global route
     - +1.337 (place), -0.772 (grt)
     - 0.0, -14
     - +0.054
     - 33,214
     - 
     - 451,135
   * - 74
     - base, as 72 with the transport registers at the channel mouths (trial script)
     - global route
     - +1.201 (place), -0.821 (grt)
     - 0.0, -7
     - +0.051
     - 24,804
     - 
     - 451,135
   * - 75
     - Revision B, as 73 with the transport registers of run 74
     - global route
     - +0.721 (place), -1.725 (grt)
     - 0.0, -55
     - +0.053
     - 64,597
     - 
     - 451,135
   * - 76
     - base, commit 2ca4164, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - -7.690 (route)
     - -36.3 (sign-off)
     - -2.083 (sign-off)
     - not read
     - not read
     - 451,135
   * - 77
     - revb, commit 2ca4164, ``make signoff`` from a clean clone
     - sign-off not finished (machine replaced)
     - 
     - 
     - 
     - 
     - 
     - 451,135
   * - 78
     - base, run 72 with scan chains by zone (commit 5bcaace)
     - route stage, overflow check
     - +0.296 (tree), -6.444 (grt after tree)
     - 
     - -0.324 (tree), -1.810 (grt after tree)
     - 17,998 before, 25,662 after the tree
     - 
     - 451,135
   * - 79
     - revb, run 73 with scan chains by zone (commit 5bcaace)
     - route stage, overflow check
     - +0.307 (tree), -2.103 (grt after tree)
     - 
     - -0.334 (tree), -0.333 (grt after tree)
     - 31,984 before, 49,277 after the tree
     - 
     - 451,135
   * - 80
     - base, detailed route past run 78's overflow, last iteration 12
     - detailed route, iteration 3 (machine replaced)
     - 
     - 
     - 
     - 25,662
     - 50,745 (iteration 2)
     - 451,135
   * - 81
     - base, run 78 with the write side's units in bands (trial scripts)
     - global route
     - 
     - 
     - 
     - 30,158
     - 
     - 451,135
   * - 82
     - revb, run 79 with the write side's units in bands (trial scripts)
     - global route
     - 
     - 
     - 
     - 42,476
     - 
     - 451,135
   * - 83
     - base, commit 1bab667, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +2.127 (place), +0.296 (tree), -6.444 (grt), -9.289 (sign-off)
     - 0, 0, -30.3, -109.5
     - +0.050, -1.810 (grt), -2.153 (sign-off)
     - 25,662
     - 80,742
     - 451,135
   * - 84
     - revb, commit 1bab667, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +1.486 (place), +0.307 (tree), -2.103 (grt), -3.638 (sign-off)
     - 0, 0, -5.3, -19.6
     - +0.050, -0.333 (grt), -0.372 (sign-off)
     - 49,277
     - 135,081
     - 451,135
   * - 85
     - base, commit 1bab667, core sized for 32% (trial script)
     - route stage, overflow check
     - +1.236 (place), +0.350 (tree), -3.149 (grt)
     - 0, 0, -81.7
     - +0.049, -0.166 (grt)
     - 18,620
     - 
     - 451,135
   * - 86
     - base, commit 1bab667, control block fenced in the west strip (trial script)
     - route stage, overflow check
     - +1.641 (place), +0.295 (tree), -1.860 (grt)
     - 0, 0, -12.4
     - +0.051, -0.233 (grt)
     - 61,344
     - 
     - 451,135
   * - 87
     - base, as 85 with the write channel at 160 um (trial script)
     - route stage, overflow check
     - +1.565 (place), +0.256 (tree), +0.067 (grt)
     - 0, 0, 0
     - +0.050, -0.203 (grt)
     - 6,505
     - 
     - 451,135
   * - 88
     - base, commit 1bab667, write channel at 120 um (trial script)
     - route stage, overflow check
     - +1.524 (place), +0.301 (tree), -1.748 (grt)
     - 0, 0, -5.9
     - +0.051, -0.428 (grt)
     - 20,742
     - 
     - 451,135
   * - 89
     - revb, commit 1bab667, write channel at 120 um (trial script)
     - route stage, overflow check
     - +1.855 (place), +0.184 (tree), -2.519 (grt)
     - 0, 0, -4.0
     - +0.051, -0.318 (grt)
     - 45,046
     - 
     - 451,135
   * - 90
     - base, run 87 through the detailed router, last iteration 10
     - detailed route, iteration 8 (stopped in iteration 9)
     - +1.565 (place), +0.256 (tree), +0.067 (grt)
     - 0, 0, 0
     - +0.050, -0.203 (grt)
     - 6,505
     - 6,011 (iteration 8)
     - 451,135
   * - 91
     - revb of run 87's floorplan script (36.38%, write channel 160 um)
     - route stage, overflow check
     - +1.331 (place), +0.420 (tree), -2.141 (grt)
     - 0, 0, -14.0
     - +0.050, -0.249 (grt)
     - 14,966
     - 
     - 451,135
   * - 92
     - base, commit 701cc74, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +2.127 (place), +0.296 (tree), -6.444 (grt), -9.289 (sign-off)
     - 0, 0, -30.3, -109.5
     - +0.050, -1.810 (grt), -2.153 (sign-off)
     - 25,662
     - 80,742
     - 451,135
   * - 93
     - revb, commit 701cc74, ``make signoff`` from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +1.486 (place), +0.307 (tree), -2.103 (grt), -3.638 (sign-off)
     - 0, 0, -5.3, -19.6
     - +0.050, -0.333 (grt), -0.372 (sign-off)
     - 49,277
     - 135,081
     - 451,135
   * - 94
     - base, commit 701cc74, height 1.30 times the width, write channel at 120 um (trial script)
     - route stage, overflow check
     - +1.836 (place), +0.302 (tree), -1.169 (grt)
     - 0, 0, -2.5
     - +0.050, -0.419 (grt)
     - 26,956
     - 
     - 451,135
   * - 95
     - revb of run 94's floorplan script
     - floorplan (outer slot banks reach the channel mouth)
     - 
     - 
     - 
     - 
     - 
     - 451,135
   * - 96
     - base, run 92's tree with repair after the global route (trial script)
     - route stage, incremental global route (stopped)
     - -6.444 (grt, before repair)
     - -30.3 (grt, before repair)
     - -1.810 (grt, before repair)
     - 25,662 (before repair)
     - 
     - 451,135
   * - 97
     - base, commit 701cc74's RTL, the stack with every other unit free, tiles movable in legalization (trial scripts)
     - route stage, overflow check
     - +1.736 (place), +0.258 (tree), -11.377 (grt)
     - 0, 0, -631.5
     - +0.051, -0.534 (tree), -2.327 (grt)
     - 39,721 (15,015 before the tree)
     - 
     - 451,135
   * - 98
     - base, commit c9a1f42's RTL, fences for write stages, readers, banks and mouths (trial scripts)
     - global route before the tree (route stage stopped)
     - -1.886 (place), -3.256 (tree)
     - -3.4, -27.8
     - +0.054, -0.660 (tree)
     - 180,820 before the tree
     - 
     - 443,920
   * - 99
     - base, as run 98 with the tiles held and the channels rounded up (trial scripts)
     - route stage, overflow check
     - -4.421 (tree), -7.742 (grt)
     - -16.4, -217.3
     - -0.823 (tree), -1.740 (grt)
     - 242,492
     - 
     - 443,920
   * - 100
     - base, as run 99 with lanes without rows, pin-band fences and narrower channel fences (trial scripts)
     - route stage, overflow check
     - +1.763 (place), -0.050 (tree), -4.096 (grt)
     - 0, -0.1, -397.2
     - +0.055, -1.084 (tree), -3.256 (grt)
     - 101,427 (62,129 before the tree)
     - 
     - 443,920
   * - 101
     - base, as run 100 with a free row after each slot and a fanout limit of 80 (trial scripts)
     - route stage, overflow check
     - +1.863 (place), -3.273 (tree), -8.873 (grt)
     - 0, -3.3, -795.5
     - +0.050, -0.214 (tree), -2.061 (grt)
     - 77,756
     - 
     - 443,920
   * - 102
     - base, as run 101 with only the SRAM-face and mouth fences (trial scripts)
     - route stage, overflow check
     - +2.091 (place), +0.531 (tree), -4.792 (grt)
     - 0, 0, -47.3
     - +0.053, -0.925 (tree), -1.186 (grt)
     - 24,368
     - 
     - 443,920
   * - 103
     - base, as run 101 with the tiles spread over the strip's width (trial scripts)
     - route stage, overflow check
     - +2.124 (place), +0.417 (tree), -6.877 (grt)
     - 0, 0, -448.7
     - +0.051, -0.007 (tree), -2.054 (grt)
     - 76,029
     - 
     - 443,920
   * - 104
     - base, as run 102 with every east pin in the write channel (trial scripts)
     - route stage, overflow check
     - +1.953 (place), +0.525 (tree), -7.229 (grt)
     - 0, 0, -51.6
     - +0.055, -0.377 (tree), -1.342 (grt)
     - 22,963
     - 
     - 443,920
   * - 105
     - base, as run 104 with lanes for 34 and 40 wires (trial scripts)
     - route stage, overflow check
     - +1.734 (place), +0.513 (tree), -5.253 (grt)
     - 0, 0, -570.8
     - +0.052, -0.909 (tree), -3.125 (grt)
     - 25,751
     - 
     - 443,920
   * - 106
     - base, as run 104 with the port registers fenced in the pin band and the counter read-backs with their write stages (trial scripts)
     - route stage, overflow check
     - +2.070 (place), +0.457 (tree), -1.723 (grt)
     - 0, 0, -54.4
     - +0.051, -0.226 (tree), -0.768 (grt)
     - 26,300
     - 
     - 443,920
   * - 107
     - base, as run 104 with the port registers fenced in the pin band (trial scripts)
     - route stage, overflow check
     - +2.041 (place), +0.445 (tree), -2.092 (grt)
     - 0, 0, -101.1
     - +0.052, -0.647 (tree), -0.879 (grt)
     - 25,440
     - 
     - 443,920
   * - 108
     - base, commit 251184b (the flow of run 104), ``make signoff`` of the base alone from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +1.953 (place), -10.710 (sign-off)
     - -57.2 (sign-off, 28 endpoints)
     - -0.957 (sign-off)
     - 22,807
     - 79,137
     - 443,920
   * - 109
     - base, commit 21f84ee's placement (port registers fenced in the pin band) with the tree stage of commit f4e66b4 (trial build)
     - route stage, overflow check
     - +2.377 (place), +0.433 (tree), -1.811 (grt)
     - 0, 0, -56.1
     - +0.051, -0.457 (tree), -0.669 (grt)
     - 24,727
     - 
     - 443,920
   * - 110
     - revb, commit 21f84ee's placement (three tiles a row, mouth registers free) with the tree stage of commit f4e66b4 (trial build)
     - tree; stopped in the route stage's global route
     - -0.335 (place), -0.697 (tree)
     - -0.6, -0.8
     - +0.048, -0.186 (tree)
     - 
     - 
     - 443,920
   * - 111
     - base, run 109's placement with the tree stage of commit d5592c5 (hold repaired again after legalization)
     - tree
     - +0.407 (tree)
     - 0
     - -0.041 (tree)
     - 
     - 
     - 443,920
   * - 112
     - base, commit 21f84ee, ``make signoff`` of both outlines from a clean clone
     - detailed route (iteration 0), finish, views, sign-off
     - +0.407 (tree), -3.530 (grt), -4.335 (sign-off)
     - -103.5 internal on 120 endpoints, -620.9 on 274 outputs (sign-off)
     - -0.041 (tree), -0.591 (sign-off)
     - 25,557
     - 82,170
     - 443,920
   * - 113
     - revb, commit 21f84ee, the same ``make signoff`` (three tiles a row, mouth registers free)
     - detailed route (iteration 0), finish, views, sign-off
     - -0.335 (place), -0.743 (tree), -13.177 (grt), -16.882 (sign-off)
     - 
     - +0.036 (tree), -0.097 (sign-off)
     - 145,140
     - 573,832
     - 443,920
   * - 114
     - revb, commit 21f84ee with the slot banks placed freely, without tiles (trial scripts)
     - route stage, overflow check
     - +1.135 (place), -0.083 (tree), -1.996 (grt)
     - 0, -0.7, -340.1
     - +0.052, -0.019 (tree), -0.591 (grt)
     - 159,512
     - 
     - 443,920
   * - 115
     - base, run 112's tree, with the clock nets allowed on met1 to met4 in the route stage's global route (trial script)
     - route stage, global route
     - -5.626 (grt)
     - -1,014.7
     - -0.270 (grt)
     - 25,883
     - 
     - 443,920
   * - 116
     - base, commit e2a1952, ``make signoff`` of both outlines from a clean clone (repeats run 112)
     - detailed route (iteration 0), finish, views, sign-off
     - +0.407 (tree), -3.530 (grt), -4.335 (sign-off)
     - -103.5 internal on 120 endpoints, -620.9 on 274 outputs (sign-off)
     - -0.041 (tree), -0.591 (sign-off)
     - 25,557
     - 82,170
     - 443,920
   * - 117
     - revb, commit e2a1952, the same ``make signoff``
     - detailed route (iteration 0), finish, views, sign-off
     - -0.743 (tree), -13.038 (grt), -16.226 (sign-off)
     - -614.8 internal on 616 endpoints, -20.1 on 106 outputs (sign-off)
     - +0.036 (tree), -0.161 (sign-off)
     - 145,385
     - 546,183
     - 443,920
   * - 118
     - base, commit dc53911 (the flow of e2a1952), ``make views``, ``read-views``, ``ir`` and ``power`` (repeats run 116)
     - detailed route (iteration 0), finish, views
     - +0.407 (tree), -3.530 (grt), -4.335 (views at ss)
     - -522.7 (grt)
     - -0.041 (tree), -0.591 (views at ss)
     - 25,557
     - 82,170
     - 443,920
   * - 119
     - revb, the same commands (repeats run 117 to its global route)
     - detailed route (iteration 0), finish, views
     - -0.743 (tree), -13.038 (grt), -16.222 (views at ss)
     - -238.5 (grt)
     - +0.036 (tree), -0.043 (views at ss)
     - 145,385
     - 546,873
     - 443,920
   * - 120
     - base, run 118 with the link counters left out of the write fences (trial scripts)
     - route stage, overflow check
     - +0.197 (tree), -4.176 (grt)
     - -209.5 (grt)
     - -0.106 (tree), -1.070 (grt)
     - 35,426
     - 
     - 443,920
   * - 121
     - base, run 118's tree, the route stage's global route with 80 congestion iterations (trial script)
     - route stage, global route
     - 
     - 
     - 
     - 20,958
     - 
     - 443,920
   * - 122
     - base, the same with 200 congestion iterations
     - route stage, global route
     - 
     - 
     - 
     - 20,886
     - 
     - 443,920
   * - 123
     - base, commit 917f412 (register ring, read strobes) with the stop fences of aaf5012 and the kept outline of a0244b5
     - route stage, overflow check
     - +0.498 (tree), -2.331 (grt)
     - -204.2 (grt)
     - -0.371 (tree), -0.854 (grt)
     - 17,720
     - 
     - 467,457
   * - 124
     - revb, the same
     - route stage, overflow check
     - -0.868 (tree), -5.667 (grt)
     - -40.0 (grt)
     - -0.321 (tree), -0.171 (grt)
     - 135,665
     - 
     - 467,457
   * - 125
     - base, run 123 with the trunk's repeaters (flow of this record's commit)
     - route stage, overflow check
     - +0.500 (tree), -2.502 (grt)
     - -194.4 (grt)
     - -0.474 (tree), -1.275 (grt)
     - 16,102
     - 
     - 467,457
   * - 126
     - base, run 125 with repeaters on the RX buses (``RX_REPEATERS=1``)
     - route stage, overflow check
     - +0.503 (tree), -3.356 (grt)
     - -238.1 (grt)
     - -0.476 (tree), -0.511 (grt)
     - 15,505
     - 
     - 467,457
   * - 127
     - revb, the same as run 126
     - route stage, overflow check
     - -2.014 (tree), -6.554 (grt)
     - -56.9 (grt)
     - +0.034 (tree), -0.125 (grt)
     - 143,697
     - 
     - 467,457
   * - 128
     - base, ``make signoff`` of commit 8f55ae9 (RTL 784d6e5), past overflow, detailed router to iteration 0
     - sign-off
     - +0.432 (tree), -4.812 (grt), -6.359 (sign-off at ss)
     - -365.4 (sign-off at ss, outputs included)
     - +0.022 (tree), -0.469 (sign-off at tt)
     - 18,207
     - 21,917
     - 468,845
   * - 129
     - revb, the same run
     - sign-off
     - -1.789 (tree), -5.414 (grt), -7.564 (sign-off at ss)
     - -701.8 (sign-off at ss, outputs included)
     - -0.045 (tree), -0.648 (sign-off at ss)
     - 146,084
     - 45,251
     - 468,845
   * - 130
     - base, RTL a0052dd, flow of c517070 in a build folder of its own, past overflow, detailed router to iteration 0, then ECO trials by hand
     - route, ECO trials
     - -10.853 (grt), -14.482 (route, extracted)
     - -5,095.7 (route)
     - -1.196 (route)
     - 20,070
     - 81,335
     - 467,398
   * - 131
     - revb, the same flow with the egress units in the port fences
     - tree (legalization failed, DPL-0036)
     -
     -
     -
     -
     -
     - 467,398
   * - 132
     - base, the same flow in a second build folder
     - global route
     - +0.402 (tree), -12.487 (grt)
     - -67.7 (grt)
     - +0.032 (tree), -0.768 (grt)
     - 19,850
     -
     - 467,398
   * - 133
     - base, ``make signoff`` of commit d8fc761 (RTL a0052dd), past overflow, detailed router to iteration 8, route carried on with fill
     - sign-off
     - +0.402 (tree), -10.853 (grt), -14.065 (sign-off at ss)
     - -157.3 (sign-off at ss, outputs included)
     - -1.307 (sign-off at ss)
     - 20,070
     - 14,663
     - 467,398
   * - 134
     - revb, the same ``make signoff``, whose make took the base's end iteration
     - route, stopped at iteration 2
     - +0.152 (tree), -6.997 (grt)
     - -334.6 (grt)
     - -0.151 (grt)
     - 94,362
     - 252,281
     - 467,398
   * - 135
     - revb, ``make signoff SIGNOFF_OUTLINES=revb`` of commit d8fc761 in a second clone, detailed router to iteration 1, route carried on with fill
     - sign-off
     - +0.152 (tree), -6.997 (grt), -8.181 (sign-off at ss)
     - -493.0 (sign-off at ss, outputs included)
     - -0.758 (sign-off at ss)
     - 94,362
     - 16,702
     - 467,398
   * - 136
     - base, ECO stage by hand on a copy of run 133's route, repair on, router to iteration 3
     - ECO trial, stopped after iteration 1
     -
     -
     -
     - 20,070
     - 638,360
     - 467,398
   * - 137
     - base and revb, one ``make signoff`` of commit aa7fda5 (both outlines side by side)
     - revb sign-off; base stopped after router iteration 5
     - -12.487 (base grt), -8.181 (revb sign-off at ss)
     - -67.7 (base grt), -493.0 (revb sign-off at ss, outputs included)
     - -0.768 (base grt), -0.758 (revb sign-off at ss)
     - 19,850 (base), 94,362 (revb)
     - 39,469 (base), 16,702 (revb)
     - 467,398
   * - 138
     - base, one router iteration on a copy of run 133's route with nothing changed
     - router probe
     -
     -
     -
     - 20,070
     - 36,024
     - 467,398
   * - 139
     - base, ECO stage on a copy of run 133's route with sizing only
     - ECO trial, stopped at 20% of router iteration 0
     -
     -
     -
     - 20,070
     -
     - 467,398
   * - 140
     - base, repair at the global route on a copy of run 133's global route
     - global route and repair
     - -11.583 (grt), -1.059 (after repair)
     - -60.8 (grt), -2.75 (after repair)
     - -0.730 (grt), -0.529 (after repair, ff)
     - 20,055
     -
     - 467,398
   * - 141
     - revb, repair at the global route on a copy of run 135's global route
     - global route and repair
     - -6.997 (grt), -0.061 (after repair)
     - -334.6 (grt), -0.06 (after repair)
     - -0.151 (grt), -0.022 (after repair, ff)
     - 94,362
     -
     - 467,398
   * - 142
     - base and revb, ``make signoff`` of commit 9d47e1d with the repair at the global route
     - base detailed route, stopped; revb stopped at its start (shared key)
     - -10.853 (grt), -11.238 (after repair)
     - -105.5 (after repair)
     - -0.534 (after repair)
     - 20,070
     -
     - 467,398
   * - 143
     - base and revb, ``make signoff`` of commit 5655611 with the repair at the global route
     - stopped in router iteration 1
     - -11.238 (base), -1.465 (revb), after the repair at grt
     - -105.5 (base), -2.6 (revb)
     - -0.534 (base), -0.016 (revb)
     - 20,070 (base), 94,362 (revb)
     - 209,834 (base), 326,398 (revb), iteration 0
     - 467,398
   * - 144
     - base, ``make signoff`` of commit 3fd0596 (RTL a0052dd), both outlines in one make, router to iteration 8, route carried on with fill
     - sign-off
     - -10.853 (grt), -14.065 (sign-off at ss)
     - -157.3 (sign-off at ss, outputs included)
     - -1.307 (sign-off at ss)
     - 20,070
     - 14,663
     - 467,398
   * - 144
     - revb, the same make, repair at the global route, router to iteration 1, route carried on with fill
     - sign-off
     - -6.997 (grt), -1.465 (after the repair), -4.226 (sign-off at ss)
     - -128.7 (sign-off at ss, outputs included)
     - -0.558 (sign-off at ss)
     - 94,362
     - 13,711
     - 467,398
   * - 145
     - base and revb, ``make signoff`` of commit bd02b7a (RTL with the register port and timer mends)
     - base router iteration 3, revb router iteration 1; stopped
     - -12.967 (base grt), -11.670 (revb grt), -23.104 (revb after the repair and an incremental route)
     - -216.0 (base grt), -436.7 (revb after the repair)
     - -0.339 (base grt), -0.511 (revb after the repair)
     - 18,061 (base), 98,346 (revb)
     - 77,509 (base), 426,846 (revb), iteration 0
     - 467,393
   * - 146
     - revb, trial on run 145's repaired database: timing with placement parasitics, then a whole global route again
     - global route
     - +1.852 (placement, worst path of run 145), -1.90 (routed again)
     - -54.9 (routed again)
     - -0.32
     - 106,720
     -
     - 467,393
   * - 147
     - base, trial on run 145's global route: the repair at the global route, then a whole global route again
     - global route
     - -12.97 (before), -4.35 (after the repair), -5.87 (routed again)
     - -866 (before), -1,653 (routed again)
     - -0.46 (routed again)
     -
     -
     - 467,393
   * - 148
     - base, ``make signoff`` of commit 67b6938 (RTL bd02b7a), router to iteration 8; revb stopped on the SRAM LEF copy
     - sign-off
     - -12.967 (grt), -17.659 (sign-off at ss)
     - -296.1 (sign-off at ss, outputs included)
     - -0.537 (sign-off at ss)
     - 18,061
     - 14,760
     - 467,393
   * - 149
     - revb, ``make views`` of commit fd64728 in run 148's folder, repair at the global route and a whole route again, router to iteration 1, sign-off steps by hand
     - sign-off
     - -11.670 (grt), -1.253 (after the repair), -3.087 (sign-off at ss)
     - -163.0 (sign-off at ss, outputs included)
     - -0.517 (sign-off at ss)
     - 106,948
     - 30,991
     - 467,393
   * - 150
     - revb, ``make views`` of commit 661dd28, the root net's buffers locked through the legalizer
     - sign-off (fails only on the stale parasitics row)
     - -11.670 (grt), -1.172 (after the repair), -2.609 (sign-off at ss)
     - -146.7 (sign-off at ss, outputs included)
     - -0.618 (sign-off at ss)
     -
     - 29,499
     - 467,393
   * - 151
     - base, ``make signoff`` of commit cd09195 (the port without its core-running synchronizer), router to iteration 8
     - sign-off
     - -8.330 (grt), -11.421 (sign-off at ss)
     - -63.6 (sign-off at ss, outputs included)
     - -0.510 (sign-off at ss)
     - 17,483
     - 14,626
     - 467,194
   * - 152
     - revb, the same make, repair at the global route and a whole route again, router to iteration 1
     - sign-off
     - -7.159 (grt), -1.926 (after the repair), -3.754 (sign-off at ss)
     - -260.4 (sign-off at ss, outputs included)
     - -0.899 (sign-off at ss)
     - 105,703
     - 32,266
     - 467,194
   * - 153
     - base, ``make views`` on the flow files of commit 25c8d54 (antenna repair on the global route), router to iteration 8
     - detailed route, iteration 6, stopped when its machine session ended
     - -8.330 (grt)
     - -17.0 (grt)
     - -0.491 (grt)
     - 17,483
     - 56,233 (router, iteration 5)
     - 467,194
   * - 154
     - revb, ``make signoff`` of commit 25c8d54, antenna repair on the global route, router to iteration 1
     - sign-off
     - -7.159 (grt), -1.926 (after the repair), -3.996 (sign-off at ss)
     - -58.2 (sign-off at ss, outputs included)
     - -0.079 (sign-off at ss)
     - 105,703
     - 26,985
     - 467,194
   * - 155
     - base, ``make views`` on the flow files of commit 25c8d54 (run 153 again, 14 threads), router to iteration 8, then ``signoff run``
     - sign-off
     - -8.330 (grt), -7.362 (sign-off at ss)
     - -21.6 (sign-off at ss), -19.5 at the outputs
     - -0.103 (sign-off at tt)
     - 17,483
     - 17,375
     - 467,194

The records are "Run 3: core reset as a chain of buffers" (runs 3 and 4), "Runs 6 and 7: global
route overflow in both outlines", "Run 8: two-phase broadcast", "Runs 9, 10, 13 and 14: layer
adjustments, routability-driven placement, open channels, padding" and "Runs 11 and 12: groups read
in turn, both outlines" "Runs 15 and 16: TX shift register" and "Runs 17 to 19: one-cell source select, spread
placement", "Runs 20 and 21: first full pass" and "Runs 22 to 25: second full pass, and where the
wire goes", "Runs 26 to 34: second floorplan at global route", "Runs 35 and 36: the second floorplan
through sign-off" and "Runs 37 to 53: the slot banks' placement and the fanout limit", "Runs 54 to 75: counters in the
links", "Runs 68 and 69: the free bank placement through sign-off" and "Runs 76 to 91: sign-off
of the link counters, scan chains by zone, and the write channel" and "Runs 92 to 96: the reset
pins in shift, a taller outline, repair at global route" and "Runs 97 to 108: the crosspoint
stack at global route" and "Runs 109 to 117: port-register fences, Revision B on the stack,
sign-off of both outlines" and "Runs 118 to 122: the stack's views read back, and where its
overflow and clock detours lie" and "Runs 123 to 129: the register ring and the read strobes, to
global route and sign-off" and "Runs 130 to 136: release 1.1 on the frozen ring netlist" and "Runs 137 to 144: repair at
global route, release 1.1 from one make" and "Runs 145 to 150: the register port and timer
mends, laid out again" and "Runs 151 and 152: the port without its core-running synchronizer" and "Runs 153 and 154:
antenna repair on the global route, and the kit's deck inside the SRAMs" and "Run 155: the base
with the antenna repair, and what the router leaves inside the SRAMs", whose runs ran in build folders of their own under ``/var/cache``. Runs 8 to 10 were made in a separate build
folder on the branch that introduced the two-phase broadcast, and runs 13 and 14 in separate folders
with copies of the floorplan or placement script, as were runs 19, 24, 25, 37 to 44, 47 to 59, 62 to 65, 70, 71, 74, 75, 81, 82, 85 to 91 and 94 to 106, 109 to 111, 114, 115 and 120 to 122. Runs 11 and 12 are on the RTL of
commit 0ffecf6. Pictures are copied from the
global route stage by ``scripts/record_images.sh``.

Run 1 brought the flow up on a stand-in top with the real port list and eight SRAMs, before
the RTL elaborated; it is not a result of the design. Run 4's overflow comes from its global
route, which overlapped run 5 in the same build folder. Run 5's global route was stopped by a
signal while it wrote its report, and run 7 repeated it with identical figures.

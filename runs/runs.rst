Runs
====

Each row is one run of the flow. Timing is setup and hold at ss (1.60 V, 100 C) and ff with 5%
OCV, 0.37 ns setup uncertainty and ideal clocks (no tree yet), from the run's own report. Cell
area is the standard-cell area of the netlist entering placement. Overflow is the global router's
total after 30 congestion iterations. No run has reached detailed routing, so there is no DRC
count yet. SRAM figures rest on its typical-only model.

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

Records: ``r03_reset_chain.rst`` (runs 3 and 4), ``r07_global_route_overflow.rst`` (runs 6 and
7). Run 1 brought the flow up on a stand-in top with the real port list and eight SRAMs, before
the RTL elaborated; it is not a result of the design. Run 4's overflow comes from its global
route, which overlapped run 5 in the same build folder. Run 5's global route was stopped by a
signal while it wrote its report, and run 7 repeated it with identical figures.

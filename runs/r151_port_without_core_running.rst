Runs 151 and 152: the port without its core-running synchronizer
=================================================================

Commit cd09195 removes the register port's two-flop synchronizer of the core reset on
``reg_clk`` (``u_core_running``) and its term in the acknowledge branch. The core reset clears
the core's acknowledge at once, and the acknowledge synchronizer brings that fall to ``reg_clk``
on the same edge, so the term decided no acknowledge. The flattened RTL has 1,109 flop cells,
two fewer. Both outlines were laid out again from that RTL and signed off by one make, on a new
machine, in a fresh clone beside the specification's folder, with its build folder under
``/var/cache``.

Before the layout
-----------------

On commit cd09195, ``make function`` passed (bench 16 of 16, coverage, mutants, faults),
``make reset-domains`` passed (1,109 flop cells judged, none takes another reset as data), and
``tests/cases/rtl_checks_bad.sh`` failed each of its three faulty copies as it should; the case
``tests/cases/reset_as_data.patch``, rebased on the new port, still gives "reset as data:
u_port.port_request (reg_clk, reset by reg_rst_n) takes u_port.u_core_running.stages as data,
which rst_n clears asynchronously". ``.ci/run`` on a fresh clone with an empty HOME passed 8 of 8
checks in 6 minutes 18 seconds.

Run 151 and 152: one make of both outlines
------------------------------------------

The make was ``make signoff SIGNOFF_RECORD=1 NUM_THREADS=7 SIGNOFF_JOBS=4`` of commit cd09195;
run 151 is its base and run 152 its Revision B. Synthesis, scan, placement and the tree took 6
minutes for both outlines. The netlist enters the floorplan with 37,641 instances and 467,194 um2
of cell area (signoff's ``size`` counts 37,633 from synthesis). The floorplan sizes the base core
from that area, two sites narrower than before: core 1,645.88 x 2,059.04 um, die 1,656.92 x
2,069.92 um (3,429,692 um2), at 41.99% by the plan's definition. Revision B keeps its die of
1,592.06 x 2,069.92 um, with a band of 141 sites (64.86 um, 12.00% of the base free area), at
47.72%.

.. list-table:: Global route after the tree (setup at ss with ``scan_en`` low)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 151
     - Revision B, run 152
   * - Overflow
     - 17,483 (9,382 inside the SRAMs on 201 nets)
     - 96,092 (23,774 inside the SRAMs on 992 nets)
   * - Setup WNS / TNS (ns)
     - -8.330 / -17.0
     - -7.159 / -71.1
   * - Hold WNS (ns)
     - -0.491
     - -0.192

Revision B's repair at the global route took setup at ss to -1.926 ns (TNS -5.47 ns, hold
-0.098 ns) on the whole-design route that follows it, at 105,703 overflow. Its detailed router
counted 369,494 and 352,975 violations after iterations 0 and 1, and the outline's route stage
ended at 07:59, 81 minutes after the tree. The base's router counted 74,718, 53,708, 47,560,
39,300, 35,237, 33,686, 32,679, 31,941 and 31,379 violations after iterations 0 to 8 (1.8% fewer
at 8 than at 7), in 2 hours 5 minutes of detailed routing on 7 threads.

Revision B's sign-off gave ``SIGNOFF OPEN iq_crosspoint-revb``, 24 passed, with routing,
antenna, drc, lvs, slack, clocks and electrical open; ``crossings`` passed 7 of 7 without the
removed entry. The floorplan check was open on ``floorplan.revb.bank_density`` alone, and the
scan shift simulation passed (8 chains, 1,589 shift cycles).

The base's sign-off in that make gave ``SIGNOFF FAIL iq_crosspoint-base``, 23 passed, failed on
``rebuilt``::

    fail signoff/power_base.toml: differs from build/base/power_sources.toml
    fail doc/pins_base.txt: differs from build/base/final_pins.txt

The narrower base die moves the east pins and the east feed points by 0.46 um. Commit 59ea245
copies both files from that make's views. ``signoff run`` of the base alone was then repeated on
the same views in the same folder (``-D outline=base --out build/signoff/full-base -j 4
--record``) and gave ``SIGNOFF OPEN iq_crosspoint-base``, 24 passed, with the same seven classes
open; its other figures equal the first sign-off's. The floorplan check passed every item, the
scan shift simulation passed (8 chains, 1,589 shift cycles), and the project's checks (reset
unknowns, latency, reset domains, cases) passed in the make.

Results
-------

.. list-table:: Sign-off of the RTL of bd02b7a (runs 148 to 150) and of cd09195 (runs 151 and 152)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base, run 148
     - Base, run 151
     - Revision B, run 150
     - Revision B, run 152
   * - Verdict
     - OPEN, 24 passed
     - OPEN, 24 passed (after the rebuilt views)
     - FAIL on a stale pending row, 23 passed
     - OPEN, 24 passed
   * - Setup at ss, inside (ns)
     - -17.659 on 68
     - -11.421 on 33 (TNS -32.8)
     - -2.609 on 272
     - -3.754 on 473 (TNS -255.3)
   * - Output setup at ss (ns)
     - -4.257 on 93
     - -2.155 on 84
     - -0.568 on 28
     - -0.452 on 34
   * - Setup at tt / ff (ns)
     - -2.330 / +1.188
     - +0.254 / +1.985
     - +1.559 / +2.456
     - +1.633 / +2.493
   * - Hold at ss / tt / ff (ns)
     - -0.537 / -0.474 / -0.335
     - -0.510 / -0.500 / -0.356
     - -0.618 / -0.580 / -0.365
     - -0.899 / -0.729 / -0.456
   * - Removal at ss (ns)
     - +0.037
     - -0.081 on 14
     - -0.003
     - -0.205 on 24
   * - Port skew at ss (ns), clock slew at tt (ps)
     - 1.001, 206
     - 1.038 on 85 of 308, 190
     - 1.510, 260
     - 0.888 on 68 of 309, 345
   * - Router violations, shorts
     - 14,760, 7,192
     - 14,626, 6,849
     - 29,499, 65,352
     - 32,266, 69,427
   * - DRC markers, LVS shorts, antenna nets
     - 11,742, 206, 582
     - 10,991, 217, 597
     - 99,985, 954, 842
     - 102,213, 932, 809
   * - Slew / capacitance misses at ss
     - 3,936 / 489
     - 4,327 / 487
     - 1,498 / 319
     - 1,462 / 312
   * - Static IR drop, power at tt
     - 0.168%, 96.6 mW
     - 0.167%, 96.5 mW
     - 0.249%, 98.9 mW
     - 0.252%, 98.6 mW
   * - Wire after the final route
     - 2.884 m
     - 2.862 m
     - 3.864 m
     - 3.859 m

The worst setup path in the base is link 7's select into its TX parity register, as in run 148,
and in Revision B link 1's select into its TX parity register (link 5's in run 149). The worst hold
path is a slot bank entry into a scan input (SCD) at every corner, in func and shift alike: in the
base into output 0's frame-control register, in Revision B into output 7's read entry. The worst
removal path at ss runs from link 4's ingress reset synchronizer into a link counter in the base,
and from the control block's reset synchronizer into its relock counter in Revision B.
The base's setup at ss is better than in run 148 (-11.421
against -17.659 ns), and Revision B's worse (-3.754 against -2.609 ns); both follow a placement
of a netlist two flops smaller, and neither was looked into beyond the worst paths. The routed
layouts are ``runs/images/r151_base_routed.png`` and ``runs/images/r152_revb_routed.png``, from
``flow/scripts/final_images.tcl`` on the final databases, scaled as ``scripts/record_images.sh``
scales.

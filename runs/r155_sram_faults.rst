Run 155: the base with the antenna repair, and what the router leaves inside the SRAMs
=====================================================================================

Run 153, the base's layout with the antenna repair on the global route, stopped in its
detailed router's iteration 6 when its machine session ended. Run 155 repeats it with ``make
views power-sources OUTLINE=base NUM_THREADS=14`` in the working checkout, on the flow files of
commit 25c8d54, which commit 3393e21 leaves unchanged. Its synthesis and scan netlists were
copied from run 154's build folder, whose stage keys they matched, the floorplan, placement and
tree are run 153's in the same build folder, and the stages from the clock root on were run
again. The global route, the antenna repair and
the router's first iterations came out as in run 153, figure for figure, so the thread count
did not change the route.

Where the faults inside the SRAMs come from
-------------------------------------------

The via faults of the kit's deck inside the SRAM footprints, and the antenna ratios measured on
the GDS, both follow from the global route. Its overflow spills into the SRAMs, whose LEF
obstructs met1 and met2 over the whole macro and leaves met3 and met4 free only in gaps. The
route stage splits the overflow of its congestion report after the tree
(``7_grt_overflow_split.txt``):

.. list-table:: Overflow of the global route after the tree
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 155
     - Revision B, run 154
   * - Congestion report entries
     - 13,274
     - 20,000 (the router's limit, so both sums are lower bounds)
   * - Overflow inside the SRAMs
     - 9,382 on 201 nets
     - 23,774 on 992 nets
   * - Overflow in the free area
     - 7,943
     - 13,142

Every gcell inside an SRAM has a capacity of 0, so each net there is one unit of overflow. In
the base, 8,960 of the report's 13,274 gcells lie inside the SRAMs, 6,417 of them with vertical
overflow. The nets that cross the SRAMs there are the SRAMs' own address and data nets
(``read_address``, ``write_address``, ``write_data``), the ingress port data and its buffers,
and crosspoint and control buffers.

The detailed router follows those guides, so it lays wires on met1 and met2 through the
SRAMs' obstructions. Read from the routed DEF, with the footprint shrunk by 0.62 um (the
obstruction's own inset):

.. list-table:: Router wires inside the SRAM footprints
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, run 155
     - Revision B, run 154
   * - Nets with a wire inside an SRAM
     - 95
     - 717
   * - met1, met2 inside the SRAMs
     - 13.6 mm, 23.2 mm
     - 131.3 mm, 119.5 mm
   * - met3, met4 inside the SRAMs (most within 10 um of the edge, at the pins)
     - 1.5 mm, 1.0 mm
     - 17.1 mm, 20.1 mm

Each of those met1 and met2 wires touches the SRAM's own metal. signoff counts them as shorts,
and the kit's deck inside the footprints counts their spacing and cut faults. In the GDS the
shorts also join the nets to the SRAMs' supplies and to each other, which is why antenna ratios
measured on the GDS differ from the router's own check.

The antenna ratios on the GDS
-----------------------------

``scripts/gds_antenna.py`` (``make gds-antenna``, and in ``make signoff`` for each outline)
runs KLayout's antenna check on the GDS in deep mode. For each of li1 and met1 to met4 it joins
gates, junctions and the layers up to that metal, and holds the metal's side area (perimeter
times the technology LEF's thickness) over the joined gate area to the LEF's
``ANTENNADIFFSIDEAREARATIO``. A junction or diode counts only from the metal that joins it. The
LEF's curve cannot be written exactly in the check, so a net is held to 400 (75 on li1), or,
where it joins junctions of 0.0225 um2 and more, to the curve's last segment at their summed
area, which is never above the curve. Cuts are not checked. ``tests/cases/gds_antenna_bad.sh``
must see it fail on a 100 um met1 wire on a lone 0.15 x 0.42 um gate (ratio 1,116 against 400)
and on the same wire with a diode joined only through met2, and pass with the diode on met1 and
with a 10 um wire.

.. list-table:: Antenna ratios on the GDS (``make gds-antenna``)
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Base, run 155
     - Revision B, run 154
   * - li1
     - 0
     - 0
   * - met1
     - 9 nets, worst 1,036 against 400
     - 10 nets, worst 1,301 against 400
   * - met2
     - 11 nets, 3 of them inside an SRAM footprint, worst 1,355 against 400
     - 3 nets, worst 972 against 400
   * - met3
     - 57 nets, 2 inside an SRAM footprint, worst 2,325 against 400
     - 69 nets, worst 2,210 against 400
   * - met4
     - 0
     - 2 nets, worst 423 against 400
   * - Nets over the limit
     - 77, 5 of them inside an SRAM footprint (6 minutes)
     - 84, none inside an SRAM footprint (8.5 minutes)

signoff's antenna check of run 154 counts 302 nets on the same layout. The GDS count is the
lower one because the router's shorts (103,105 in Revision B) merge nets in the GDS: a probe of
channel 0's broadcast data on met3 found it joined into one die-wide net with supply junctions
on it, which passes. On a layout with shorts the GDS count is a lower bound. The kit's SRAM
alone passes the check.

Results
-------

Run 155's detailed router ended iteration 8 at 52,033 violations (run 151: 31,379), after
97,636, 85,082, 78,082, 65,444, 59,211, 56,233, 54,411 and 53,168, the same as run 153 as far
as that went. Iterations 3 to 8 took 28 to 47 minutes each on 14 threads, and the route stage
4 hours 14 minutes. The antenna repair found 1,227 violations, inserted 3,802 diodes and 71
jumpers, and left 14. The ECO stage carried the route on with fill only, as in run 151.

``signoff run signoff/iq_crosspoint.toml -D outline=base --out build/signoff/full-base -j 6
--record`` on run 155's views, in the working checkout beside the specification's folder, so
with the lock compared, gave ``SIGNOFF OPEN iq_crosspoint-base``, 24 passed, with routing,
antenna, drc, lvs, slack, clocks and electrical open, the same classes as run 151. Its other
checks were run by hand beside it, each as ``make signoff`` runs it: the floorplan check on the
final database passed 22 of 22 items, the scan shift simulation passed (8 chains, 1,589 shift
cycles), the SRAM footprint check found 3,747 markers and the GDS antenna check 77 nets. The
project's own checks were not rerun here, since nothing they read changed.

.. list-table:: The base before and after the antenna repair (sign-off)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 151
     - Run 155
   * - Antenna nets over the ratio (signoff)
     - 597
     - 102
   * - Antenna nets over the limit on the GDS (``gds_antenna``)
     - not run
     - 77 (a lower bound)
   * - DRC markers of the kit's deck (signoff)
     - 10,991
     - 12,158
   * - Markers inside the SRAM footprints (``sram_drc``)
     - not run
     - 3,747
   * - Router violations, shorts (signoff)
     - 14,626, 6,849
     - 17,375, 12,088
   * - LVS shorts, wires touching the SRAMs' inner met1
     - 217, 27,571
     - 185, 19,761
   * - Setup at ss (ns), output setup at ss (ns)
     - -11.421 on 33 (TNS -32.8), -2.155 on 84
     - -7.362 on 11 (TNS -21.6), -0.901 on 81
   * - Setup at tt / ff (ns)
     - +0.254 / +1.985
     - +1.377 / +2.331
   * - Hold at ss / tt / ff (ns)
     - -0.510 / -0.500 / -0.356
     - -0.092 / -0.103 / -0.086
   * - Port skew at ss (ns), clock slew at tt (ps)
     - 1.038 on 85 of 308, 190 on 284 pins
     - 0.887 on 43 of 308, 189 on 276 pins
   * - Slew / capacitance misses at ss
     - 4,327 / 487
     - 4,479 / 394
   * - Static IR drop, power at tt
     - 0.167%, 96.5 mW
     - 0.166%, 96.0 mW
   * - Wire after the final route
     - 2.862 m
     - 2.734 m

The worst setup path is still link 7's select into its TX parity register. The SRAM footprint
check's markers are 1,597 m1.2, 1,489 m2.2, 196 m3.2, 148 m2.7, 146 m4.2, 114 m1.7, 27 via.2,
17 via.1a and via.1a_a, 10 m1.1 and m2.1, and 3 via3.2, most of them in the SRAMs of links 4
(1,523), 3 (761) and 2 (682), then 6 (421) and 5 (354). The link 7 SRAM has 6, and those of
links 0 and 1 have none. The nets
with the most wire inside an SRAM include the spine clock net ``clk_spine_output``.

Not done
--------

- No change here keeps the global route out of the SRAMs. The nets that cross them need
  channel capacity that neither floorplan has, so the faults inside the SRAMs stay listed as
  ``sram_drc.base``, ``sram_drc.revb``, ``gds_antenna.base`` and ``gds_antenna.revb`` in
  ``signoff/pending``.
- The GDS antenna check names no net, because the GDS carries only the ports' labels, and it
  does not check cut ratios.

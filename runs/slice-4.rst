slice-4: the first routed slice and its sign-off run
=====================================================

The slice of commit ``ae53526`` went from RTL to GDS with 8 threads in
2 minutes 17 seconds: synthesis (60,609 cells), the seven-column floorplan on
the 183.60 x 181.44 um outline, scan swap and stitching, placement with setup
repair, the clock tree with its repair, global route with no overflow, and
detailed route.

The first detailed route stopped with three violations after 17 rounds, two
V4 cut-spacing and one M5 short, all at SRAM pin edges (x = 64.7 um beside
column 3 and x = 165.7 um beside column 7) where more nets had to enter
between two pins than there were tracks. Further calls of the router that
start from the same wires repeated them three times. ``post_route.tcl`` now
removes the wires of every net that a violation names (five nets) and routes
them again on their guides, which closed the route with no violation.

The whole sign-off run (``signoff run signoff/tbu_slice.toml -j 6
--record``, 23 minutes) gave SIGNOFF PASS; its lines are in
``signoff-tbu_slice.txt``. A first run on the same layout had failed only
``structure``, on six unread input bits (the channel field of the sideband,
which the spine uses and the slice does not), now listed with their reason,
and ``record``, which needs a first recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, functional
     - +19.5 ps
   * - hold slack, FF, functional
     - +5.8 ps
   * - clock latency at SS, skew, slew at registers
     - 233.7 ps, 25.9 ps, 27.2 ps
   * - port-register skew
     - 14.3 ps
   * - power, workload at 677.9 ps
     - 133.9 mW, of which 107.3 mW in the SRAMs
   * - static IR drop
     - 0.58% (4.1 mV), against the slice's share of 1%
   * - router violations, DRC
     - 0, 0 (24,318 markers in rules that stock blocks break too)
   * - line and branch coverage
     - 99.0%, 98.8%
   * - mutants caught
     - 86.7% of all, 90% in control logic
   * - hold cells (own script)
     - 4,019 cells, 3.35% of cell area
   * - utilization at the floorplan (own script)
     - 59.6%, against 62%

Two of the project's own figures are off. The utilization at the floorplan is
2.4 points under 62%, because this synthesis drew 60,609 cells where the
netlist that set the outline (slice-3) had 65,481. The outline is derived
again at RTL freeze. The rtl check compares 1,845 of 33,390 points, the SRAM
address pins among them, by 20,000 random cycles rather than by proof.

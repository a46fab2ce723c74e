slice-5: the slice on its frozen outline
=========================================

The outline of slice-4 had been derived from a netlist of 65,481 cells, and
the slice that was signed off on it has 60,609, so its rows were only 59.6%
full at the floorplan. With RTL freeze the outline was derived for the last
time from the frozen netlist: the SRAM columns and their halos block the top
91.6 um of the core across its full 181.44 um width, and 9,485 um2 of cells
and taps at 62% need 84.3 um of rows below them. The core is therefore 651
rows high and the die 183.60 x 177.93 um (commit ``97163e9``). Nothing else
in the slice changed.

The flow took 2 minutes 12 seconds with 8 threads from synthesis to GDS. The
detailed route closed with no violation at the first call, so the reroute
hook had nothing to do.

The whole sign-off run (``signoff run signoff/tbu_slice.toml -j 6
--record``, 23 minutes, excerpt in ``signoff-tbu_slice.txt``) gave SIGNOFF
PASS with the benches of commit ``aa62c31``. A first whole run on the same
layout failed ``mutants`` and ``gatesim`` only, because the slice bench was
being extended with wrong prefetch hints while it ran and the run read a
half-written version; every layout and timing check passed in it with the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-4
     - slice-5
   * - die
     - 183.60 x 181.44 um
     - 183.60 x 177.93 um
   * - utilization at the floorplan (own script)
     - 59.6%
     - 62.1%
   * - setup slack, SS, functional
     - +19.5 ps
     - +16.0 ps
   * - hold slack, FF, functional
     - +5.8 ps
     - +6.0 ps
   * - static IR drop, VDD / VSS
     - 0.58% (worst rail)
     - 0.39% / 0.41%
   * - power, workload
     - 133.9 mW
     - 133.9 mW
   * - wire length
     - 415,021 um
     - 410,944 um
   * - router violations, DRC
     - 0, clean
     - 0, clean
   * - hold cells (own script)
     - 3.35% of cell area
     - 3.29%
   * - SLVT share (own script)
     - 11.9% (slice-3)
     - 18.1%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - line and branch coverage
     - 99.0% / 98.8%
     - 99.7% / 99.8%

The one line left uncovered is the ``flush_second`` branch of
``slice_bufctl``, which no input reaches by our reading of the RTL: the
second hint entry is always empty when beat 2 loads its hint. The rtl check
still rests 1,857 of 33,390 compare points, the SRAM address pins among
them, on 20,000 random cycles rather than on a proof.

top-route-4: the frozen top, its ECO stage and its first whole sign-off run
===========================================================================

The top of commit ``cea8cd1`` went from synthesis to GDS with 4 threads in
5 minutes 32 seconds, against the views of the routed slice of slice-5. It
differs from top-route-3 in five ways, each from a report of an earlier run.

The frame-store ports. ``fs_wr_ready`` and ``fs_rdreq_ready`` arrive at 55%
of the period from a far agent, and each drove the enable of the clock gate
on its output register (-35 ps and -50 ps at SS after the clock tree). A
first two-entry FIFO still let the ready reach the read pointer and its
copies, and the repair after the tree missed by 62 ps there. Both stages now
note a transfer in a few flops and commit it a cycle later, correcting the
valid and the mux select by the noted transfer.

The port buffers. Setup repair on the legal placement had taken out the
buffers of eight AHB write-data inputs (sign-off's electrical check). Every
data input's buffer is held from the placement on, and a missing one is put
back. Holding the port nets themselves instead cost up to 36 ps on outputs
whose buffers stood far from their pins, so only the buffers are held.

The die. The slice's outline for 62% (slice-5) gives a die of 585.9 x
418.5 um. On it the spine's M5 straps ended 0.15 um below the north slices'
port edge, and the first route left 234 M5 corner-spacing violations at
the strap ends; the straps now stop 1 um short of the slices. M7 pins on
the notch's north edge that fell under an M7 strap pair had no access point
(17 pins, global route stopped); they now skip those stretches.

The ECO stage. The routed wires moved setup and hold by up to 20 ps against
the estimates that the repairs worked from. A scripted stage on the routed
database extracts the wires, repairs setup at SS and hold at FF with both
corners loaded, places the new cells between locked old ones, and routes
only the touched nets. Flat timing counts the port budgets from the mean
arrival over both levels' flops, about 17 ps earlier than the top's own
view does, so the stage aims 15 ps past zero for setup; with 2 ps the
frame-store write data missed by up to 9.9 ps flat.

The reset synchronizers. Their test-mode bypass had been mapped with a
consensus term that kept ``rst_core_n`` structurally connected past the two
flops, which the top's crossing check rejected (review table, S1). The
bypass is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Made by
   * - router violations, before and after the ECO stage
     - 0, 0
     - 0
     - the flow
   * - ECO stage: setup / hold before and after, SS and FF
     - +18.9 / -2.6 ps to +14.0 / +9.2 ps; 1,999 cells added, 1,035 nets rerouted
     -
     - the flow
   * - tap arrivals at SS, late
     - 240.9 to 245.6 ps, spread 4.7 ps (15.5 ps as latest late less earliest
       early, with the common path to the root credited)
     - 15 ps
     - ``make clock-tree``
   * - insertion delay, slowest flop of either level, SS
     - 506.8 ps
     - 650 ps
     - ``make clock-tree``
   * - skew across the hierarchy, SS
     - 48.0 ps
     - 120 ps
     - ``make clock-tree``
   * - flat setup at SS / hold at FF, both levels' parasitics
     - +10.3 ps / +5.8 ps
     - 0
     - ``make flat-timing``
   * - flat setup, spine to slice / slice to spine / slice to slice
     - +50.8 / +20.6 / +167.2 ps
     - 0
     - ``make flat-timing``
   * - hold cells
     - 14,269 cells, 6.83% of cell area
     - 7%
     - ``make hold-buffer-area-top``
   * - SLVT share
     - 12.9% of cells
     - 28%
     - ``make slvt-share-top``
   * - scan chains
     - 37 of 37 shifted; spine chains of 6,242 to 6,243 flops and 70 on ``hclk``
     -
     - ``make scan-shift-top``
   * - floorplan rules
     - all pass, channels 10.78 um, 37 chains traced
     - 12 um channels
     - ``make check-floorplan-top``
   * - spine cells, synthesized
     - 59,512
     - 60,000 (locked); 30,000 planned
     - synthesis

The first whole sign-off run of the top
---------------------------------------

``signoff run signoff/tbu.toml -j 2`` ran on this layout with the slice's
whole run of slice-5 in place (lines in ``signoff-tbu.txt``). Two earlier
attempts were stopped by the machine running out of memory: the sign-off
process holds the routed top in about 40 GB, and with three or six jobs
beside it the kernel killed it (once at 40 GB). With two jobs and 32 GB of
swap the run went on, but slowly, and when it was stopped to land this work after 2 hours
20 minutes the DRC deck had covered about 125 of its 496 windows, and the
``mutants``, ``routing``, ``drc`` and ``levels`` checks had not finished, so
the run gave no verdict. Every other check finished. Two failed:

::

  FAIL  ir           drop/VDD: 4.6066 % (at most 2), 32.2 mV at gen_slice[3].u_slice (90.336, 78.174)
                     drop/VSS: 4.5389 % (at most 2), 31.8 mV at gen_slice[1].u_slice (284.887, 334.019)
  FAIL  constrained  port_hold: 1 ports are timed against a clock for setup, with hold cut
                     (give an asynchronous one a set_max_delay): rst_core_n

The ``constrained`` miss is the shift-mode constraint of the core reset,
which had an input budget and no hold check; it now gets a maximum delay as
in functional mode, and the early sign-off run of the placed top passes
``constrained``, ``exceptions`` and ``sdc`` with it. The whole run has not
been repeated.

The IR drop is the top's first measured one and it is more than twice the
top's share. Each slice draws 133.9 mW in its own workload, 191 mA a rail,
and 107 mW of that is its ten SRAMs as their Liberty views give them; the
specification's estimates (5 mW a 256x64, 9 mW a 256x128) make 66 mW. The
plan sized the M6 and M7 straps over the slices for about 110 mA a rail,
and the worst drop sits inside the slices' outlines, at the end of the M6
runs. The grid over the slices is to be designed again for the measured
current: wider or denser M6 straps, M7 pairs at 5.4 um, or both. With 1,134
feed points per rail the bumps are not the limit.

The run's voltage map of VDD gives each slice as one terminal, and the four
slices are its four lowest points (4.0% to 4.6%). Of the spine's 410,733
cell terminals, 99.7% drop less than 2%; the 1,311 that drop more sit in the
spine strip within 3 um of the north slices' port edge, the worst (2.4%)
below slice 1 at x = 344.6 um. How the slice's 191 mA enters the top's grid
in that model, at one point or over its 90 pin shapes, decides much of the
figure, and the next attempt starts by finding that out. Setup and hold passed in
both modes at all three corners (``slack``, 36 of 36), as did ``clocks``
(16 of 16), ``crossings``, ``equiv``, ``rtl``, ``lvs``, ``power``, the
bench, coverage and the gate-level runs. ``mutants`` had not finished
either. On the same RTL and benches the CI run of commit ``80e3ff3`` caught
30 of 30 mutants and 18 of 20 in control, and covered 99.6% of lines and
99.3% of branches.

top-route-3: the top routed clean, and its first sign-off checks
=================================================================

The top of commit ``d427a0f`` went from synthesis to GDS with 6 threads in
3 minutes 54 seconds, against the views of the routed slice (slice-4). The
previous attempt had left exactly 1,056 router violations, every one at an
``ec_`` pin that touched the notch (shorts and end-of-line spacing on M4 to
M7, in groups of four per pin); the router treats the notch as an
obstruction and cannot enter a pin that abuts it. The notch pins now stand
0.072 um inside the die, which the floorplan rule allows up to 0.1 um, and
the route closed with no violation. The slice's own GDS is merged into the
top's in place of its abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Made by
   * - router violations
     - 0
     - 0
     - the flow
   * - tap arrivals at SS, late
     - 244.5 to 246.1 ps, spread 1.6 ps
     - 15 ps
     - ``make clock-tree``
   * - insertion delay, slowest flop of either level, SS
     - 516.4 ps
     - 650 ps
     - ``make clock-tree``
   * - skew across the hierarchy, SS
     - 40.8 ps
     - 120 ps
     - ``make clock-tree``
   * - flat setup at SS, both levels' parasitics
     - -36.0 ps (TNS -0.43 ns)
     - 0
     - ``make flat-timing``
   * - flat setup, slice to slice / spine to slice / slice to spine
     - +200.7 / +32.8 / +2.9 ps
     - 0
     - ``make flat-timing``
   * - flat hold at FF, worst / run-state links
     - +5.7 ps / +33.9 ps and more
     - 0
     - ``make flat-timing``
   * - hold cells
     - 10,095 cells, 5.53% of cell area
     - 7%
     - ``make hold-buffer-area-top``
   * - SLVT share
     - 13.4% of cells
     - 28%
     - ``make slvt-share-top``

A partial sign-off run (``--only slack,electrical,clocks,routing,placement,
macros,grid``, excerpt in ``signoff-tbu-partial.txt``) passed placement,
grid, macros, routing and clocks (hold +7.1 ps) and failed two items::

  FAIL  slack       setup/func/SS: -0.03504 ns (at least 0), fs_wr_ready to clockgate$_1089/ENA;
                    40 of 27872 endpoints miss, by 0.3538 ns in all
  FAIL  electrical  port_buffers: 8 ports meet logic with no buffer or pad between:
                    ahb_hwdata[0], ahb_hwdata[12], ahb_hwdata[13], ahb_hwdata[1], ahb_hwdata[2] and 3 more

The setup miss is the frame-store write ready, a far-agent input with 55% of
the period outside, driving the enable of an inferred clock gate in the write
stage, and flat timing finds the same path. The port-buffer miss is eight AHB
write-data bits that reach logic without a buffer. Both need a fix in the next
run: a register or a buffer behind ``fs_wr_ready`` in the write stage, and
buffers on every AHB input. The whole sign-off run of the top (DRC, LVS, IR
drop, power, equivalence and the rest) has not been run, and the spine's scan
chains are not stitched yet.

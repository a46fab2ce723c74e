TBU integration
===============

The TBU is handed over as one hardened block, ``tbu``, which contains four
copies of the hardened slice ``tbu_slice`` around a spine. It is placed on the
chip like a macro: the chip supplies ``clk_core`` and ``hclk`` at the block's
pins, feeds the supply at the block's M9 straps and routes nothing over it.
This note gives what the chip team needs to place, connect, clock and power
the block. Ports, registers and behaviour are in the interface specification
(TBU interface), and the reasons behind the sizes in the specification (TBU
specification).

Every figure below names the run that made it. The layouts are those of run
release-2, which built both levels from a clean checkout of commit
``cebcb67``. Both levels are signed off in that run. Flat timing across both
levels still misses setup on the frame-store outputs by up to 12.5 ps at SS
(see `Timing`_). ``make handoff`` writes the timing and clock figures again for
the layouts that it hands over, in its timing report.

Outline
-------

The block is a polygon in ASAP7 units of um, given here in its own
orientation (R0), which is the orientation of every view:

======  ================  ======================================
vertex  x, y (um)         edge to the next vertex
======  ================  ======================================
1       0, 0              south edge
2       439.398, 0        west edge of the notch
3       439.398, 125.55   north edge of the notch
4       585.9, 125.55     east edge
5       585.9, 418.5      north edge
6       0, 418.5          west edge
======  ================  ======================================

The bounding box is 585.9 x 418.5 um. The notch at the southeast corner
(146.502 x 125.55 um) is left for the entropy coder, whose ports face it on
the notch's north and west edges. The notch holds no cell, wire, pin or
supply strap of the TBU on any layer, and the abstract's obstructions follow
the polygon, so the chip can place and route in it.

Inside, the slices stand in a 2x2 block in the west three quarters (slice 0
northwest in R0, 1 northeast in MY, 2 southeast in R180, 3 southwest in MX),
with the spine strip between the two slice rows and the spine's east column
above the notch.

Pins
----

Every signal pin lies on one of five edges, and pins alternate between two
layers every 0.064 um along the edge. The table was read from the routed top
of run top-route-11 (pin centres). The pin placement has not changed since,
and release-2 places the pins from the same script.

==============================  ===========================  ======  ====  ============================
pins                            edge                         layers  pins  position along the edge (um)
==============================  ===========================  ======  ====  ============================
``ing_*``                       west                         M4, M6  648   y = 188.50 to 229.97
``clk_core``                    west                         M6      1     y = 209.232
``rst_core_n``, ``scan_en``,    west                         M4, M6  3     y = 230.03 to 230.17
``test_mode``
``scan_in[35:0]``,              west                         M4, M6  72    y = 186.45 to 232.72
``scan_out[35:0]``
``fs_rdreq_*``                  north                        M5, M7  33    x = 477.66 to 479.72
``fs_rd_*``                     north                        M5, M7  520   x = 479.76 to 512.99
``fs_wr_*``                     north                        M5, M7  540   x = 513.04 to 547.55
``ec_lvl_*``                    notch, north (y = 125.55)    M5, M7  460   x = 497.92 to 535.12
``ec_rfr_*``                    notch, west (x = 439.398)    M4, M6  34    y = 119.25 to 121.36
``ec_tsr_*``                    notch, west (x = 439.398)    M4, M6  34    y = 121.42 to 123.56
``ahb_*``                       south                        M5, M7  97    x = 186.97 to 193.12
``hclk``, ``hresetn``           south                        M5, M7  2     x = 186.88, 186.90
``scan_in[36]``,                south                        M7, M5  2     x = 193.17, 193.26
``scan_out[36]``
==============================  ===========================  ======  ====  ============================

The notch pins stand 0.072 um inside the block's edge. The west pins sit
about the spine axis (y = 209.2 um), and the AHB pins in the mouth of the
channel between slices 3 and 2.

Port budgets
~~~~~~~~~~~~

Each port's budget is the share of its clock's period that the chip may use
outside the block. It counts from the mean clock arrival at the TBU's
registers, not from the clock pin, so the chip's tree should be balanced to
that mean (see `Clocks`_). An input budget of 40%, for example, lets the
chip's path from its own register to the pin take 40% of the period after
the mean edge, and the TBU takes the rest. Every minimum delay is 0. The
timing assumes a ``BUFx2_ASAP7_75t_L`` driving every input and 4 fF on every
output.

==============================  ========  ===========================  ===========================
pins                            clock     functional                   scan shift
==============================  ========  ===========================  ===========================
``ing_*``                       clk_core  40% (271.16 ps)              30% (3 ns)
``ec_*``                        clk_core  35% (237.26 ps)              30% (3 ns)
``fs_*``                        clk_core  55% (372.85 ps)              30% (3 ns)
``ahb_*``, ``hresetn``          hclk      50% (1000 ps)                30% (3 ns)
``scan_in[35:0]``,              clk_core  5% (33.90 ps)                30% (3 ns)
``scan_out[35:0]``
``scan_in[36]``,                hclk      5% (100 ps)                  30% (3 ns)
``scan_out[36]``
``rst_core_n``                  clk_core  one period (677.9 ps) from   one period (10 ns) from
                                          the edge at the pin, no      the edge at the pin, no
                                          hold check                   hold check
``scan_en``, ``test_mode``      clk_core  held at 0                    30% (3 ns)
==============================  ========  ===========================  ===========================

The scan ports carry test data only while shifting, so in functional mode
their paths across the die may take nearly the whole period. ``rst_core_n``
goes to a two-flop synchronizer, and ``hresetn`` to its ``clk_core``
synchronizer within half an ``hclk`` period plus one core period. The
constraints of both modes are handed over, and the budgets as the timer read
them are listed by interface in the hand-off's port budget table.

Clocks
------

``clk_core`` (677.9 ps) enters on the west edge at y = 209.232 um and runs
along the spine axis through three feed buffers to the H-tree's root buffer
at (292.95, 209.25) um, the middle of the die's width. From the root a trunk
runs back west to the H's center at x = 190.09 um, midway between the two
columns of slice clock pins, and the center drives all four pins through one
symmetric H. A delay stage on the trunk, if the post-tree step put one in,
and the spine's own tree, which hangs from a head buffer beside the root,
set the spine's flops against the slices' mean arrival. ``hclk`` (2 ns)
enters on the south edge at x = 186.876 um and clocks only the AHB side of
the register bridge.

The insertion delay from the ``clk_core`` pin to the flops of both levels, in
flat timing of run release-2 (late arrivals with the 5% derate):

======  =======  ========  ========  ========  ============  =======
corner  flops    min (ps)  mean      max       tap spread    skew
======  =======  ========  ========  ========  ============  =======
SS      67,681   492.3     521.7     553.0     5.2 ps        60.7 ps
FF      67,681   303.9     325.6     342.9     4.8 ps        39.0 ps
======  =======  ========  ========  ========  ============  =======

The chip should balance its ``clk_core`` tree against the mean. The tap
spread is the late arrival at one slice's clock root less the early arrival
at another's, with the common path credited back, the largest over all
pairs. The late arrivals alone lie within 2.5 ps at SS. The specification's
limits are 15 ps of tap spread at SS, 650 ps of insertion and 120 ps of
skew.

``hclk`` reaches its 70 registers after 214.2 to 221.4 ps (mean 216.5 ps) at
SS and 117.7 to 120.2 ps (mean 119.2 ps) at FF, on the top with the slices'
views of run top-route-11. The ``hclk`` tree was not measured again in
release-1 or release-2.

The top's Liberty views carry the block's own tree as clock tree paths with a
source latency of 0, so the chip's timer adds its own tree to them.

Power
-----

The block has one supply, VDD and VSS. It owns the layers M1 to M7, for its
signals and the lower straps, and it carries its supply mesh on M8 and M9.
The chip routes nothing over the block on any layer. The abstract blocks M1
to M9 across the whole polygon, and the notch stays free.

The M9 straps are the supply connections. They run north-south, 2 um wide,
in one VSS and one VDD strap every 16.2 um (VSS at x = 4.08 + 16.2k um, VDD
at x = 7.08 + 16.2k um, 36 of each), over the full height of the block and,
over the notch's width, from its north edge up. The M8 straps below them run
east-west, 1.6 um wide, in pairs every 10.8 um. Sign-off feeds the supply at
396 VDD and 396 VSS bumps, one over every M9 strap pair every 16.2 um with
the rails in turn, each taken as a 16 um pad that feeds its strap at three
points. The feed points are listed with the sign-off settings, generated
from the floorplan. The chip's bumps or mesh must reach the M9 straps at
least as densely.

Currents and static drop in sign-off's workload at the typical corner
(0.7 V):

=====================  ====================  ==========================  =============
level                  power                 current a rail              drop, VDD / VSS
=====================  ====================  ==========================  =============
slice (release-2)      133.9 mW              191 mA                      0.38% / 0.53%
top (release-2)        604.5 mW, slices      864 mA                      1.96% / 1.96%
                       included
both levels            604.5 mW              864 mA                      2.34% / 2.48%
=====================  ====================  ==========================  =============

The top's drop is its share of 2% and the slice's its share of 1%, and the
sum of the two is held against 3% of the supply. The spine draws about
99 mA of the 865 mA.

Resets
------

Both resets are active low, and both clocks must run while their reset is
asserted. The interface specification (TBU interface, Clocks and resets)
gives the full behaviour.

==================  ==========================  ===================================================
reset               shortest assertion          clears
==================  ==========================  ===================================================
``rst_core_n``      16 ``clk_core`` cycles      the slices, the spine's data paths, tile slots, the
alone                                           run-state ring, output merge, run-length coders,
                                                STATUS and the counters
``hresetn`` alone   2 ``hclk`` and 8            the AHB slave, both ends of the register handshake
                    ``clk_core`` cycles         and CTRL
both together       both of the above           all of the above and the frame-store read epoch
(unit reset)
==================  ==========================  ===================================================

``rst_core_n`` may be asserted at any time. It is synchronized with two flops
in the block, so the unit sees it two ``clk_core`` edges late, and it
releases without action from software. ``hresetn`` is asserted and released
synchronously to ``hclk``. A unit reset is allowed only while no frame-store
read is outstanding, as at power-up or after the frame store itself was
reset. The specification sets no order of release. While the core is still in
reset, an AHB access that reaches it ends with ERROR, and after ``hresetn``
the ingress ports take beats only once software sets CTRL.enable again.

Test
----

Scan is full. ``scan_en`` and ``test_mode`` are 0 in functional operation.
In shift mode both are 1, every clock gate is open and both clocks shift at
100 MHz (10 ns) from their own pins. ``test_mode`` changes no function of the
block.

==========  =============  ========  =======================
chains      belong to      clock     length (flops)
==========  =============  ========  =======================
8s to 8s+7  slice s        clk_core  1334 or 1335 (chains 8s and 8s+4: 1334)
32 to 35    spine          clk_core  6242, 6242, 6242, 6243
36          spine          hclk      70
==========  =============  ========  =======================

Each slice holds 10,678 scan flops and the spine 25,039. A load of the
longest chain takes 6,243 shift cycles, 62.4 us at 100 MHz. The lengths are
those of the stitched layouts of run release-2, where all 37 chains shifted
through in simulation.

Timing
------

``make handoff`` writes a one-page timing report with the views: the worst
setup and hold of each level, mode and corner, flat timing, the run-state
ring hop by hop, the frame-store buses, the slices' crossings against their
budgets, the clock figures and the timing exceptions with their reasons. In
release-2 every figure meets its limit but flat timing on the frame-store
outputs. The buses along the spine, at SS in the functional mode:

==========================================  ==========  ==========
path                                        top, views  flat
==========================================  ==========  ==========
``fs_rd_data`` into the exchange            +9.3 ps     +6.3 ps
rows, exchange to the slices                +6.2 ps     +6.2 ps
rows, slices to the exchange                +7.6 ps     +8.4 ps
``fs_wr_data``, exchange to port            +8.5 ps     -12.5 ps
==========================================  ==========  ==========

The port budgets count from the register whose clock arrival lies nearest the
mean. On the top with the slices' views that register lies in the spine's own
tree, and the frame-store outputs, launched nearby, get about 42 ps of credit
for their common clock path. Flat, it is mostly a slice register, which shares
only the trunk with the spine (about 20 ps), so the same outputs miss by up to
12.5 ps there. Sign-off times the top with the views and passes. The chip
should count on the flat figure, that is, give the frame-store agent about
53% of the period for its inputs (360 ps) rather than 55%. Hold meets at both levels
and flat, and so does every path of the run-state ring.

What rests on estimates
-----------------------

The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``, ten a slice) have a
typical Liberty view only. Timing through them at SS and FF uses that view
with a 10% derate in place of the 5% of the cells, so every path into or out
of an SRAM is an estimate. Their power is an estimate too: 107 mW of the
slice's 133.9 mW, and 429 mW of the block's 605.2 mW, come from the SRAMs'
typical views, so the currents and drops above rest on them.

Views handed over
-----------------

``make handoff`` collects the views from a build of ``make signoff`` into one
folder, with a manifest that names the commit, the runs, every file, what
made it and what it was checked against. The views of the runs above:

================================  ==============================  =============================================
view                              made by                         checked against
================================  ==============================  =============================================
slice GDS, LEF, Liberty SS, TT,   slice flow, run release-2       the slice's GDS and constraints by the slice's
FF, netlist, SPEF, SDC by mode                                    sign-off run (SIGNOFF PASS), and its LEF,
                                                                  Liberty and GDS by the top's sign-off run
top GDS with the four slices      top flow, run release-2         the top's sign-off run (SIGNOFF PASS), and the
merged, netlist, SPEF, SDC by                                     manifest checks that the GDS holds the four
mode                                                              slice layouts
top LEF, Liberty SS and FF        ``make handoff`` from the       nothing
                                  routed top of release-2
H-tree script and the procs it    the repository at the           nothing directly (the tree that the run's own
sources                           hand-off's commit               version built is measured above)
port budgets, timing report       ``make handoff``                the constraints as the timer reads them
================================  ==============================  =============================================

What was not checked:

* The top's LEF and Liberty views are read by no check of the project. The
  timing model leaves out path exceptions with ``-through`` or ``-to`` (the
  bound on ``hresetn``), so the model may be tighter than the top there.
* The SPEF files are the flow's extraction. Sign-off extracts its own
  parasitics, and the two were not compared.
* The netlists are not what sign-off's equivalence check reads, which is the
  routed DEF of the same database.
* DRC of the top ran on 496 of its 2,478 windows, as sign-off samples it.
* The slice's port budgets split the period evenly, but on this top the spine
  side takes more than its half. The crossings meet because the slice's side
  is short (TBU specification, Slice port budgets).
* The H-tree script handed over is the repository's at the hand-off's
  commit, which built the layout of release-2.

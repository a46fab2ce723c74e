top-route-2: reset bound, taller spine strip and the top's global route
=======================================================================

These runs took the top from synthesis to global route with 2 to 4 threads, against the views
of the routed slice. The reset bound no longer costs the spine 500 ps, and a spine strip of twice
the height brought global route from 26,442 tracks of overflow to 34. The 34 are single tracks
over the derated capacity, each with free tracks left, but they are not zero, so no detailed
route was run. The notch pins are unchanged (see below).

Reset bound
-----------

The input delay of ``rst_core_n`` counted from the mean clock arrival at the registers, and its
maximum delay ignored the clock latency at the capturing end, so each path from the pin lost the
whole tree. The port is now given its input delay against ``clk_core`` at the pin, and keeps the
bound of one core period and the cut hold check. The timer also finds paths from the pin through
the test-mode bypass of ``u_core_reset_sync`` (``reset_out_n = test_mode ? reset_in_n :
stable_n`` became an OA222 whose ``rst_core_n`` term is only absorbed in logic at
``test_mode = 0``), so the bound is kept on every path from the pin. A first version that bound
only the path to the first synchronizer flop failed sign-off's ``constrained`` check::

  fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n

With the bound on every path, the early run on the placement of top-route-1 passed
``constrained`` (19 of 19) and ``exceptions`` (3 of 3). At global route the reset paths have
92 to 99 ps of slack (they had -512 ps)::

  u_fs_exchange.epoch[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  661.59  563.79   97.80 (MET)

On that placement ``sdc`` failed two items that the reset change does not touch, and the same
two failed with the committed constraints::

  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: [0, 0] ns as written at SS (max above 0)
  fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: [0, 0] ns as written at SS (max above 0)

The early run on the placement of run 10 (``build/tbu/3_place.def``, as CI runs it) passed all
five of its checks, ``sdc`` with 21 of 21 items. We did not find out why the scan items
depend on the placement.

Global route
------------

The overflow of top-route-1 sat in the spine strip, where the buses between the east column and
the four slices run side by side. We counted the nets whose pins all lie in the strip and whose
span crosses a vertical cut, on the placement of top-route-1:

=========  =================  ========================
cut (um)   nets crossing      of which at a slice port
=========  =================  ========================
x = 150    1,435              556
x = 200    1,752              225
x = 250    1,740              202
x = 300    2,091              473
x = 350    1,645              265
=========  =================  ========================

The slice abstracts block M1 to M5, so these nets have the strip's horizontal tracks and M6 over
the slices. A strip of 30.24 um gives about 1,340 horizontal tracks on M2, M4 and M6 after the
router's derating (M2 28.7%, M4 25.8%, M6 32.4%), against 2,091 nets at x = 300 um. The cause is
structural: the mirrored east slices put their ingress ports at the east end of the strip
(x = 321 to 369 um) and their level ports at its west end, so ingress for the east pair and every
bus of the west pair run the strip's full length past x = 300 um.

The strip is now 60.48 um (224 rows), and the die was derived again from it: 425.52 um high,
595.728 um wide (1.40:1), with the notch of 148.932 x 127.71 um (a quarter of the width by 30% of
the height, on the site and row grids). The crossing count on the new placement is about the same
(2,068 at x = 300 um) against twice the tracks. With the target density left at 62% the overflow
fell to 884 tracks, most of it on M4 and M2 where the placer packed the pipelines beside the east
slices' ports. A target density of 50% spread them. Two blockages over that part of the strip
did not help: a partial one (45%) stopped legalization, since the taps under it are fixed
(DPL-0033), and a soft one pushed the cells against its west edge and doubled the overflow.

Slice port edges
----------------

Most of top-route-1's 948 violations at the slices' port edges lay at the west pair (666 of them,
M6 and V6), whose lower-left corner at x = 1.08 um put their M5 ports half a track (0.024 um) off
the top's M5 grid. The east pair, mirrored, sat on the grid. ``place_macro`` without ``-exact``
moves the west pair to x = 1.104 um, on the grid. That is not yet confirmed by a detailed route.

Notch pins
----------

The router counts the notch as an obstruction, so any pin that touches the notch edge is a short
and an end-of-line fault. We checked this in a two-cell test layout with the same notch shape and
routing layers:

================================  ==============================
pin against the notch edge         router faults a pin
================================  ==============================
touching (as placed now)           2 (short, end of line)
set back 0.024 or 0.048 um         1 (end of line)
set back 0.064 um                  1 (metal spacing)
set back 0.072 um or more          0 (M4, M5, M6 and M7)
================================  ==============================

A set-back of 0.072 um would clear the 1,056 notch faults, but the floorplan rules in CI require
each ``ec_`` pin to touch the notch edge, and the specification puts those pins on the notch
edges. Since no placement can satisfy the router and that rule together, the pins were left as
they are until that conflict is decided.

Runs
----

Global route figures are the flow's after its repair, with both corners loaded and the global
route estimate, except run 10, which is the clock report of the stage (``make report-top
TOP_STAGE=5_1_grt``). Overflow is given for the first route and after repair. Run 2 also has the
new reset bound and the west pair on track, which every later run keeps. Run 3 stopped at
legalization (DPL-0033).

===  ===================================  =====  ========  ========  =========  ============  =======
run  change                               stage  WNS (ps)  TNS (ps)  hold (ps)  overflow      DRC
===  ===================================  =====  ========  ========  =========  ============  =======
1    top-route-1                          CTS    -316.2    -14,900   +1.8
1                                         GRT    -512.2    -79,100   +3.2       26,442
1                                         route                                               2,004
2    reset, strip 60.48 um, density 0.62  CTS    -54.5     -1,948    +4.0
2                                         GRT    -23.7     -54       +5.1       884, 1,957
3    partial blockage at 45%              place
4    soft blockage instead                CTS    -37.3     -697      +9.9
4                                         GRT    -3.9      -4        +8.5       1,726, 3,959
5    no blockage, density 0.50            CTS    -64.4     -1,617    +2.9
5                                         GRT    -38.2     -335      +6.7       93, 92
6    density 0.42                         GRT    -52.9     -1,996    +6.3       55, 52
7    density 0.55, row halo 4 um in y     GRT    -45.8     -546      +7.5       107, 94
8    density 0.50, row halo 4 um in y     GRT    -71.1     -306      +12.7      81, 64
9    density 0.45, 100 iterations         GRT    -15.0     -29       +8.0       52, 64
10   density 0.50, 100 iterations         CTS    -32.5     -609      +11.6
10                                        GRT    -27.7     -543      +11.5      34, 34
11   as 10, row halo 4 um in x            CTS    -46.5     -555      +9.0
11                                        GRT    -34.6     -180      +3.9       60, 60
===  ===================================  =====  ========  ========  =========  ============  =======

Run 10 is the state of the flow scripts (run 11 came after it and was not kept). Its clock
report at global route:

================================  ===============
tap arrivals, late (ps)           253.28 to 253.48
tap spread with OCV (ps)          10.53
spine flops, late (ps)            473.0 to 546.6
slice flops, early to late (ps)   432.6 to 504.8
spine mean less slice mean (ps)   +5.5
insertion to the slowest flop     546.6 (spine)
flop spread with OCV (ps)         137.6
================================  ===============

The tap spread and insertion meet the specification's 15 ps and 650 ps. The flop spread with OCV
(latest late less earliest early arrival over the flops of both levels, printed by the clock
report of this run as "skew across the hierarchy") is 137.6 ps, because the spine's tree spreads
over 73 ps. It is not the specification's skew, which counts late arrivals only and was not
measured at this stage. The worst setup paths run from the frame-store exchange to slice 0
(``fsl_rd_data[50]``, -27.7 ps) and into the output merge. Hold repair added 6,046 buffers after the tree and 2,263 at global route, and
the design repair at global route added another 5,994 buffers for slew and capacitance.

Floorplan rules (``make check-floorplan-top``) pass on run 10's placement: utilization 15.1% of
92,718 um2 of rows, 2 channels of at most 10.78 um, and every interface and slice port on its
edge. The supply feed points for sign-off were written again from the new floorplan (404 bumps
per rail instead of 342).

What was not run or not checked
-------------------------------

* No detailed route, extraction, GDS or full sign-off run, because global route still leaves
  34 tracks of overflow. Whether the snapped west pair clears the port-edge faults is open.
* The notch pins still touch the notch, so a detailed route will report the 1,056 faults again.
* The specification's skew across the hierarchy was not measured at global route, and setup is
  short by 27.7 ps there.
* The specification's Top floorplan section still gives the old die (553.392 x 395.28 um), the
  west pair at x = 1.08 um and a strip of 30.24 um.
* Runs 6, 8, 9 and 11 were built in a scratch folder from the same netlist and scripts, with the
  density and halo given on the command line.

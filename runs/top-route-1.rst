top-route-1: H-tree, spine tree and the first route of the top
===============================================================

Run top-be-1 took the top from synthesis through the clock trees, global route and detailed
route, with 6 threads, against the views of the routed slice. It reached a detailed route with
2,004 router violations, so finishing stopped before the GDS. The clock structure met its targets
on the placement estimate and lost them once the nets were routed through the congested spine
strip.

Slice views
-----------

The top now reads the views of the routed slice once the slice has a final database, and views
written from its placement before that, so CI (placement only) keeps its old rule. Both go to the
one folder that sign-off reads. With the routed views, synthesis and placement of the top were
redone, and placement still met setup (WNS 0, hold +13.6 ps with ideal clocks, against +9.0 ps
with the placement views).

The routed slice at SS with its extracted parasitics gives its flops a clock arrival of 220.4 ps
at the earliest, 235.1 ps on average and 246.6 ps at the latest (each midway between the early
and late arrival), and 201.2 to 266.4 ps from the earliest early to the latest late arrival. Its
slow view gives the earliest and latest flop as clock tree paths of 205.1 and 245.8 ps at zero
input slew, derates included.

Clock structure
---------------

The clock enters at the west pin and runs along the spine axis (y = 197.64 um) through three
feed buffers to the root at the middle of the die's width (x = 276.70 um). From the root, the west
side reaches the west tap column (x = 92.87 um) in two stages, and the east side first runs 97.2 um
east, past its own column (x = 287.29 um), and then back to it, so that both sides carry the same
wire. The second stage of each side drives the clock pins of its two slices, 15.2 um above and
below the axis. All nine cells are BUFx16f, their nets are double width and double spacing, and
they are fixed and left alone by the later steps. The tree builder then built the spine's tree
(24,943 sinks, 14 levels) and the hclk tree (70 sinks) below a head buffer next to the root.

After the tree, the spine's mean flop arrival was 14.5 ps later than the slices' (tap arrival
plus the midpoint of the view's clock tree paths). One BUFx4 stage ahead of both branches made
the gap larger, so no delay stage was kept. Note that the view's midpoint is 229.7 ps at the tap
slew, about 5 ps under the slice's measured mean.

================================  ====================  ======================
SS, 5% derates                    clock tree            global route
                                  (placement estimate)  (global route estimate)
================================  ====================  ======================
tap arrivals, late (ps)           223.93 to 224.05      265.18 to 273.48
tap spread, late arrivals (ps)    0.12                  8.31
tap spread with OCV (ps)          9.09                  18.93
spine flops, late (ps)            472.4 to 502.5        515.3 to 634.5
slice flops, early to late (ps)   405.0 to 474.1        442.2 to 523.8
spine mean less slice mean (ps)   +14.3                 +36.8
insertion to the slowest flop     502.5 (spine)         634.5 (spine)
flop spread with OCV (ps)         97.6                  192.3
WNS, TNS                          -316.2 ps, -14.9 ns   -512.2 ps, -79.1 ns
worst clk_core path (ps)          -96.5                 -377.4
hold (ps)                         +1.8                  +3.2
hold cells (share of cell area)   5,377 (3.07%)         8,116 (4.42%) routed
================================  ====================  ======================

The spread with OCV is the latest late tap arrival less the earliest early one, less the derated
difference on the common path up to the root's output (19.4 and 21.8 ps). The flop spread with
OCV is the latest late arrival at any flop of either level less the earliest early one; the clock
report of this run printed it as "skew across the hierarchy", but it is not the specification's
skew, which counts late arrivals only and was not measured here. On the placement estimate the
tap spread and insertion meet the specification (under 15 ps and 650 ps), and so does the skew,
which can be no larger than the flop spread with OCV (97.6 ps against 120 ps). At global route
the east branches came out 8 ps slower than the west ones and the spine's tree spread over
119 ps, because their nets detour round the congested strip, so the tap spread with OCV is missed
and the flop spread with OCV grows to 192.3 ps, which no longer bounds the skew below its limit.

Setup
-----

Most of the negative slack at both stages comes from the bound on ``rst_core_n``. Its input delay
counts from the mean clock arrival at the registers, which is 0 before the tree and 490 to 520 ps
after it, while its maximum delay ignores clock latency and ends at 677.9 ps. Every path from the
pin therefore loses that much once the tree exists::

  u_fs_exchange.epoch[2]$_DFFE_PP_/D  required 653.64  arrival 1165.80  slack -512.15

Repair spent buffers on these paths in the strip. The worst path of the ``clk_core`` group at
global route runs from the frame-store exchange to slice 3 (``fsl_rd_data[111]``, -377.4 ps),
through the detours of the strip.

Global route
------------

Global route ended with an overflow of 26,442 tracks over the derated capacity, with 3.2% of the
die above 100% and the tightest spot at 140%::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total
  M2       1725552   326496     18.92%      3 / 0 / 5784
  M4       1794508   520600     29.01%      3 / 0 / 6319
  M6       3161179   660441     20.89%      3 / 0 / 5969
  M7       3243305   523737     16.15%      0 / 3 / 8357

Nearly all of it lies in the spine strip between x = 175 and 375 um, most at x = 275 to 350 um
beside the east slices' ports. The nets there are the long nets between the east column and all
four slices and their repair buffers, which the placer packed into the strip. The clock nets add
little. In scratch global routes of the same database, taking every routing rule off the clock
nets but the H-tree's (1,719 nets) brought the overflow from 26,292 to 23,487 tracks, and routing
the clock trunks on M4 to M7 instead of M6 and M7 brought it to 21,720. Only the H-tree keeps the
double-width rule, and the spine's trunks keep the tree builder's own. The route was allowed to
go on with the overflow, to let the detailed router judge it.

Detailed route
--------------

The router stopped after its own rounds and three further calls on the nets that its report
named, with 2,004 violations:

* 1,056 lie between the ``ec_`` pins on the notch edges and the notch, which the router counts as
  an obstruction. No wire can mend these, and they need another placement of the notch pins.
* 948 lie at the slices' port edges (y = 182.5 and 212.8 um) on M6, M7 and V6: cut shorts between
  neighbouring ports, end-of-line and short violations. The slice's 759 ports stand 0.192 um apart
  on M5, 0.084 um deep, under a fully blocked abstract.
* None names an H-tree net.

Finishing then stopped at extraction, which refuses a layout with shorts, so there is no
``6_final`` database, SPEF or GDS.

What was not run or not checked
-------------------------------

* No extraction, GDS, flat timing across the levels or sign-off run. The clock figures above rest
  on the placement and global-route estimates and on the slice's slow view.
* Hold is the flow's figure with both corners loaded. The fast view alone was not read.
* The H-tree was balanced before the tree and not again after global route.
* The ``rst_core_n`` bound, the notch pins and the port pitch of the slice are outside the
  back-end scripts and are left as they are.

top-htree: a trunk and one H for the tap spread with OCV
=========================================================

The figure that a path between two slices sees is the late arrival at one
tap less the early arrival at another, with the common path credited back.
On top-route-11 that was 15.3 ps at SS against the limit of 15 ps, while the
late arrivals alone spread over 4.5 ps. The root stands at the middle of the
die's width, about 100 um east of the middle of the tap columns, and the old
tree balanced the short east side by running its first stage past the east
column and back. Each tap thus had two stages of its own after the root.
``scripts/clock_tree.tcl`` now measures the figure itself and fails on the
old layout::

    tap_late             4.5 ps, 239.7 to 244.2 (late arrivals only, for information)
    tap pair       gen_slice[1].u_slice late   244.2  gen_slice[3].u_slice early   207.8  credit  21.1 at htree_root/Y               15.3
    tap_spread     FAIL  15.3 ps, gen_slice[1].u_slice late to gen_slice[3].u_slice early (limit 15)

The new tree runs a trunk from the root back along the spine axis to the
midpoint of the tap columns (x = 190.09 um) and splits there into a
symmetric H. All runs below are fresh top builds from the synthesized
netlist of top-route-11 on the slice of slice-5, four threads.

top-htree-1, an arm buffer in each tap column. The script placed the tree
cells and let the legalizer move them. On the placement estimate the center
snapped between two legal spots 2 um apart, and the taps' gap jumped between
-2.2 and +2.6 ps, so balancing could not settle. The run did not get past its
ECO stage, because of an unrelated change in the working tree, and was not
measured.

top-htree-2, the same tree with every tree cell on a legal site of its row and
fixed there, so that the legalizer moves the spine's cells around them. The
taps balanced at the first try (234.1 to 234.4 ps late, 5.3 ps with OCV on
the placement estimate). On the routed layout, flat across both levels, the
spread with OCV was 7.7 ps. Of the 31.9 ps between a tap's late and early
arrival, 26.2 ps was already at the center's output, and the arm buffer
(28 to 32 ps) was the largest part of the rest.

top-htree-3, the center driving the whole H as one net, arms and legs, with
no arm buffer. Past the center there is only wire, and the taps came 14 ps
earlier.

.. list-table::
   :header-rows: 1

   * - Figure, SS, routed, flat
     - top-route-11
     - top-htree-2
     - top-htree-3
   * - tap spread with OCV (limit 15 ps)
     - 15.3 ps
     - 7.7 ps
     - 5.1 ps
   * - late arrivals' spread
     - 4.5 ps
     - 2.0 ps
     - 2.3 ps
   * - tap arrival, late
     - 239.7 to 244.2 ps
     - 241.1 to 243.0 ps
     - 219.6 to 221.9 ps
   * - insertion to the latest flop (limit 650 ps)
     - 505.3 ps
     - 504.5 ps
     - 507.7 ps
   * - skew across the hierarchy (limit 120 ps)
     - 59.6 ps
     - 58.6 ps
     - 55.3 ps
   * - flow setup after the ECO
     - +13.8 ps
     - -12.35 ps
     - -9.28 ps
   * - flat setup
     - +2.5 ps
     - -11.9 ps
     - -8.75 ps

Setup
-----

The tree met its figures, but setup did not. In top-htree-2 the misses were
slice 0's levels into the output merge (-12.35 ps, flow) and the frame-store
rows into slice 3 (-10.5 ps); in top-htree-3 only one path was left, slice 0's
write data into its bus stage (-9.28 ps)::

    gen_slice[0].u_slice/output1159/Y (BUFx2_ASAP7_75t_L)   47.30  622.02
    load_slew32553/Y (BUFx3_ASAP7_75t_SL)                    50.50  672.52
    ...  eight buffers from x = 104 to 422 um
    _091498_/Y (AO32x1_ASAP7_75t_SL)                         32.52 1078.74
    gen_bus[0].u_write_stage.main_data[45]$_DFFE_PP_/D               -8.75 slack

The bus stage stood at x = 463 um, next to the exchange, and slice 0's pins at
x = 59 to 126 um, so the slice's side of the path carried about 360 um of
wire in one period. The tap arrivals moved by under 25 ps between these runs,
and the spine's mean arrival stayed within 2 ps of the slices', so the tree
does not explain the misses. The wire does. The ECO stage stopped at -9.28 ps
because further steps cost more area than they gained; letting it trade area
five times more freely (top-htree-3f, on the same routed database) ended at
-17.5 ps, so the repair is not the lever.

The west slices' frame-store stages (``gen_bus[0]`` and ``gen_bus[3]``, 948
flops) were then put in a region of the spine strip midway between those
slices' pins and the exchange, which would halve both wires. With the output
merge's level stages of slices 0 and 3 in it as well (top-htree-4), about
200 um lay between those stages and their ``ec_`` ports, and that port path
missed by 121 ps at global route, so the run was stopped there and the level
stages left by the notch.

Integration trials
------------------

The next runs build both levels from one commit: the new tree, the don't-use
fix with the hold buffers freed (``dontuse.rst``), and the slice without the
dead ``flush_second`` branch. close-trial-1 had the bus-stage region 60 um
wide. The strip crowded: global route overflowed by 2,580 tracks (109
without the region), detailed routing took about four times as long, and
before the ECO setup stood at -126.6 ps with 1,944 failing ends and 4,127
hold buffers, so the run was stopped in its ECO. close-trial-3, with the
region 180 um wide, put slice 3's row registers behind detours, -362.6 ps at
global route, and was stopped there. The region is gone again.

close-trial-2 is the same commit without the region. It routed clean in five
minutes at six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - close-trial-2
   * - slice flow setup / hold (SS / FF)
     - +2.00 ps / +7.47 ps
   * - tap spread with OCV, flat (limit 15 ps)
     - 5.9 ps
   * - insertion, skew (limits 650, 120 ps)
     - 548.5 ps, 82.9 ps
   * - spine mean flop arrival less the slices', flat
     - +21 ps (+7.5 ps on the tree step's estimate)
   * - flow setup after the ECO, SS alone
     - -22.4 ps (``fs_rdreq_tag[1]``), 41 failing ends
   * - flat setup
     - -65.35 ps (``fs_rdreq_tag[1]``)
   * - hold buffers, SLVT share, don't-use cells
     - 4.52%, 13.3%, 0

Of the 41 ends that fail at SS, 22 are outputs of the spine, 11 paths from
the spine into a slice, 7 from a slice into the spine and one an input. The
spine's tree came out 25 ps later than in top-htree-3 on the same tree and
the same post-tree matching, which put the spine's flops 21 ps behind the
slices' once routed; the tree step's estimate had it 7.5 ps behind, too little
for a delay stage on the trunk, whose smallest step is about 30 ps.

Changes to the ECO stage were tried on routed databases. On top-htree-3's, a
repair allowed to spend five times more area for each step ended at
-17.5 ps against -9.3 ps. On close-trial-2's (-67.7 ps before the ECO), a
repair at high effort and one that goes on closing the ends within reach
ended at -31.0 and -30.4 ps, against -30.4 ps without them (two-corner
figure). A last pass that gave every weak buffer on a failing path the next
stronger cell gained 2.5 ps on the global-route estimate and nothing once
routed. The ECO is not
the lever.

The tree builder and the repair after it spend clock skew on timing unless a
bound is given, and close-trial-2's spine tree spread its flops over 71 ps
with the west bus stages latest, then came out 21 ps behind the slices once
routed. Two runs from close-trial-2's netlist bounded the builder's skew.
close-trial-4, at ``-max_skew 0`` (no skew on purpose), built the same tree and
ended worse. close-trial-5, at 30 ps, built a spine tree 34 ps behind the
slices on the estimate, and the post-tree step put one BUFx4 stage on the
trunk, which brought the slices to about 5 ps of the spine once routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - close-trial-2
     - close-trial-4
     - close-trial-5
   * - flow setup after the ECO (two corners)
     - -30.4 ps
     - -45.0 ps
     - -15.5 ps
   * - flow hold
     - +9.2 ps
     - +9.2 ps
     - +4.7 ps
   * - spine mean less slices' mean, flat
     - +21 ps
     -
     - -3 ps
   * - flat setup, spine to slice / slice to spine
     - -19.8 / -13.9 ps
     -
     - -5.8 / -3.1 ps
   * - flat setup, worst
     - -65.4 ps (``fs_rdreq_tag[1]``)
     -
     - -32.4 ps (``fs_rd_data[55]`` into ``line_data``)
   * - tap spread with OCV, insertion, skew
     - 5.9, 548.5, 82.9 ps
     -
     - 5.2, 553.1, 60.8 ps
   * - hold buffers, SLVT share
     - 4.52%, 13.3%
     -
     - 5.07%, 13.5%

The bound of 30 ps is kept (``tools/``). Setup is still missed: the paths
between slices and spine by up to 6 ps flat, and the frame-store ports on the
north edge by up to 32 ps flat, whose budgets count from the mean arrival
over both levels' flops, about 17 ps earlier than the flow's reference.

In close-trial-5 the misses moved to the frame-store read data: 571 ends from
``fs_rd_data`` into the exchange's ``line_data`` fail at SS, by up to 31 ps.
Each of these inputs carries a chain of hold cells that the repairs put in::

    fs_rd_data[55] (in)                      9.3   904.5
    input1943/Y (HB1xp67_ASAP7_75t_L)       41.3   945.7
    hold27036/Y (HB4xp67_ASAP7_75t_L)       79.7  1025.5
    hold27037/Y (HB1xp67_ASAP7_75t_L)       28.9  1054.4
    hold46160/Y (HB3xp67_ASAP7_75t_L)       60.1  1114.5
    u_fs_exchange.line_data[55]$_DFFE_PP_/D       -31.0 slack (SS)

Timed with the FF corner alone, as sign-off times it, the same path holds by
44.8 ps. Timed with both corners loaded, as the flow's tree step and ECO
time it, the reference register of the port budgets arrives about 30 ps
earlier at both corners, so the flow saw this path at -1.3 ps of setup and
+20.9 ps of hold (``release-1.rst``, the same layout). The flow thus never
saw most of the miss. The next attempt would repair the ports' setup and hold
in sessions of one corner each, as sign-off times them, or hand the flow the
reference that such a session picks. Neither was made.

After the closing run, its routed top was given one more setup repair in a
session of the slow corner alone, as a probe outside the flow (the ECO
stage's script with the fast corner, the hold repair and the slew pass taken
out). That session sees the miss as sign-off does (-31.0 ps before), and its
repair resized cells and took the worst slack to -21.3 ps, with or without
buffer removal allowed; the hold cells on the ports stayed. The rest of the
gap lies in those hold cells, so the next attempt has to take back the hold
padding that a fast-corner session shows as excess, as well as repairing setup
in a session of one corner.

Later finding: the two-corner sessions were not the cause. Both sessions above
read the constraints before their wires, and the reference register is picked
when they are read. Read after the extracted wires, two corners and one agree
with sign-off (``top-portref.rst``).

The spine repair: picture counts, skid flags and the clock trims
================================================================

Two faults of the spine against the interface specification were mended in commit ``e9a3464``.
SET_FREE compared one parity bit per port, so ports two pictures apart looked like ports on one
picture, and software could rewrite a set that the lagging ports had still to read. The top
bench's ``set_free_skew`` run (one-step pictures, port 0 at full rate, ports 1 to 3 in short runs,
software writing the free set each time it frees) mixed 22 of 24 pictures on the old RTL::

    ERROR cycle 1071: SET_FREE0 bit 7 read 1 while the ports had started 3 1 1 1 pictures of channel 7
    ERROR cycle 46402: picture 2 (parity 0) was quantized with QRECIP_Y 1524 6217 6217 6217 on bands 0 to 3

Each port and channel now keeps a six-bit picture count, and a set is free only while the four
counts are equal. The flag bits of ``tbu_skid`` (``fs_wr_last`` and ``ec_lvl_last``) loaded from
the input whenever the output register was free, so ``fs_wr_last`` stayed 1 with ``fs_wr_valid``
0 in 1,992 cycles of the ``fs_wr_last`` run. They now load only with a transfer and clear with the
valid. Both runs pass on the new RTL for seeds 1 to 10. With the repair, software in
``set_free_skew`` gets one write in, after every port has started the last picture, so no tile
uses it there; the run still checks that about 650 polls read 0 while the ports are apart.

The two runs below took the repaired RTL through the whole flow of both levels before the release
build. The slice did not change (its RTL, its flow's commands and its layout are release-6's; its
flow only lists the cells of its repairs now). Both runs share the top's synthesis and placement.

Synthesis and placement
-----------------------

The spine grew from 61,991 to 68,264 cells with the 1,152 count flops and their compare. The
placed top missed setup at one end, the forced-refresh bit of ingress port 1's output stage::

    wns max -10.46
    negative_endpoint max -10.46 u_ingress.gen_port[1].u_output_stage.main_data[228]$_DFFE_PP_/D

The path selects the header channel's forced-refresh count out of 48 and reaches the stage over a
long wire, with two buffers of 83 and 76 ps. The repair after the clock tree closes it. Release-6's
placed top had met setup, so the CI check of the placed top now needs a pending row, which names
this end and its figure.

The clock trims
---------------

In spine-fix-1 the trims could take the nine cells BUFx4f to BUFx24. The ECO's pick on the flow's
extraction left the spine 2.5 ps early at SS and 2.8 ps at FF, but sign-off's extraction read it
3.5 and 4.8 ps early, and the last round found no pair of cells that did better than 4.9 and
4.7 ps, just inside the 5 ps limit::

    eco final 1: balance before, slow, spine mean 545.5 ps, slices' mean 549.0 ps, spine less slices -3.5 ps
    eco final 1: balance before, fast, spine mean 345.6 ps, slices' mean 350.4 ps, spine less slices -4.8 ps
    eco final 2: balance, the best pair (BUFx12f_ASAP7_75t_L, BUFx24_ASAP7_75t_L) would leave 4.9 ps against 4.9 ps now, kept (band 3.0 ps, gain 1.0 ps)

A probe on that routed top read the effect of every BUF and HB cell, in LVT and SLVT, on each trim
at both corners (the round's own method, on sign-off's SPEF). The corners move by different amounts
for each cell, about twice as far at SS as at FF, and the nine cells held no pair that moves both
corners by nearly 5 ps. Some of the probe's lines (gap change against the cells then in place,
BUFx12f on the trunk and BUFx24 on the spine, SS and FF in ps)::

    BUFx4_ASAP7_75t_L    trunk -24.51  -9.56  spine  +7.68  +2.54
    BUFx4f_ASAP7_75t_L   trunk -14.93  -3.99  spine  -1.79  -3.08
    BUFx5_ASAP7_75t_L    trunk -15.04  -5.44  spine  +2.14  -0.42
    BUFx8_ASAP7_75t_L    trunk  -9.32  -4.25  spine  +1.20  -0.30
    BUFx12f_ASAP7_75t_L  trunk  +0.00  +0.00  spine  -7.74  -5.11

BUFx4 on the spine with BUFx12f on the trunk would leave about +2.8 ps at SS and -2.1 ps at FF. The
SLVT cells and the HB delay cells were left out of the set, since the tree is LVT and the HB cells
change the gap by 15 to 80 ps. Spine-fix-2 added BUFx4 to the set (commit ``d47a918``) and ran the
top again from the clock tree. The tree step's own pick did not change, so the layout is the same
up to the ECO, whose pick then took BUFx6f and BUFx4:

=========================  ==================  ==================
spine less slices (ps)     spine-fix-1         spine-fix-2
=========================  ==================  ==================
ECO's pick, flow's wires   -2.5 / -2.8         -1.2 / -0.8
last round, sign-off's     -4.9 / -4.7         -1.8 / -2.4
=========================  ==================  ==================

In spine-fix-2 the last round kept the ECO's trims. After its two rounds the frame-store data inputs
kept at least 5.12 ps of setup and 5.48 ps of hold in the round's view. Among the other frame-store
inputs ``fs_wr_ready`` kept 2.97 ps of setup and ``fs_rdreq_ready`` 2.99 ps of hold, in a window of
6.37 ps, too narrow for 4.5 ps on each side. The flow's report of the final top read +1.57 ps of
setup and +5.23 ps of hold, with no endpoint below zero.

Hold cells
----------

Both runs were the first to list the cells that each repair adds. On spine-fix-1 the share counted
from the lists and from every delay cell was 3.83% at the slice and 5.73% at the top; the hold
lists alone gave 1.29% and 3.60%. 1,438 HB cells at the slice and 1,810 at the top stood in no list:
the placement and slew repairs use HB1 as a plain buffer, some buffers were resized into HB cells,
and the setup repair after the tree inserted 62 hold cells at the slice and 191 at the top. The
setup repair after the tree has a list of its own since, and the check counts every delay cell, so
the figure judged does not rest on the lists being complete. The old count by name gave 2.54% and
4.67% on the same layouts.

The flow report of the routed slice, now with its negative endpoints, showed ``run_out[3]`` at
-0.49 ps beside the 105 ``lvl_data`` outputs. The slice's pending row names both. With the row as it
stood (``lvl_data`` only) the new flow-slack check failed on that report::

    flow_setup_tbu_slice_final: -18.37 ps FAIL
      ends lvl_data[*]: 105, worst -18.37 ps
      ends that the row does not name: 1
        run_out[3] -0.49 ps

It was also seen to fail on edited copies of the report: another negative path
(``u_writeback.lvl_skid_last`` at -3.20 ps), a worst slack 0.01 ps below the row's bound, no
endpoint list, a list cut short, a line it could not read, and a list that did not add up to the
report's TNS, and on a missing pending file, a missing row and a row in the old form.

Neither run went through sign-off; the release build (``release-7.rst``) is the first to do so.

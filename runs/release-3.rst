release-3: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of
commit ``0cdc237`` with an empty build folder, ran the whole sign-off of the
slice and then of the top, one at a time, and then every project check, each
even after one had failed. Against release-2 the design has register slices
on the three frame-store ports and the outstanding-read count
(``top-fsports.rst``, ``doc/design_review.rst`` P1 to P6), a strip for the
port registers under pins spread over the east column, the slice's own port
budgets (``slice-6.rst``), no crosstalk buffering at the top from global route
on (``top-busrepair.rst``) and a second ECO round on the extracted wires. The
pictures, the flow's reports, the floorplan rules and
``make handoff HANDOFF_SLICE_RUN=release-3 HANDOFF_TOP_RUN=release-3
HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

=================================  ========  ========
step                               end       minutes
=================================  ========  ========
start                              15:39:25
slice to GDS                       15:42:10  3
slice sign-off (6 jobs), checks    16:00:30  18
slice views, top synthesis         16:00:50  0.5
top to GDS, ECO included           16:04:49  4
top sign-off (8 jobs)              17:21:14  76.5
own checks                         17:24:52  3.5
=================================  ========  ========

The last line of the run was ``signoff FAIL  flat-timing-fast``: flat hold,
the one project check that failed. Every other check ran and passed.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` had nothing to compare in the clone's folder; CI runs it from the
checkout. The worst items of the slack checks::

    tbu_slice  setup/func/SS  +4.137 ps  u_cost.g_lane[4].qrecip_1[1][2] to u_cost.g_lane[4].u_qlane.recip_low_2[1][14]
    tbu_slice  hold/func/FF   +3.971 ps  ing_data[94] to u_ingress.in_beat[94]
    tbu        setup/func/SS  +1.224 ps  fs_wr_ready to u_fs_exchange.u_write_stage.main_data[417]
    tbu        output_setup/func/SS  +83.96 ps  u_fs_exchange.u_write_stage.main_data[447] to fs_wr_data[447]
    tbu        hold/func/FF   +0.824 ps  fs_rd_data[151] to u_fs_exchange.u_read_stage.main_data[151]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``,
and the recorded figures in ``signoff.csv``. The DRC deck ran on 69 of the
slice's 342 windows and on 496 of the top's 2,478, as sign-off draws them.
Mutants: slice 28 of 30 and 20 of 20 (control), top 30 of 30 and 18 of 20.
Coverage: slice 100% of lines and branches, top 99.7% and 99.6%.

Own checks::

    VDD  PASS  slice 0.637% + top 1.964% = 2.600% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.659% + top 1.965% = 2.624% (shares 1.0% and 2.0%, at most 3.0% in all)
    tap_spread     PASS  4.9 ps, gen_slice[1].u_slice late to gen_slice[0].u_slice early (limit 15)
    insertion_max  PASS  527.2 ps at u_ingress.gen_port[2].u_output_stage.main_data[157]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  69.0 ps, 458.2 at gen_slice[0].u_slice/u_writeback.lvl_data[91]$_DFFE_PP_/CLK to 527.2 (limit 120)
    setup_worst              PASS       1.23 ps  gen_slice[2].u_slice/u_cost.g_lane[4].qrecip_1[1][2] -> gen_slice[2].u_slice/u_cost.g_lane[4].u_qlane.recip_low_2[1][14]
    setup_spine_to_slice     PASS      66.41 ps  gen_bus[0].row_data_q[80] -> gen_slice[0].u_slice/u_bufctl.rd_data_q[80]
    setup_slice_to_spine     PASS      37.80 ps  gen_slice[0].u_slice/u_writeback.lvl_last -> u_out_merge.gen_level[0].u_stage.main_data[112]
    hold_worst               FAIL      -2.26 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[294]
    hold_spine_to_slice      PASS      37.12 ps  u_ingress.gen_port[3].u_output_stage.main_data[94] -> gen_slice[3].u_slice/u_ingress.in_beat[94]
    hold_slice_to_spine      PASS      33.98 ps  gen_slice[1].u_slice/u_writeback.u_tsr_rlc.tsr_data[0] -> u_out_merge.gen_segment[1].u_stage.spare_data[0]
    slvt_share PASS  25.7% of 67614 cells (limit 28%)
    slvt_share PASS  10.6% of 90846 cells (limit 28%)
    hold_buffer_area PASS  2.29% (3718 cells, 229.97 um2; limit 7%)
    hold_buffer_area PASS  5.71% (13564 cells, 883.02 um2; limit 7%)
    utilization PASS  61.0% (target 62% within 2 points)
    scan_shift PASS  tbu_slice, 8 chains, seed 1
    scan_shift PASS  tbu, 37 chains, seed 1
    reset_x    PASS  tbu_slice, seed 1
    reset_x    PASS  tbu, seed 1
    cells      PASS  0 cells of the don't-use list (both final layouts)
    floorplan rules: all passed (both placed layouts)

Every path of the run-state ring meets setup and hold flat (setup +283.2 ps and
hold +56.1 ps at the least). Flat setup passes everywhere; the frame-store
outputs meet by 16.4 ps, where release-2 missed by 12.45 ps.

Flow slack: slice +1.23 ps setup and +5.41 ps hold on the routed slice, top
-0.57 ps and +2.83 ps (final report, both corners); at placement the slice
stands at -0.81 ps and the top at 0.00 ps.

What failed, and what is thin
-----------------------------

Flat hold misses by 2.26 ps at FF on ``fs_wr_ready`` into the write port's
output registers. Flat timing takes its reference from a slice register,
which arrives earlier at FF than the top's reference, and an input port's
budget gets no common-path credit, so the inputs' hold reads about 5 to 11 ps
worse flat than in the top's view (``top-fsports.rst``). The top signs off
with only +1.22 ps of setup and +0.82 ps of hold, both on frame-store inputs,
whose window between the two is a few picoseconds wide after the repairs.

The hand-off's timing report shows every slice port group's spine side within
its setup share in all four placements (smallest margin +6.4 ps on
``fsl_rd_data``), but four outputs of the slice need holding longer at SS than
the slice's minimum output delays promise: ``tsr_data`` by 18.7 ps,
``rfr_valid`` by 13.2, ``tsr_last`` by 4.6 and ``err_frame`` by 4.2. Those
crossings meet hold flat (slice to spine +33.98 ps at the least), so the
shortfall is in the budget, not in the layout.

The slice's synthesized cell count fell from 60,839 to 58,739 with the new
budgets; its ``record`` figures were written again by ``--record``.

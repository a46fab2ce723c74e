release-4: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of
commit ``dd0b348`` with an empty build folder, ran the whole sign-off of the
slice and then of the top, one at a time, and then every project check, each
even after one had failed. Against release-3 the spine's clock is matched to
the slices' by two trim buffers, set on the estimate plus its measured error
and again on the extracted wires (``clock-balance.rst``), the slice's
minimum delays come from the balanced top, the level registers sit one buffer
later on the slice's tree, slew is repaired once more after the slice's global
route, each slice input drives at most 5 fF, the top's input port buffers are
the flow's own with hold delay after them, the top's repairs keep 10 ps of
hold in hand at the slices' inputs, the ECO mends the hold ends that its
repairs leave, and flat timing reads sign-off's extraction. The pictures, the
flow's reports, the floorplan rules and ``make handoff
HANDOFF_SLICE_RUN=release-4 HANDOFF_TOP_RUN=release-4
HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

Three earlier whole runs were stopped: close-4 (the slice missed
``lvl_ready``), close-5 (stopped to take three more changes) and close-6 (the
slice missed ``fsl_landed``). Their rows are in ``runs.rst``.

=================================  ========  ========
step                               end       minutes
=================================  ========  ========
start                              20:35:31
slice to GDS                       20:37:37  2
slice sign-off (6 jobs), checks    20:55:06  17.5
slice views, top to GDS            21:00:18  5
top sign-off (8 jobs)              22:11:20  71
own checks                         22:14:55  3.5
=================================  ========  ========

The last line of the run was ``signoff FAIL  flat-timing-slow``: flat setup,
the one project check that failed. Every other check ran and passed.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` had nothing to compare beside the clean clone, and CI compares it. The
worst items of the slack checks::

    tbu_slice  setup/func/SS  +5.532 ps  u_cost.g_lane[7].u_qlane.square_low_6[0][0] to u_cost.g_lane[7].u_qlane.dist_diff[31]
    tbu_slice  hold/func/FF   +2.392 ps  ing_data[154] to u_ingress.in_beat[154]
    tbu        setup/func/SS  +1.260 ps  fs_rd_data[249] to u_fs_exchange.u_read_stage.main_data[249]
    tbu        output_setup/func/SS  +100.06 ps  u_fs_exchange.u_write_stage.main_data[329] to fs_wr_data[329]
    tbu        hold/func/FF   +5.791 ps  fs_rd_data[511] to u_fs_exchange.u_read_stage.spare_data[511]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``,
and the recorded figures in ``signoff.csv``.
The DRC deck ran on 69 of the
slice's 342 windows and on 496 of the top's 2,478, as sign-off draws them.
Mutants: slice 28 of 30 and 20 of 20 (control), top 30 of 30 and 18 of 20, the
same survivors as before (``mutants.rst``). Coverage: slice 100% of lines and
branches, top 99.7% and 99.6%.

Own checks::

    VDD  PASS  slice 0.762% + top 1.967% = 2.728% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.821% + top 1.968% = 2.789% (shares 1.0% and 2.0%, at most 3.0% in all)
    tap_spread     PASS  5.8 ps, gen_slice[0].u_slice late to gen_slice[1].u_slice early (limit 15)
    balance        PASS  spine mean 550.9 ps, slices' mean 553.6 ps, spine less slices -2.7 ps (limit 5 either way)   (SS)
    balance        PASS  spine mean 351.0 ps, slices' mean 355.0 ps, spine less slices -4.0 ps (limit 5 either way)   (FF)
    insertion_max  PASS  583.3 ps at gen_slice[0].u_slice/u_writeback.lvl_data[46]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  51.4 ps, 531.9 at gen_slice[1].u_slice/u_writeback.read_tag$_DFF_P_/CLK to 583.3 (limit 120)
    setup_worst              FAIL      -1.60 ps  fs_rd_data[249] -> u_fs_exchange.u_read_stage.main_data[249]
    setup_spine_to_slice     PASS      57.50 ps  gen_bus[3].row_data_q[82] -> gen_slice[3].u_slice/u_bufctl.rd_data_q[82]
    setup_slice_to_spine     PASS      45.06 ps  gen_slice[1].u_slice/u_writeback.lvl_valid -> u_out_merge.gen_level[1].u_stage.main_valid
    hold_worst               PASS       6.41 ps  gen_slice[0].u_slice/u_writeback.rebuild_levels[68] -> gen_slice[0].u_slice/u_writeback.lvl_skid_data[58]
    hold_spine_to_slice      PASS      24.04 ps  u_ingress.gen_port[0].u_output_stage.main_data[154] -> gen_slice[0].u_slice/u_ingress.in_beat[154]
    hold_slice_to_spine      PASS      29.88 ps  gen_slice[1].u_slice/u_writeback.u_tsr_rlc.run_out[12] -> link_1_2[12]
    slvt_share PASS  25.3% of 68396 cells (limit 28%)
    slvt_share PASS  9.2% of 88993 cells (limit 28%)
    hold_buffer_area PASS  2.54% (4126 cells, 254.90 um2; limit 7%)
    hold_buffer_area PASS  4.42% (10828 cells, 681.98 um2; limit 7%)
    utilization PASS  60.9% (target 62% within 2 points)
    scan_shift PASS  tbu_slice, 8 chains, seed 1
    scan_shift PASS  tbu, 37 chains, seed 1
    reset_x    PASS  tbu_slice, seed 1
    reset_x    PASS  tbu, seed 1
    cells      PASS  0 cells of the don't-use list (both final layouts)
    floorplan rules: all passed (both placed layouts)

Flat timing, the clock report and the IR sum read sign-off's extraction of each level.
Every path of the run-state ring meets setup and hold flat (setup +195.15 ps and hold +29.88 ps at
the least), and every crossing between the levels meets them (spine to slice setup +57.50 ps,
hold +24.04 ps).

Flow slack: slice 0.00 ps setup at placement and -18.37 ps on the routed slice at SS, which is the
``lvl_data`` outputs as the router's timer reads them (specification, Timing in the flow against
sign-off), with +3.47 ps of hold. The top stands at 0.00 ps at placement and +0.60 ps setup, +6.81 ps hold in the
final report, which now reads the constraints again on the extracted wires.

The frame-store inputs, before and after:

=================================  ================================  ================================
sign-off, top, func                release-3                         release-4
=================================  ================================  ================================
worst frame-store input setup, SS  +1.22 ps, ``fs_wr_ready``         +1.26 ps, ``fs_rd_data[249]``
worst frame-store input hold, FF   +0.82 ps, ``fs_rd_data[151]``     +5.79 ps, ``fs_rd_data[511]``
top's hold cells                   5.71% of cell area                4.42%
=================================  ================================  ================================

Every data input now drives a BUFx3 of the flow's choice at its pin, held with the net from the
pin, and hold delay sits after it: in release-3 repairs had left 1,061 of the 1,251 input buffers
as HB hold cells, and ``fs_rd_data[367]`` reached its register through an HB1 at the pin, another
HB1 and two delay cells.

What failed, and what is thin
-----------------------------

Flat setup misses by 1.60 ps at SS on ``fs_rd_data[249]`` into the read stage's main register. The
top signs that path off at +1.26 ps. Flat timing counts the port budgets from the register nearest
the mean over both levels, and that reference arrived 2.8 ps after the top's (553.48 against
550.7 ps at the input's launch): the spine's mean sat 2.7 ps before the slices' on sign-off's
wires, which moves the mean over both levels by 1.7 ps, and the two picked registers part by
1.1 ps more. The balance that the ECO set read +0.9 ps in its own session on the flow's wires
(``clock-balance.rst``). Flat hold passes (+6.41 ps), where release-3 missed by 2.26 ps.

The hand-off's timing report shows every hold side at or past its bound (``ing_data`` nearest,
4.8 ps past the mean edge at FF in R0) and ``fsl_fetch_tile`` needing 10.0 ps at FF against the
35 ps that the slice is signed off to there. One setup share is over: ``fsl_rd_data`` in MX at
510.3 ps against 505 ps, with the crossing itself at +57.50 ps flat. The report's header still
said that every session reads the flow's extraction, while its flat sessions read sign-off's. The header was corrected after the run.

The balance at FF came to -4.0 ps against a limit of 5 on sign-off's wires. Insertion rose to
583.3 ps (limit 650) with the trims and the trunk stage, and skew fell to 51.4 ps.

The slice's synthesized cell count fell from 58,739 to 58,542, and the top's rose from 61,740 to
61,991. Both ``record`` figure sets were written again by ``--record``. The hand-off report's
header names the commit as ``dd0b348+changes``, since ``--record`` had rewritten ``signoff.csv`` in
the clone before ``make handoff`` ran.

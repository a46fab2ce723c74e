release-2: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` (run with ``-k``) built both levels
from a fresh clone of commit ``cebcb67`` with an empty build folder, ran the
whole sign-off of the slice and then of the top, one at a time, and the
project's own checks. The design differs from release-1 only in the top's ECO
stage, which now reads the constraints after its extracted wires, trims
excess hold cells and gives late LVT registers their SLVT twin
(``top-portref.rst``). The slice's inputs are unchanged, and its layout and
figures came out equal to release-1's. The floorplan rules, the drop split,
the pictures and the flow's reports were then run on the same build, and
``make handoff HANDOFF_SLICE_RUN=release-2 HANDOFF_TOP_RUN=release-2``
collected the hand-off views from it.

=================================  ========  ========
step                               end       minutes
=================================  ========  ========
start                              08:26:35
slice to GDS                       08:28:14  2
slice sign-off (6 jobs), checks    08:45:58  18
slice views, top synthesis         08:46:30  0.5
top to GDS, ECO included           08:52:03  5.5
top sign-off (8 jobs)              10:15:22  83
own checks                         10:19:00  3.5
=================================  ========  ========

``make signoff`` ended with an error after the flat timing check failed,
which stops its recipe before the drop split; that split, the floorplan rules
and the pictures were run by hand on the same build at 10:35 and took under a
minute.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst items of the top's slack check::

    setup/func/SS         +5.611 ps  u_out_merge.gen_level[3].u_stage.ready_q to gen_slice[3].u_slice/lvl_ready
    output_setup/func/SS  +41.165 ps u_fs_exchange.u_request_stage.taken_copy to fs_rdreq_tag[2]
    hold/func/FF          +5.41 ps   fs_rd_data[232] to u_fs_exchange.line_data[232]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``,
and the recorded figures in ``signoff.csv``. The DRC deck ran on 69 of the
slice's 342 windows and on 496 of the top's 2,478, as sign-off draws them.

Own checks::

    VDD  PASS  slice 0.384% + top 1.957% = 2.342% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.525% + top 1.959% = 2.484% (shares 1.0% and 2.0%, at most 3.0% in all)
    tap_spread     PASS  5.2 ps, gen_slice[2].u_slice late to gen_slice[0].u_slice early (limit 15)
    insertion_max  PASS  553.0 ps at gen_bus[0].u_write_stage.spare_data[148]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  60.7 ps, 492.3 at u_core_reset_sync.meta_n$_DFF_P_/CLK to 553.0 (limit 120)
    setup_worst              FAIL     -12.45 ps  u_fs_exchange.u_write_stage.taken_copy[5]$_SDFF_PP0_/QN -> fs_wr_data[382]
    setup_spine_to_slice     PASS       6.18 ps  gen_bus[3].row_data_q[40]$_DFF_P_/QN -> gen_slice[3].u_slice/u_bufctl.rd_data_q[40]$_DFF_P_/D
    setup_slice_to_spine     PASS       7.45 ps  gen_slice[0].u_slice/u_writeback.lvl_data[44]$_DFFE_PP_/QN -> u_out_merge.gen_level[0].u_stage.main_data[44]$_DFFE_PP_/D
    hold_worst               PASS       7.39 ps  gen_slice[0].u_slice/u_writeback.u_tsr_rlc.literal_bits[15]$_DFFE_PP_/QN -> gen_slice[0].u_slice/u_writeback.u_tsr_rlc.literal_bits[43]$_DFFE_PP_/SI
    slvt_share PASS  24.3% of 68838 cells (limit 28%)
    slvt_share PASS  13.6% of 91315 cells (limit 28%)
    hold_buffer_area PASS  2.51% (4076 cells, 253.65 um2; limit 7%)
    hold_buffer_area PASS  4.43% (10347 cells, 679.28 um2; limit 7%)
    utilization PASS  62.0% (target 62% within 2 points)
    scan_shift PASS  tbu_slice, 8 chains, seed 1
    scan_shift PASS  tbu, 37 chains, seed 1
    reset_x    PASS  tbu_slice, seed 1
    reset_x    PASS  tbu, seed 1
    cells      PASS  0 cells of the don't-use list (both final layouts)
    floorplan rules: all passed (both placed layouts)

Every path of the run-state ring meets setup and hold flat (setup +104.4 ps
and hold +42.5 ps at the least).

Flow slack: slice +2.00 ps setup and +6.35 ps hold on the routed slice, top
+1.95 ps and +8.98 ps (final report, both corners); at placement, before the
trees, the slice stands at -19.15 ps and the top at -23.40 ps.

Against release-1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - top sign-off
     - FAIL (setup -28.1 ps)
     - PASS
   * - top setup / hold, sign-off (ps)
     - -28.1 / +8.9
     - +5.6 / +5.4
   * - flat setup / hold (ps)
     - -32.4 / +7.4
     - -12.5 / +7.4
   * - top hold cells
     - 5.07% (11,829 cells)
     - 4.43% (10,347 cells)
   * - top SLVT share
     - 13.5%
     - 13.6%
   * - top cell area (um2)
     - 15,462
     - 15,340

What stays open is flat timing on the frame-store outputs, whose cause and
attempts are in ``top-portref.rst``.

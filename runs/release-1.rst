release-1: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` (run with ``-k``) built both levels
from a fresh clone of commit ``9c36213`` with an empty build folder, ran the
whole sign-off of the slice and then of the top, one at a time, and the
project's own checks. ``make handoff HANDOFF_SLICE_RUN=release-1
HANDOFF_TOP_RUN=release-1`` then collected the hand-off views from the same
build. Its manifest marks the commit as ``9c36213+changes``, because the
recorded sign-off figures had been written into the clone's
``runs/signoff.csv``.

=================================  ========  ========
step                               end       minutes
=================================  ========  ========
start                              04:46:21
slice to GDS                       04:48:10  2
slice sign-off (6 jobs)            05:07:41  20
slice views, top synthesis         05:08:10  0.5
top to GDS, ECO included           05:13:09  5
top sign-off (8 jobs)              06:49:26  96
own checks, floorplan rules        06:53:04  4
pictures, hand-off                 06:55:34  2.5
=================================  ========  ========

The top's sign-off took 96 minutes against 77 in top-route-11; timing
sessions on other databases ran beside it.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        35 of 36 items passed, 740 s
            fail setup/func/SS: -0.028141 ns (at least 0), fs_rd_data[273] to u_fs_exchange.line_data[273]$_DFFE_PP_/D; 569 of 52939 endpoints miss, by 8.836 ns in all
    SIGNOFF FAIL tbu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``,
and the recorded figures in ``signoff.csv``.

Own checks::

    VDD  PASS  slice 0.384% + top 1.957% = 2.342% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.525% + top 1.959% = 2.484% (shares 1.0% and 2.0%, at most 3.0% in all)
    tap_spread     PASS  5.2 ps, gen_slice[2].u_slice late to gen_slice[0].u_slice early (limit 15)
    insertion_max  PASS  553.1 ps at gen_bus[0].u_write_stage.spare_data[148]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  60.8 ps, 492.4 at u_core_reset_sync.meta_n$_DFF_P_/CLK to 553.1 (limit 120)
    setup_worst              FAIL     -32.39 ps  fs_rd_data[55] -> u_fs_exchange.line_data[55]$_DFFE_PP_/D
    setup_spine_to_slice     FAIL      -5.75 ps  gen_bus[0].row_data_q[0]$_DFF_P_/QN -> gen_slice[0].u_slice/u_bufctl.rd_data_q[0]$_DFF_P_/D
    setup_slice_to_spine     FAIL      -3.12 ps  gen_slice[0].u_slice/u_writeback.lvl_data[44]$_DFFE_PP_/QN -> u_out_merge.gen_level[0].u_stage.main_data[44]$_DFFE_PP_/D
    hold_worst               PASS       7.39 ps  gen_slice[0].u_slice/u_writeback.u_tsr_rlc.literal_bits[15]$_DFFE_PP_/QN -> gen_slice[0].u_slice/u_writeback.u_tsr_rlc.literal_bits[43]$_DFFE_PP_/SI
    slvt_share PASS  24.3% of 68838 cells (limit 28%)
    slvt_share PASS  13.5% of 92796 cells (limit 28%)
    hold_buffer_area PASS  2.51% (4076 cells, 253.65 um2; limit 7%)
    hold_buffer_area PASS  5.07% (11829 cells, 783.40 um2; limit 7%)
    utilization PASS  62.0% (target 62% within 2 points)
    scan_shift PASS  tbu_slice, 8 chains, seed 1
    scan_shift PASS  tbu, 37 chains, seed 1
    reset_x    PASS  tbu_slice, seed 1
    reset_x    PASS  tbu, seed 1
    cells              PASS  0 cells of the don't-use list, 11311 scan flops and clock gates that it names put in on purpose
    cells              PASS  0 cells of the don't-use list, 26343 scan flops and clock gates that it names put in on purpose

The floorplan rules pass on both placed levels. The flow's own slack
(``check_flow_slack.py``) is -23.40 ps for the placed top, -19.15 ps for the
placed slice, -15.47 ps for the routed top and +2.00 ps for the routed
slice; the first three stand in ``signoff/pending``.

What fails and why
------------------

The top's layout is that of close-trial-5 (``top-htree.rst``): the flow
repeats exactly, and the commit changed nothing that builds it since. Its one
sign-off miss is the frame-store read data into the exchange's line buffer.
The same path timed on this layout in a session with both corners loaded,
as the flow's tree step and ECO time it, and in sessions of one corner, as
sign-off times it:

==============================  ============  =============
``fs_rd_data[55]`` path         both corners  one corner
==============================  ============  =============
reference clock arrival, SS     492.7 ps      522.3 ps
setup slack, SS                 -1.3 ps       -31.0 ps
reference clock arrival, FF     265.0 ps      288.9 ps
hold slack, FF                  +20.9 ps      +44.8 ps
==============================  ============  =============

The port budgets count from a register that ``at_mean_arrival`` picks near
the mean clock arrival, and the two kinds of session do not land on the same
arrival, so the flow saw these inputs 30 ps earlier than sign-off does and
never repaired them. The chains of hold cells on them (about 150 ps at SS)
come from the same view. Flat timing misses on the same ports, and
by under 6 ps on the paths between slice 0 and the spine, whose wires of about
360 um run the length of the spine. The slice's own timing closes with
+4.4 ps of setup in sign-off, less than slice-5's +16.0 ps, since its repairs
now keep to the don't-use list.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-5 and top-route-11
     - release-1
   * - slice sign-off, setup / hold
     - PASS, +16.0 / +6.0 ps
     - PASS, +4.4 / +7.0 ps
   * - top sign-off, setup / hold
     - PASS, +15.1 / +7.6 ps
     - FAIL, -28.1 / +8.9 ps
   * - tap spread with OCV (limit 15 ps)
     - 15.3 ps (4.5 ps late arrivals only)
     - 5.2 ps (2.5 ps)
   * - flat setup / hold
     - +2.5 / +5.8 ps
     - -32.4 / +7.4 ps
   * - drop, slice and top and both
     - 0.41%, 1.96%, 2.37% (VSS)
     - 0.53%, 1.96%, 2.48% (VSS)
   * - don't-use cells, slice / top
     - 16,954 / 13,140
     - 0 / 0
   * - hold buffers, slice / top
     - 3.29% / 6.38%
     - 2.51% / 5.07%
   * - SLVT share, slice / top
     - 18.1% / 13.1%
     - 24.3% / 13.5%
   * - slice coverage, lines / branches
     - 913 of 916 / 405 of 406
     - 910 of 910 / 404 of 404
   * - mutants, slice / top
     - 28 of 30, 19 of 20 / 30 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 30 of 30, 18 of 20

Not checked
-----------

The top's abstract and Liberty views that ``make handoff`` writes are read by
no check. The ``hclk`` tree was not measured again.

release-7: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of commit ``d47a918``
with an empty build folder, ran the whole sign-off of the slice and then of the top, one at a time,
and then every project check. Against release-6 the spine's SET_FREE counts pictures per port and
channel, the frame-store write port's and the level ports' last flags follow their valid, BUFx4
joins the clock-trim cells, and the flows list the cells of every repair for the hold-buffer share
(``spine-fix.rst``). The slice's RTL and layout commands did not change, and its sign-off figures
are release-6's to the last digit. The top's final DEF is byte for byte that of run spine-fix-2.
The picture, ``make report-top`` and ``make handoff HANDOFF_SLICE_RUN=release-7
HANDOFF_TOP_RUN=release-7 HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

=====================================  ========  ========
step                                   end       minutes
=====================================  ========  ========
start                                  18:07:09
slice to GDS                           18:10:49  3.5
slice sign-off (6 jobs), checks        18:38:44  28
slice views, top to the ECO, slice's   18:49:38  11
extraction
last ECO round, three extractions      19:13:18  23.5
top finish                             19:14:39  1.5
top sign-off (8 jobs)                  21:19:27  125
own checks                             21:25:59  6.5
=====================================  ========  ========

The whole run took 3 h 19 min. No other work ran beside the top's sign-off, which held 42 to 47 GB
of memory and up to 14 GB of swap.

The last line of the run was ``signoff PASS  every check``.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst slack at each level (sign-off's timing reports)::

    tbu_slice  setup/func/SS  +5.5 ps  u_cost.g_lane[7].u_qlane.square_low_6[0][0] -> dist_diff[31]
    tbu_slice  hold/func/FF   +2.4 ps  ing_data[154] -> u_ingress.in_beat[154]
    tbu        setup/func/SS  +5.3 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[140]
    tbu        hold/func/FF   +5.6 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[207]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``, and the recorded
figures in ``signoff.csv``. The DRC deck ran on 69 of the slice's 342 windows and on 496 of the top's
2,478, as sign-off draws them. Mutants: slice 28 of 30 and 20 of 20 (control), top 30 of 30 and 18
of 20, whose control survivors 92 and 110 are shown equal to the RTL by ``make proofs``
(``mutants.rst``). Coverage at the top: 1,547 of 1,551 lines and 682 of 685 branches. IR drop:
slice 0.76% (VDD) and 0.82% (VSS), top 1.97% and 1.97%, together 2.73% and 2.79%. The spine
synthesized to 68,260 cells in sign-off's count.

Project checks
--------------

::

    tap_spread     PASS  5.0 ps, gen_slice[2].u_slice late to gen_slice[0].u_slice early (limit 15)
    balance        PASS  spine mean 552.4 ps, slices' mean 554.4 ps, spine less slices -2.0 ps (limit 5 either way)
    insertion_max  PASS  583.6 ps at gen_slice[2].u_slice/u_writeback.lvl_data[46]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  50.3 ps, 533.4 at gen_slice[0].u_slice/u_writeback.read_tag$_DFF_P_/CLK to 583.6 (limit 120)
    balance        PASS  spine mean 348.6 ps, slices' mean 351.1 ps, spine less slices -2.5 ps (limit 5 either way)   (FF)
    setup_worst              PASS       2.53 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[41]$_DFFE_PP_/D
    setup_window_fs_rd_data             4.68 ps  least, median 15.68 ps over 512 ports
    setup_window_fs_other_inputs        2.53 ps  least, median 8.92 ps over 9 ports
    hold_worst               PASS       3.65 ps  fs_rdreq_ready -> u_fs_exchange.u_request_stage.main_data[4]$_DFFE_PP_/D
    hold_window_fs_rd_data              6.14 ps  least, median 12.97 ps over 512 ports
    hold_window_fs_other_inputs         3.65 ps  least, median 12.98 ps over 9 ports
    slvt_share PASS  25.3% of 68396 cells (limit 28%)
    slvt_share PASS  10.6% of 97547 cells (limit 28%)
    hold_buffer_area PASS  4.09% (6446 cells, 410.25 um2; limit 7%; all lists and every delay cell)
    hold_buffer_area PASS  6.18% (15166 cells, 1013.67 um2; limit 7%; all lists and every delay cell)
    VDD  PASS  slice 0.762% + top 1.967% = 2.728% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.821% + top 1.968% = 2.789% (shares 1.0% and 2.0%, at most 3.0% in all)

The two ``slvt_share`` and ``hold_buffer_area`` lines are the slice's, then the top's. Every path
between the levels and of the run-state ring meets setup and hold flat (the hand-off report gives
them by hop and by slice).

Hold cells
----------

The share now counts every cell that a repair's list names and every delay cell in no list, by
its final master (``spine-fix.rst``). The hold lists alone give 1.29% at the slice and 3.66% at the
top. With the mixed lists (the setup repair after the tree and the global-route repair, which add
setup and hold cells together) and the delay cells outside any list, the shares judged are 4.09%
and 6.18%, under the 7% limit as upper bounds:

===========================================  ==============  ==============
cells counted (um2)                          slice           top
===========================================  ==============  ==============
hold lists                                   129.6           601.5
setup repair after the tree (mixed)          42.3            80.5
global-route repair (mixed)                  170.8           240.2
delay cells in no list                       67.6            91.4
judged                                       410.3 (4.09%)   1,013.7 (6.18%)
cell area                                    10,042.6        16,414.4
===========================================  ==============  ==============

The delay cells outside the lists (1,158 at the slice, 1,568 at the top) are HB1xp67 cells in LVT
and SLVT, which the placement and slew repairs use as buffers. The old count by instance name
(release-6's script) reads 2.54% and 4.73% on these layouts. The check was seen to fail on a list that names 2,523 more buffers (7.09%), on a
missing list, an empty one, a line without a master and an unknown master (``spine-fix.rst``).

The balance, view against sign-off
----------------------------------

===================================================  ===============  ===============
spine less slices (ps)                               SS               FF
===================================================  ===============  ===============
ECO's own pick, flow's extraction, after             -1.2             -0.8
last round 1, sign-off's extraction, before          -1.8             -2.4
last rounds 2 and 3, sign-off's extraction           -1.8             -2.4
``make clock-tree``, sign-off's wires, both levels   -2.0             -2.5
===================================================  ===============  ===============

The ECO picked BUFx6f on the trunk and BUFx4 on the spine, and neither last round changed them (the
gap was within the 3 ps band, and the best pair would have left 2.4 ps).

The frame-store windows
-----------------------

The first round set 187 inputs (450 cells), the second 6 inputs (1 cell). Least and median over the
ports (ps):

==================================  ================  ================  ================
                                    round 1, before   round 3 (view)    flat
==================================  ================  ================  ================
setup at SS, ``fs_rd_data``         -0.07 / 16.91     +5.12 / 16.12     +4.68 / 15.68
hold at FF, ``fs_rd_data``          +3.41 / 11.51     +5.48 / 12.31     +6.14 / 12.97
setup at SS, other inputs           +4.27 / 8.04      +2.97 / 9.36      +2.53 / 8.92
hold at FF, other inputs            +1.95 / 13.35     +2.99 / 12.32     +3.65 / 12.98
==================================  ================  ================  ================

Sign-off's top timing reads +5.3 ps of setup and +5.6 ps of hold at its worst ends, both at
``fs_wr_ready``, so every frame-store input keeps the 4.5 ps on both sides that the specification
asks at the top's sign-off, and the open item of release-6 is closed. The round's view reads the
other inputs 2 to 3 ps worse than sign-off does, since it counts the budgets from one reference
register for both corners. The narrowest window in the view is 6.37 ps at ``fs_rdreq_ready``,
under the 9 ps that 4.5 ps on each side needs there, and sign-off's picks of reference register
give it 5.6 ps or more of hold.

Flow reports
------------

The flow's report of the placed top misses setup by -10.46 ps at one end,
``u_ingress.gen_port[1].u_output_stage.main_data[228]``, which the repair after the tree closes; the
routed top's flow report reads +1.57 ps of setup and +5.23 ps of hold with no end below zero. The
routed slice's report reads -18.37 ps on 105 ``lvl_data`` outputs and -0.49 ps at ``run_out[3]``.
Both stand in ``signoff/pending`` with their figures and ends.

Hand-off
--------

``make handoff`` passed on this build, so no slice port group was over its share or bound in any
placement at SS or FF.

Not checked
-----------

The slice's layout was not compared cell by cell with release-6's; its sign-off figures, cell count
and clock figures are the same to the last digit. The per-input least of sign-off's own timing is
not printed by any report; the 5.3 and 5.6 ps above are sign-off's worst ends over all paths,
which bound every frame-store input from below.

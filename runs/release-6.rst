release-6: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of commit ``c7fb57b``
with an empty build folder, ran the whole sign-off of the slice and then of the top, one at a time,
and then every project check. Against release-5 the ECO's own trim pick no longer aims at an
offset, and a last ECO round on sign-off's extraction (``make eco-final-top``, ``final-eco.rst``)
picks the clock trims again and shares each frame-store input's window between setup and hold.
The slice's flow did not change (two comments in its constraints did), and its sign-off figures
are release-5's to the last digit. The picture and ``make handoff HANDOFF_SLICE_RUN=release-6
HANDOFF_TOP_RUN=release-6 HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

=====================================  ========  ========
step                                   end       minutes
=====================================  ========  ========
start                                  04:55:49
slice to GDS                           04:58:42  3
slice sign-off (6 jobs), checks        05:23:07  24.5
slice views, top to the ECO, slice's   05:33:38  10.5
extraction
last ECO round, three extractions      05:52:00  18.5
top finish                             05:53:23  1.5
top sign-off (8 jobs)                  08:09:45  136.5
own checks                             08:13:51  4
=====================================  ========  ========

The top's sign-off took 136 minutes against 71 in release-4 and 112 in release-5. A trial of the
last ECO round on a copy of release-5's build ran beside it until 05:35 only; its DRC took 90
minutes and the equivalence of the netlist with the RTL 65.

The last line of the run was ``signoff PASS  every check``.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst slack at each level (sign-off's timing reports)::

    tbu_slice  setup/func/SS  +5.532 ps
    tbu_slice  hold/func/FF   +2.392 ps
    tbu        setup/func/SS  +6.226 ps  fs_wr_ready
    tbu        hold/func/FF   +4.466 ps  fs_rd_data[455] to u_fs_exchange.u_read_stage.main_data[455]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``, and the recorded
figures in ``signoff.csv``. The DRC deck ran on 69 of the slice's 342 windows and on 496 of the top's
2,478, as sign-off draws them. Mutants: slice 28 of 30 and 20 of 20 (control), top 30 of 30 and 18
of 20. IR drop: slice 0.76% (VDD) and 0.82% (VSS), top 1.97% and 1.97%, together 2.73% and 2.79%.

Project checks
--------------

::

    tap_spread     PASS  3.8 ps, gen_slice[3].u_slice late to gen_slice[1].u_slice early (limit 15)
    balance        PASS  spine mean 576.2 ps, slices' mean 573.5 ps, spine less slices +2.6 ps (limit 5 either way)
    insertion_max  PASS  603.6 ps at u_fs_exchange.buffer_data[2][847]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  50.5 ps, 553.1 at gen_slice[1].u_slice/u_writeback.read_tag$_DFF_P_/CLK to 603.6 (limit 120)
    balance        PASS  spine mean 363.7 ps, slices' mean 360.9 ps, spine less slices +2.8 ps (limit 5 either way)   (FF)
    setup_worst              PASS       5.49 ps  gen_slice[1].u_slice/u_cost.g_lane[7].u_qlane.square_low_6[0][0]$_DFFE_PP_/QN -> ...dist_diff[31]$_DFFE_PP_/D
    setup_window_fs_rd_data             7.32 ps  least, median 16.54 ps over 512 ports
    setup_window_fs_other_inputs        6.74 ps  least, median 11.20 ps over 9 ports
    hold_worst               PASS       2.71 ps  fs_rd_data[455] -> u_fs_exchange.u_read_stage.main_data[455]$_DFFE_PP_/D
    hold_window_fs_rd_data              2.71 ps  least, median 8.06 ps over 512 ports
    hold_window_fs_other_inputs         3.03 ps  least, median 10.50 ps over 9 ports
    slvt_share PASS  9.1% of 92642 cells (limit 28%)
    hold_buffer_area PASS  5.86% (13993 cells, 913.13 um2; limit 7%)

Every path between the levels and of the run-state ring meets setup and hold flat (the hand-off
report below gives them by hop and by slice).

The balance, view against sign-off
----------------------------------

===================================================  ===============  ===============
spine less slices (ps)                               SS               FF
===================================================  ===============  ===============
ECO's own pick, flow's extraction, after             +0.4             -0.2
last round 1, sign-off's extraction, before          +2.6             +1.7
last round 1, expected after its pick                +1.4             +1.1
last round 2, sign-off's extraction of that route    +2.8             +2.8
last round 3, after round 2's one cell               +2.8             +2.8
``make clock-tree``, sign-off's wires, both levels   +2.6             +2.8
===================================================  ===============  ===============

The round's view and the flat report agree within 0.2 ps. The first round's pick was the one of
final-eco-1 (trunk trim BUFx8, spine trim BUFx4f), and the route of the spine trim's net again
moved the gap by +1.4 and +1.7 ps. The gap was within the band already before the round, at +2.6
and +1.7 ps, and the round left it a little wider at FF. The first round has no band, since it
starts from the ECO's pick on the flow's extraction, which can lie anywhere; a band there as well
would have kept release-6's trims (not changed in this release). The second round kept the trims
(the best pair would have left 2.8 ps).

The frame-store windows
-----------------------

The first round set 239 inputs (498 cells), the second one (``fs_rd_data[406]``). Least and median
over the ports (ps):

==================================  ================  ================  ================
                                    round 1, before   round 3 (view)    sign-off, flat
==================================  ================  ================  ================
setup at SS, ``fs_rd_data``         +1.34 / 18.60     +7.54 / 16.76     +7.32 / 16.54
hold at FF, ``fs_rd_data``          +2.72 / 8.76      +4.99 / 10.34     +2.71 / 8.06
setup at SS, other inputs           +3.49 / 10.08     +6.96 / 11.42     +6.74 / 11.20
hold at FF, other inputs            +3.36 / 12.19     +5.31 / 12.78     +3.03 / 10.50
==================================  ================  ================  ================

Sign-off's top timing reads +6.23 ps of setup (``fs_wr_ready``) and +4.47 ps of hold at
``fs_rd_data[455]``, where the view read +4.99 ps. The specification asks 4.5 ps on both sides at
the top's sign-off, so that bit is 0.03 ps short of the rule, though flat timing passes it by
+2.71 ps at this balance. Its window is 13.97 ps (round 3's view), and its hold cells were already
the slowest of their kind (its setup side keeps 8.98 ps), so the round could not move it further
without inserting a cell, which it does not do. The item stands in ``signoff/pending``.

Hand-off
--------

``make handoff`` passed on this build, so no slice port group was over its share or bound in any
placement at SS or FF.

Flat timing's new window lines were seen to fail once on a bad input: on release-6's layout, with
the frame-store inputs' two ``set_input_delay`` lines taken out of a copy of the constraints,
``make flat-timing-slow`` printed ``setup_window_fs_rd_data  FAIL  no timed path from
fs_rd_data[511]`` and the like for all 521 inputs and failed.

Not checked
-----------

The slice's layout was not compared cell by cell with release-5's; its sign-off figures, cell count
and clock figures are the same to the last digit. The 4.5 ps rule on the frame-store inputs has no
script of its own; the figure above is read from sign-off's hold report.

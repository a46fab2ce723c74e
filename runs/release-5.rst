release-5: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of commit ``bd01f7d``
with an empty build folder, ran the whole sign-off of the slice and then of the top, one at a time,
and then every project check, each even after one had failed. Against release-4 the top's stages
and ECO repair against a budget model of the slice, which makes each port arc at least as hard as
the slice's port budgets, the ECO aims its clock-balance pick at the gap that sign-off's extraction
reads, and the hand-off report holds each corner to its own bounds and fails on a row that is over
(``budget-model.rst``). The slice's flow and constraints did not change (its view sessions now also
write the middle mean), and its sign-off figures are release-4's. The picture, the floorplan rules and ``make handoff HANDOFF_SLICE_RUN=release-5
HANDOFF_TOP_RUN=release-5 HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

An earlier whole run of ``4aa8eb1`` was stopped after two minutes, when the review of the budget
model found that it counted from the wrong slice mean (review L1).

=================================  ========  ========
step                               end       minutes
=================================  ========  ========
start                              00:46:21
slice to GDS                       00:49:11  3
slice sign-off (6 jobs), checks    01:12:44  23.5
slice views, top to GDS            01:19:14  6.5
top sign-off (8 jobs)              03:11:43  112.5
own checks                         03:16:36  5
=================================  ========  ========

The top's sign-off took 112 minutes against 71 in release-4, because a CI rehearsal and trial
builds ran beside it for the first half hour and left the machine short of memory.

The last line of the run was ``signoff FAIL  clock-tree-slow, flat-timing-fast``. Every other check
ran and passed.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` had nothing to compare beside the clean clone, and CI compares it. The worst slack at each
level (sign-off's timing reports)::

    tbu_slice  setup/func/SS  +5.532 ps
    tbu_slice  hold/func/FF   +2.392 ps  ing_data[154] to u_ingress.in_beat[154]
    tbu        setup/func/SS  +0.702 ps  fs_rd_data[69] to u_fs_exchange.u_read_stage.spare_data[69]
    tbu        hold/func/FF   +3.489 ps  fs_rd_data[510] to u_fs_exchange.u_read_stage.spare_data[510]

The full check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``, and the recorded
figures in ``signoff.csv``. The DRC deck ran on 69 of the slice's 342 windows and on 496 of the top's
2,478, as sign-off draws them. Mutants: slice 28 of 30 and 20 of 20 (control), top 30 of 30 and 18
of 20. IR drop: slice 0.76% (VDD) and 0.82% (VSS), top 1.97% and 1.97%, together 2.73% and 2.79%.

Project checks
--------------

::

    tap_spread     PASS  3.8 ps, gen_slice[3].u_slice late to gen_slice[1].u_slice early (limit 15)
    balance        FAIL  spine mean 572.3 ps, slices' mean 565.9 ps, spine less slices +6.4 ps (limit 5 either way)
    insertion_max  PASS  599.5 ps at u_fs_exchange.buffer_data[2][847]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  54.0 ps, 545.5 at gen_slice[1].u_slice/u_writeback.read_tag$_DFF_P_/CLK to 599.5 (limit 120)
    balance        PASS  spine mean 362.9 ps, slices' mean 358.4 ps, spine less slices +4.5 ps (limit 5 either way)   (FF)
    setup_worst    PASS       4.43 ps  fs_rd_data[69] -> u_fs_exchange.u_read_stage.spare_data[69]$_DFFE_PP_/D
    hold_worst     FAIL      -0.32 ps  fs_rd_data[510] -> u_fs_exchange.u_read_stage.spare_data[510]$_DFFE_PP_/D
    slvt_share PASS  8.8% of 92612 cells (limit 28%)
    hold_buffer_area PASS  5.84% (13963 cells, 909.05 um2; limit 7%)

Flat setup now passes (+4.43 ps, release-4: -1.60 ps), and flat hold misses by 0.32 ps on the same
frame-store input whose hold the top signs off at +3.49 ps. Both come from the balance. The ECO
aimed its trim pick at the gap that release-4's sign-off extraction had read below its own view,
3.6 ps at SS and 4.1 ps at FF, and expected +0.5 and -1.5 ps at sign-off. Sign-off read +6.4 and
+4.5 ps: this time its extraction read the gap 2.3 and 1.9 ps above the ECO's view, where release-4's
read it below, so the aim moved the gap the wrong way by about 6 ps. With the spine's registers
later than the slices', flat timing counts the top's port budgets from an earlier reference than
the top does, which helps setup and costs hold on the top's inputs. The frame-store inputs have
13 to 24 ps of window at the least (``budget-model.rst``), so a reference move of this size decides
the result. The ECO's repairs and routes after the pick also move the clock, which the pick cannot
see. Both items stay in ``signoff/pending``; the next step is to pick the trims after the ECO's last
route, on sign-off's extraction, and route their nets again.

Hand-off
--------

``make handoff`` passed on this build, so no slice port group was over its share or bound in any
placement at SS or FF. The report and the manifest name the commit that ``make signoff`` recorded
before it built::

    TBU timing at hand-off: slice run release-5, top run release-5, commit bd01f7d (recorded by make signoff before it built, build/checks/build_commit.txt)
    build commit bd01f7d: bd01f7df1f248c0cf2af19a3d2c28ec75ba00726, clean work tree (recorded by make signoff before it built, build/checks/build_commit.txt)

The least margins: setup share at SS +33.0 ps (``fsl_rd_data`` in MX, 472.0 ps against 505 ps),
hold bounds +25.4 ps on an input (``ing_param`` at FF) and +32.8 ps on an output (``fsl_fetch_tile``
at FF, bound 35 ps). The frame-store buses::

    bus                          setup top      flat  hold top      flat  worst flat setup
    fs_rd_data, port to exchange     +0.08     +4.43     +6.42     -0.32  fs_rd_data[69] -> u_fs_exchange.u_read_stage.spare_data[69]$_DFFE_PP_/D
    rows, exchange to slices        +96.11    +85.84    +82.74    +83.74  gen_bus[3].row_data_q[11]$_DFF_P_/QN -> gen_slice[3].u_slice/u_bufctl.rd_data_q[11]$_DFF_P_/D
    rows, slices to exchange        +75.70    +73.95    +96.26    +92.22  gen_slice[0].u_slice/u_writeback.fsl_wr_data[7]$_DFFE_PP_/QN -> gen_bus[0].u_write_stage.main_data[7]$_DFFE_PP_/D
    fs_wr_data, exchange to port    +25.60    +14.65    +39.07    +24.25  u_fs_exchange.u_write_stage.main_data[151]$_DFFE_PP_/QN -> fs_wr_data[151]

The "top" columns are the top with the slices' views on the flow's extraction, which reads setup
worse and hold better than sign-off (sign-off: +0.70 and +3.49 ps).

Not checked
-----------

The slice's layout was not compared cell by cell with release-4's; its sign-off figures, cell count
and clock figures are the same to the last digit.

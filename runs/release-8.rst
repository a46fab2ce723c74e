release-8: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of commit ``4f97238``
with an empty build folder, ran the whole sign-off of the slice and then of the top, one at a time,
and then every project check. Against release-7 the register block checks every parameter write
against the pictures in flight, the top bench has four new tests, and the last ECO round also sets
the buffers inside the cone of a frame-store input whose window is narrow (``write-check.rst``).
The slice's RTL and layout commands did not change. The top's final DEF is byte for byte that of run
write-check-2. The picture, ``make report-top`` and ``make handoff HANDOFF_SLICE_RUN=release-8
HANDOFF_TOP_RUN=release-8 HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

A build of commit ``4c29526`` had been started first and was stopped during the top's clock tree,
once flat timing of run write-check-1, whose layout it would have repeated, had failed hold.

========================================  ========  ========
step                                      end       minutes
========================================  ========  ========
start                                     02:42:39
slice to GDS                              02:46:09  3.5
slice sign-off (6 jobs), checks, views    03:13:46  27.5
top to the ECO, slice's extraction        03:24:53  11
last ECO round, three extractions         03:46:23  21.5
top finish                                03:46:43  0.5
top sign-off (8 jobs)                     05:25:44  99
own checks                                05:30:22  4.5
========================================  ========  ========

The whole run took 2 h 48 min. The top's sign-off held up to 46 GB of memory and 16 GB of swap. For
its first minutes the function checks of run write-check-2's build ran beside the slice's sign-off.

The last line of the run was ``signoff FAIL  signoff tbu``.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tbu (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's gate-level runs failed one bench run on both netlists, from every start::

    fail synth/test=malformed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 738: parameter of an unused channel (1a00): expected 00000000, got 00000e41
    fail final/test=malformed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 738: parameter of an unused channel (1a00): expected 00000000, got 00000496

The parameter table is not reset (interface, register map), and gate-level runs start from random
states. Since the write check, the malformed test's writes of channel 40 after its framing errors
end with ERROR, and the test compared the table with a shadow that assumed zeros. On the RTL, which
Verilator starts from zeros, it passed. Run with Verilator's random reset (seeds 1 to 3) the RTL
fails the same test with 30 errors. Commit ``69a9436`` reads the whole table after power-up and
starts the shadow from it. The RTL then passes with random reset, and all twelve runs pass.
``signoff run signoff/tbu.toml --only gatesim`` with that bench, on the build of run
write-check-2, whose synthesized netlist and final DEF are release-8's byte for byte, passed 24 of
24 items in 433 s. No whole sign-off of the top has run on that commit.

The worst slack at each level (sign-off's timing reports)::

    tbu_slice  setup/func/SS  +5.5 ps  u_cost.g_lane[7].u_qlane.square_low_6[0][0] -> dist_diff[31]
    tbu_slice  hold/func/FF   +2.4 ps  ing_data[154] -> u_ingress.in_beat[154]
    tbu        setup/func/SS  +1.7 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[351]
    tbu        hold/func/FF   +4.3 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[17]

The slice's figures are release-7's to the last digit, since its layout did not change. The full
check lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``, and the recorded figures in
``signoff.csv``. The DRC deck ran on 69 of the slice's 342 windows and on 496 of the top's 2,478, as
sign-off draws them. Mutants: top 30 of 30 and 18 of 20 (control), coverage 1,591 of 1,595 lines and
699 of 702 branches. Top IR drop 1.97% on each rail, together with the slice 2.73% (VDD) and 2.79%
(VSS). The spine synthesized to 69,325 cells in sign-off's count (68,260 in release-7).

Project checks
--------------

::

    reset_x    PASS  tbu, seed 1
    slvt_share PASS  9.7% of 97174 cells (limit 28%)
    hold_buffer_area PASS  5.86% (14393 cells, 970.77 um2; limit 7%; all lists and every delay cell)
    tap_spread     PASS  5.0 ps, gen_slice[2].u_slice late to gen_slice[0].u_slice early (limit 15)
    balance        PASS  spine mean 561.6 ps, slices' mean 559.9 ps, spine less slices +1.7 ps (limit 5 either way)
    insertion_max  PASS  589.2 ps at gen_slice[2].u_slice/u_writeback.lvl_data[46]$_DFFE_PP_/CLK (limit 650)
    skew           PASS  50.4 ps, 538.8 at gen_slice[0].u_slice/u_writeback.read_tag$_DFF_P_/CLK to 589.2 (limit 120)
    balance        PASS  spine mean 356.9 ps, slices' mean 355.8 ps, spine less slices +1.1 ps (limit 5 either way)   (FF)
    setup_worst              PASS       2.56 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[438]$_DFFE_PP_/D
    setup_window_fs_rd_data             7.08 ps  least, median 16.55 ps over 512 ports
    setup_window_fs_other_inputs        2.56 ps  least, median 13.40 ps over 9 ports
    hold_worst               PASS       1.73 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[317]$_DFFE_PP_/D
    hold_window_fs_rd_data              4.98 ps  least, median 9.67 ps over 512 ports
    hold_window_fs_other_inputs         1.73 ps  least, median 8.88 ps over 9 ports
    scan_shift PASS  tbu, 37 chains, seed 1
    VDD  PASS  slice 0.762% + top 1.967% = 2.728% (shares 1.0% and 2.0%, at most 3.0% in all)
    VSS  PASS  slice 0.821% + top 1.968% = 2.789% (shares 1.0% and 2.0%, at most 3.0% in all)

The slice's own checks gave release-7's lines. Every path between the levels and of the run-state
ring meets setup and hold flat, by 29.5 ps or more.

The frame-store windows
-----------------------

The last ECO round set 247 inputs (485 cells, 5 of them inside the cones of 11 ports) and then 6
(6 cells, 2 inside the cone of ``fs_wr_ready``). ``fs_wr_ready`` reaches 547 registers, and its
window is 3.07 ps in the round's view and 4.29 ps flat, so it cannot keep the 4.5 ps on each side
that the specification derives for flat timing at any balance within the limit. It passes at this
balance. The flow's own report of the final top reads ``main_data[438]`` at -1.52 ps on the flow's
extraction, which ``signoff/pending`` lists (``flow_setup_tbu_final``); CI's flow-slack check read
it as pending on run write-check-2's build, whose final DEF is this run's.

=====================================  ================  ================  ================
``fs_wr_ready`` (ps)                   round 1, before   round 3 (view)    flat
=====================================  ================  ================  ================
setup at SS                            +5.79             +1.55             +2.56
hold at FF                             -0.73             +1.52             +1.73
=====================================  ================  ================  ================


The parameter-write check
=========================

Release 1.6 still let a picture of a running channel be coded with more than one parameter set
when software updated the free set as the interface described. The register block wrote the table
whenever a write reached the core domain, and every header read its set again, so an update that
met the start of the next picture was read partly old and partly new. The top bench's new
``param_update_skew`` run (channel 5 in Y pictures of 40 steps, ports 1 to 3 held two and three
steps behind port 0, software reading CUR_PARITY0 and SET_FREE0 about 90 beats before port 0
reaches picture 3 and then writing all seven fields of set 0) showed it on the RTL of release 1.6
(commit ``641983e``)::

    parameter update skew: picture 3: 159 tiles (first band 0 step 1) coded with QSTEP_Y 14 (write 1) QRECIP_Y 4681 (write 2) ROUNDING 192 (write 5) LAMBDA 7 (write 6) BIAS 49272 (write 7)
    parameter update skew: picture 3: 1 tiles (first band 0 step 0) coded with QSTEP_Y 14 (write 1) QRECIP_Y 4681 (write 2) ROUNDING 79 (before) LAMBDA 45 (before) BIAS 11 (before)
    parameter update skew: 7 writes, 7 OKAY and 0 ERROR; 3 pictures, 1 of them coded with more than one state; 0 tiles matched no state

``param_update_short``  (three-step pictures, port 0 a step ahead, updates at random times) mixed 5
of 16 pictures with its default seed and 4 of 16 with seed 3 on the same RTL.

The check
---------

Ingress now keeps a registered vector of the 96 sets open to a write, and the register block
checks each table write against it and against the header in the commit stage, writes the table a
cycle later, and answers any other write with ERROR (commit ``053056d``). A header granted at cycle
G reads the table at G + 2, and a write checked at W lands at the end of W + 1. Headers granted up
to W - 3 are in the picture counts that the vector was built from, the one granted at W - 2 is in
the vector's commit term, the one granted at W - 1 is the header that the register block compares
itself, and every later one reads the table after the write. The interface's rule (Parameter sets)
states the conditions once.

A review of the first version found six cases (G1 to G6 in the review table). Two changed the RTL
before it was committed: a beat that breaks the tile framing can hide a header from the picture
counts, so ingress now closes every set from such a beat until the next core reset (G1), and a core
reset alone in mid-picture no longer opens both sets, since the interrupted picture's parity is
unknown. Only a unit reset opens them until the channel's first header (G4). The others are
documented limits: an idle channel keeps its last picture's set closed (G2), pictures no longer
than the skew leave no time for a write while the channel runs (G3), and an update of several
fields that meets the next picture is split by field, which the responses show (G5).

Tests
-----

Every table write at rest is now held to the rule by one model in the bench (picture counts per
port, headers read since each reset, framing breaks since the last core reset), and writes during
traffic are judged where no header of the channel can be in flight. Two more runs cover the review's
cases: ``framing_lock`` (a framing break closes every set until the next core reset, after which an
unused channel is open and a used one opens with its next picture) and ``param_update_reset`` (a
core reset alone in mid-picture keeps both sets closed until the channel's first header, and a unit
reset opens them). On the RTL before the check:

======================  ======================================================================
run                     first failure on the RTL of release 1.6
======================  ======================================================================
``param_update_skew``   picture 3 coded with two states of set 0 (above)
``param_update_short``  5 of 16 pictures mixed
``framing_lock``        write of channel 11 set 1 ended OKAY where the rule gives ERROR
``param_update_reset``  write of channel 19 set 0 after the core reset ended OKAY, rule ERROR
``latency_jump``        14 writes of channel 0 after a core reset ended OKAY, rule ERROR
``malformed``           writes of channel 40 after a framing break ended OKAY, rule ERROR
======================  ======================================================================

With the check every run of the top bench passes (Verilator, the twelve runs of the design
description, 18 s together, and seeds 3, 5, 7, 8, 11, 17 and 101 of the parameter runs). Of 126
writes in ``framing_lock`` and 84 in ``param_update_reset`` none was left unjudged. In
``param_switch`` 14 writes fall where a header may be in flight, and the bench holds them only to
ending OKAY, as before. ``make proofs`` passed on the new RTL: the three k-induction proofs end in a
proof and their faulty copies fail, and the picture-count mutant is proved equal again.

Sign-off's function checks on the work tree of ``3fd540b`` (``signoff run signoff/tbu.toml --only
lock,design,bench,mutants,coverage``) passed, with 29 of 30 mutants caught and 18 of 20 in control
logic. The one survivor outside control logic wrote every field's data of channel 4, set 0 into
its BIAS field as well. Every whole-set write of the bench wrote BIAS last, so the read-back saw the
right value. The malformed test's full-table write now writes each entry's fields in a shuffled
order and then in the reverse order (commit ``021453a``), and a scratch copy of the register block
with that mutation fails it::

    ERROR cycle 91829: after the core reset, round 0: channel 4 set 0 field 6 (1118): expected 0000edea, got 000097a6

The two control survivors are the skip-marker detection and slice 3's level-bank chip enable, the
same mutants as before (``mutants.rst``). Coverage stayed at the three points listed there.

Layout
------

Run write-check-1 took the new RTL through both flows from a clean build, before the release
build. The slice is unchanged. The spine synthesized to 69,329 cells in the flow's count. The placed
top meets setup (0.00 ps, no negative end), where release-7's missed by 10.46 ps at the
forced-refresh bit of port 1's output stage, so that pending row is gone. Global route read
-10.72 ps and -71 ps of TNS (release-7: -16.56 ps and -77 ps), and the first ECO brought the
routed top to +0.45 ps of setup and +1.00 ps of hold in its own view. The last ECO round left the
spine +1.9 ps (SS) and +1.2 ps (FF) after the slices, inside the 5 ps limit.

The flow's report of the final top reads two ends below zero, both behind ``fs_wr_ready``::

    negative_endpoint max -1.02 u_fs_exchange.u_write_stage.main_data[445]$_DFFE_PP_/D
    negative_endpoint max -0.31 u_fs_exchange.u_write_stage.main_data[438]$_DFFE_PP_/D

The last ECO round sets the frame-store inputs' delays on sign-off's extraction, and its view put
``fs_wr_ready``'s window at 3.12 ps (setup 2.15 ps, hold 0.97 ps), where release-7's narrowest was
6.37 ps. The flow's report reads its own extraction. Sign-off's timing of this layout (``signoff run
signoff/tbu.toml --only slack``) passed, with +3.0 ps of setup and +4.1 ps of hold at its worst
ends, both behind ``fs_wr_ready``. Flat timing on sign-off's extraction of both levels failed hold::

    hold_worst               FAIL      -0.13 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[317]$_DFFE_PP_/D
    setup_worst              PASS       2.87 ps  fs_wr_ready -> u_fs_exchange.u_write_stage.main_data[445]$_DFFE_PP_/D

The balance was +1.9 ps (SS) and +1.2 ps (FF), so the flat reference lay later than the top's,
and flat hold read 4.2 ps below sign-off's top hold at this input.

Why one input
-------------

``fs_wr_ready`` reaches 547 registers of the write stage. In the round's view on the routed top, its
worst hold end was an outlier, and its worst setup ends lay behind a shared hold buffer::

    hold  u_fs_exchange.u_write_stage.main_data[317]$_DFFE_PP_/D    setup  3.66  hold  0.97
    hold  u_fs_exchange.u_write_stage.main_data[17]$_DFFE_PP_/D     setup 15.48  hold  2.27
    setup u_fs_exchange.u_write_stage.main_data[445]$_DFFE_PP_/D    setup  2.15  hold 17.10
    setup u_fs_exchange.u_write_stage.main_data[351]$_DFFE_PP_/D    setup  2.68  hold 15.86

The path to ``main_data[317]`` ends in its own BUFx3 (SLVT) after the bit's AND-OR gate, and the one
to ``main_data[445]`` passes a BUFx2 hold buffer that serves 12 registers. The round's window step
swaps only the port buffer and the buffers right behind it, which move all 547 registers together,
so it could not widen the window. The round now also sets the buffers and delay cells inside the
cone of a port whose window is narrower than twice the margin, scored with the least slack of the
registers that each drives (commit ``1819651``). A first version that touched only a buffer driving
a single register (``main_data[317]``'s) gave 2.06 ps of setup and 1.34 ps of hold in the second
round's view, and was not taken further.

Run write-check-2 is the last ECO round and the finish of write-check-1's routed top again, with
that step:

==================================  ==================  ==================
``fs_wr_ready`` (ps)                write-check-1       write-check-2
==================================  ==================  ==================
round 2, view, after the windows    +2.05 / +1.02       +1.78 / +1.43
round 3, view                       +2.15 / +0.97       +1.55 / +1.52
flat, setup at SS / hold at FF      +2.87 / -0.13       +2.56 / +1.73
flow's final report, setup at SS    -1.02               -1.52
==================================  ==================  ==================

The step touched 11 ports in the first round and one in the second, in 10 s and 7 s. The first
round changed 485 cells and the second 6, and the router left no violation. The flow's final report
reads ``main_data[438]`` 1.52 ps short on the flow's own extraction, which ``signoff/pending``
lists. ``fs_wr_ready`` keeps less than the 4.5 ps on each side that the specification derives for
flat timing at any balance within the limit (Frame-store input windows), since its window is under
9 ps, and flat timing passes at this layout's balance.

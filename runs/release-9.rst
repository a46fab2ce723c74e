release-9: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--record`` built both levels from a fresh clone of commit ``b7e3015``
with an empty build folder, ran the whole sign-off of the slice and then of the top, and then every
project check. Against release-8 the top bench's malformed test starts from the parameter table as
it reads (``69a9436``), and the open item ``tbu:gatesim`` is gone. Both final DEFs and the top's
synthesized netlist are release-8's byte for byte. The whole run took 2 h 52 min. The picture,
``make report-top`` and ``make handoff HANDOFF_SLICE_RUN=release-9 HANDOFF_TOP_RUN=release-9
HANDOFF_DOC=doc/integration.rst`` ran on the same build afterwards.

A first attempt, run release-9a, was the same command on commit ``dd93e96``. Its top sign-off
passed all 24 gate-level items, the malformed test included, and failed gatesim on the open item
alone::

    FAIL  gatesim      24 of 25 items passed, 1629 s
            fail pending/*: nothing fails under the pending row tbu:gatesim: remove the row

It was stopped after lvs, the row was removed (``b7e3015``), and release-9 ran.

Verdicts
--------

::

    SIGNOFF PASS tbu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tbu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff PASS  every check

Every figure of the sign-off reports and the project checks equals release-8's (``release-8.rst``):
top setup +1.7 ps and hold +4.3 ps at ``fs_wr_ready``, flat +2.56 / +1.73 ps, tap spread 5.0 ps,
balance +1.7 / +1.1 ps, insertion 589.2 ps, skew 50.4 ps, hold cells 5.86%, SLVT 9.7%, IR drop
2.73% (VDD) and 2.79% (VSS) for both levels together. The flow's own final reports still read
-1.52 ps at the top and -18.37 ps at the slice, both listed in ``signoff/pending``. The check
lists are in ``signoff-tbu_slice.txt`` and ``signoff-tbu.txt``.

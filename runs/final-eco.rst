The last ECO round on sign-off's extraction
===========================================

Release-5 left the clock balance 6.4 ps out at SS on sign-off's wires and flat hold 0.32 ps short,
though the ECO's own view had put the balance at +0.5 ps. Two things part that view from sign-off:
sign-off extracts the layout on its own, and the ECO routed hundreds of nets again after its pick.
The last ECO round (``flow/tbu/eco_final.tcl``, specification, Clock structure and Frame-store input
windows) works on sign-off's own SPEF of the routed top, and takes each slice's own mean arrival
from sign-off's extraction of the slice.

These two runs apply the round to layouts that were already routed and signed off, so that the
round's view can be set beside the flat report on the same wires, before and after. Final-eco-1
takes release-5's routed top. Final-eco-2 takes release-4's, whose placement and tree differ from
release-5's (release-4 predates the budget model). Both use release-5's slice, which is release-4's.
Each ran the first round on sign-off's extraction of the routed DEF, and then sign-off's extraction
again, sign-off's top timing and ``make clock-tree`` and ``make flat-timing`` on it. The round's
second pass ran on the first one's route. Neither run went through the flow's finish stage, which
adds nothing to the wires.

The view against the report
---------------------------

The slice's own mean came out 1.7 ps earlier at SS (245.7 against 247.4 ps) and 0.4 ps earlier at
FF on sign-off's extraction of the slice than in the view's session on the flow's extraction. With
it the round's view and the flat report agree before the pick::

    eco final 1: balance before, slow, spine mean 572.3 ps, slices' mean 565.7 ps, spine less slices +6.5 ps
    eco final 1: balance before, fast, spine mean 362.9 ps, slices' mean 358.3 ps, spine less slices +4.6 ps
    balance        FAIL  spine mean 572.3 ps, slices' mean 565.9 ps, spine less slices +6.4 ps (limit 5 either way)

(final-eco-1; the last line is release-5's sign-off report.) After the trims' nets were routed, the
view on the new extraction and the report again agreed within 0.2 ps, but both lay 1 to 2 ps from
what the pick expected. In final-eco-1 the spine trim went from a BUFx5 to a BUFx4f, and its net of
about 30 fF came out slower once routed again.

==========================  ======================  ======================  ======================
spine less slices (ps)      before, flat report     expected by the pick    after, flat report
==========================  ======================  ======================  ======================
final-eco-1, SS / FF        +6.4 / +4.5             +1.5 / +1.2             +3.0 / +3.2
final-eco-2, SS / FF        -2.7 / -4.0             -0.0 / -0.2             +0.8 / +0.6
==========================  ======================  ======================  ======================

In both the second pass kept the trims. In final-eco-1 the best pair would have left 2.4 ps against
3.2 ps, under the gain of 1 ps, and in final-eco-2 0.3 ps against 1.0 ps, within the band of 3 ps.
(Final-eco-1's second pass first ran before the band existed; the same pass in ``make eco-final-top``
on a copy of release-5's build gave the figures above and kept the trims.)

The frame-store windows
-----------------------

The round set 249 inputs in final-eco-1 (515 cells) and 140 in final-eco-2 (332 cells). Least and
median over the 512 ``fs_rd_data`` ports, and the least over the other nine inputs (ps):

=======================================  ===============  ===============  ===============  ===============
                                         final-eco-1      final-eco-1      final-eco-2      final-eco-2
                                         before           after            before           after
=======================================  ===============  ===============  ===============  ===============
top, setup at SS, ``fs_rd_data``         +0.92 / 18.55    +5.15 / 16.23    +0.41 / 18.51    +7.24 / 18.22
top, hold at FF, ``fs_rd_data``          +3.04 / 8.71     +5.59 / 10.36    +5.52 / 11.32    +7.03 / 11.42
top, other inputs, setup / hold          +3.21 / +3.36    +7.74 / +5.04    +1.91 / +6.45    +5.37 / +5.26
flat, setup at SS, ``fs_rd_data``        +4.43 / 22.06    +5.97 / 17.05    -1.60 / 16.51    +8.99 / 19.98
flat, hold at FF, ``fs_rd_data``         -0.32 / 5.36     +3.35 / 8.12     +7.15 / 12.94    +6.64 / 11.03
flat, other inputs, setup / hold         +6.72 / +0.01    +8.56 / +2.80    -0.10 / +8.08    +7.12 / +4.88
sign-off top, worst setup / hold         +0.70 / +3.49    +4.6 / +5.8      +1.3 / +5.8      +6.0 / +5.4
=======================================  ===============  ===============  ===============  ===============

The top's rows are the round's view (both corners in one session, sign-off's SPEF, before each
round's own route for "before", on the new extraction for "after"). Sign-off's worst slack of the
whole top was on frame-store inputs in every column. Flat timing met setup and hold in both runs
after the round, with the worst setup inside a slice (+5.49 ps) and the worst hold at ``fs_wr_ready``
(+2.80 ps, final-eco-1) and ``fs_rdreq_ready`` (+4.88 ps, final-eco-2).

Final-eco-1's ``fs_wr_ready`` keeps 2.80 ps of flat hold where the specification now asks every
frame-store bit for 4.5 ps at the top's sign-off. Its top hold, +5.04 ps in the view, sits near that,
and the balance of +3.2 ps at FF took 2 ps of it flat. The second round, which now sets again every
input that it reads under 6 ps, did not exist when these runs were made. Final-eco-2's second pass
ran with it and changed one cell, on ``fs_rdreq_ready``, which no extraction read afterwards.

On release-4's layout the spine was 4.0 ps early at FF, so flat timing's reference was later than
the top's and the frame-store inputs had hold to spare flat (+7.15 ps) and setup short (-1.60 ps).
The round moved the gap to +0.6 ps and the windows' margins to the middle, and hold flat fell by
0.5 ps while setup rose by 10.6 ps.

The whole stage, ``make eco-final-top`` with its three rounds, then ran on a copy of release-5's
build at commit ``c7fb57b``, in 38 minutes at four jobs beside another run. Its first round repeated
final-eco-1's to the last figure. The second round set one cell (``fs_rd_data[406]``, whose setup
went from 5.15 to 6.62 ps in its view) and kept the trims, and the third read +3.2 ps at both
corners, ``fs_rd_data`` at +6.62 ps of setup and +5.59 ps of hold and the other inputs at +7.74 and
+5.04 ps.

What was not run: the flow's finish stage and sign-off's other checks.

Clock balance: the spine's tree against the slices'
===================================================

Release-3 signed off both levels, but flat hold missed by 2.26 ps on ``fs_wr_ready`` and four slice
outputs needed holding 4 to 19 ps longer than the slice's minimum output delays promised. Both came
from one cause: the spine's flops were clocked 21.1 ps after the slices' at SS (means 504.8 and
483.8 ps) and 7.5 ps after at FF, where release-2 had them 4.9 ps apart. Flat timing counts the port
budgets from the mean over both levels, and the top alone from the mean over the spine, so a top
input's hold read worse flat by about the FF gap. A spine register that captures from a slice sat
later by the whole gap, so the slice had to hold its outputs longer.

Why the balance drifted
-----------------------

The post-tree step compared the means once, on the placement estimate, and could only add whole
BUFx4 stages of about 65 ps, kept where they brought the means closer. It took the slices' mean
midway between a slice's earliest and latest flop.

=========================  ==================  ==================  ==================
Release                    estimate (SS)       stage added         routed (SS)
=========================  ==================  ==================  ==================
release-2                  +34.2 ps            one, on the trunk   -4.9 ps
release-3                  +22.5 ps            none                +21.1 ps
=========================  ==================  ==================  ==================

Release-3's changes, above all the frame-store register slices, which added 511 spine flops under
the north pins, moved the estimate from +34.2 to +22.5 ps, under half a stage, so the stage went
away. On the routed layout
that stage had moved the taps by 40.2 ps (taps 262.6 to 265.1 ps in release-2, 222.4 to 224.6 ps in
release-3), not the 64.8 ps that the estimate gave it, because it drove the whole trunk, where the
estimate and the router part most. The spine's own mean also came 13.8 ps earlier (518.6 to
504.8 ps). Together: -4.9 + 40.2 - 13.8 = +21.5 ps, against the +21.1 measured. The midpoint read
the slices' mean 3.7 ps early as well (own latency 235.8 to 276.9 ps, mean 260.0 ps).

Method
------

* The slice's own mean flop arrival comes from its routed timing, written by each view session
  (``tbu_slice_CORNER.clock``, 10,678 flops, pin driven at no slew). The slew at the tap, about
  79 ps at SS and 67 ps at FF, adds 16.9 and 8.4 ps to every flop, which the view's clock tree
  table gives. On release-3 the corrected means (260.1 and 154.0 ps) met the flat report's (260.0
  and 154.2 ps).
* Two trim buffers on shared paths, ``htree_trim`` after the root on the trunk and ``spine_trim``
  after the head, each one of nine BUF cells (BUFx4f to BUFx24). The post-tree step reads each
  cell's effect at both corners and keeps the pair whose larger expected gap is smallest, adding a
  BUFx4 stage ahead of a trim where no pair comes within 1.5 ps and keeping it only if it helps.
* The expected gap is the estimate plus the estimate's error, measured in balance-1.
* The ECO picks the two cells again on the extracted wires before its repairs.
* ``make clock-tree`` prints both means and their difference at each corner and fails outside
  5 ps. On release-3's layout it fails::

      balance        FAIL  spine mean 504.8 ps, slices' mean 483.8 ps, spine less slices +21.1 ps (limit 5 either way)

Runs
----

Balance-1 to 3 rebuilt the top from the tree on release-3's placement and slice. Balance-4
synthesized and placed the top again, around slice-7 (the slice on the new minimum delays of the
specification's Slice port budgets, rebuilt from the tree), so it differs from balance-3 upstream
of the tree in both levels. Balance-5 rebuilt balance-4's placement from the tree around slice-10,
with 10 ps of hold in hand at the slices' inputs. Gaps are the spine's mean less the slices', late arrivals, in ps.

=========  =========================================  ===============  ===============  ===============
Run        trims (trunk, spine), stages               expected SS/FF   routed SS/FF     after ECO SS/FF
=========  =========================================  ===============  ===============  ===============
balance-1  BUFx4f, BUFx12f, one spine stage           +3.7 / +0.4      +27.5 / +17.8    (no ECO pick)
balance-2  BUFx5, BUFx12f                             -1.3 / -0.3      -3.2 / -0.8      (no ECO pick)
balance-3  as balance-2, ECO: spine trim BUFx6f       -1.3 / -0.3      -3.2 / -0.6      +0.3 / -0.1
balance-4  BUFx6f, BUFx5, two trunk stages            -0.1 / +0.2      -1.4 / -2.1      -1.4 / -2.6
balance-5  BUFx12, BUFx24, two trunk stages; ECO:     +0.1 / +0.1      -6.2 / -3.2      -0.5 / 0.0
           trunk trim BUFx12f
release-4  BUFx8, BUFx12f, one trunk stage; ECO:      +0.7 / +2.0      -7.5 / -1.0      -1.7 / -2.3
           BUFx24 and BUFx6f
=========  =========================================  ===============  ===============  ===============

Balance-1 had no error term, and the router built the trunk and the H 23.8 ps faster at SS and
17.4 ps faster at FF than the estimate, with a BUFx4f driving the trunk. With that error added the
estimate landed within 2.3 ps of the route in balance-2 and balance-4, though balance-4's spine tree
came out 23 ps slower on its new placement and needed two trunk stages. The ECO's pick in
balance-3 took the spine trim from BUFx12f to BUFx6f (+3.6 ps at SS, +0.8 ps at FF). In balance-4
no other pair was better than the routed one. In balance-5 the estimate missed by 6.3 ps at SS,
since the post-tree step had picked a BUFx12 for the trunk and a BUFx24 for the spine, cells
whose estimate error differs from balance-1's BUFx4f, and the ECO's pick brought it back to -0.5
and 0.0 ps. The routed figures of balance-1 and 2 are the flat clock report's on the flow's
extraction, and the others the ECO's own reading before its pick. The after-ECO figures are the
flat clock report's on the flow's extraction, except balance-5's, which the ECO read in its own
session (balance-3's ECO read +0.4 and +0.2 ps). Balance-3 and
balance-4 land within 1.7 ps of each other at SS and 2.5 ps at FF, and release-4, built from a
clean checkout of the final constraints, within 2.0 and 2.2 ps of both.

Three views of the same gap part by a few ps. Release-4's ECO read +0.9 and +0.1 ps after its pick,
timing the slices by their views (tap plus the slice's own mean at the tap's slew). The flat clock
report of the same layout on the flow's extraction read -1.7 and -2.3 ps, and on sign-off's
extraction, which make signoff's checks now use, -2.7 and -4.0 ps. The view-based means thus lie
about 2.5 ps above the flat ones, and sign-off's extraction puts the spine a further 1.0 ps (SS) and
1.7 ps (FF) earlier. All pass the 5 ps limit, but the FF figure used most of it, and the flat setup
miss of release-4 (``release-4.rst``) comes from this offset. Setting the ECO's pick against the
flat figure on sign-off's extraction, or by this measured offset, is the next step.

Skew across the hierarchy fell from 69.0 ps (release-3) to 46.0 ps (balance-3), 45.0 ps
(balance-4) and 51.4 ps (release-4, sign-off's extraction). The insertion delay to the latest flop
rose from 527.2 to 538.9, 581.3 and 583.3 ps (limit 650), since the trims and the stages add to
both trees, and in release-4 the latest flop is a slice's level register, which now sits one buffer
later on the slice's tree.

Slice outputs and flat timing
-----------------------------

On balance-3 the spine side of hold dropped by about the old gap: ``tsr_data`` needed 35.8 ps at
SS (release-3: 53.7), ``rfr_valid`` -0.6 (13.2 over a bound of 0), ``err_frame`` -14.2. The
minimum delays were derived again from these (Slice port budgets). Slice-7, rebuilt from the tree
on them, missed setup in sign-off's timing by 8.6 ps on ``lvl_ready`` into
``u_writeback.lvl_skid_data[48]`` (127 endpoints). Its data path took the same 137.9 ps as
release-3's worst ``lvl_ready`` path (+4.4 ps there), but its clock came through a leaf buffer with
one load, 10.2 ps before that endpoint's. The balanced top's spine side of
``lvl_ready`` is at most 417.0 ps, so its share went from 445 to 440 ps, and slice-8 meets setup by
+4.6 ps and hold by +2.5 ps in sign-off's timing.

A whole ``make signoff`` on those constraints (close-4) then synthesized and placed the slice anew,
since the ``lvl_ready`` budget enters both, and the slice missed setup by 10.7 ps on ``lvl_ready``
into ``u_writeback.lvl_skid_last`` (213 endpoints). The run was stopped after the slice. Its level
registers sat 13 ps before the slice's mean on the tree (236.7 against 249.7 ps, late arrivals),
being ungated, and the reference register and the capture register part by about 20 ps more of
OCV. Slice-9 rebuilt close-4's slice from the tree with one BUFx2 ahead of the 228 level registers
on each of their 20 leaf nets: ``lvl_ready`` then met by +10.2 ps and setup by +2.2 ps, but one
HB1 from the global-route stage's hold repair drove an SRAM data pin at 321.2 ps against its limit
of 320 ps. That repair runs after the stage's slew repair, so a hook after global route now repairs
slew with a 5% margin and writes the guides again. Slice-10, from global route, passed electrical
and slack in sign-off's timing (setup +2.7 ps, hold +4.8 ps).

On balance-4 no hold bound was over as the report then counted the slice's mean. One setup share
was: ``ing_param`` in R0 at 365.2 ps against 365. The design review of this change (K3) showed that
the report took the slice's mean at the slew of the slice's own clock driver, 12.5 to 12.9 ps at
SS and 6.7 to 7.1 ps at FF earlier than the slew at the taps gives. The report now adds that
shift, and release-4 is counted so.

Flat hold on balance-3 still missed by 2.80 ps at ``fs_wr_ready`` into
``u_write_stage.main_data[323]``. The ready reaches the enable multiplexers of the port registers by
two branches, the ready and its complement, and the faster branch missed hold with 40.8 ps of setup
left at its multiplexer pin, while the repair had put no cell there. The ECO now ends with a step
that gives each such end a delay cell on its own path. In balance-4 the flow's last figures were
+0.79 ps setup and +4.12 ps hold, and the step found no end to mend.

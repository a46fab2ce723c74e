The top against the slice budgets, and the frame-store input windows
====================================================================

Release-4 signed off both levels but left two items of the Hierarchy requirement open. One spine
side was over its share in the hand-off report (``fsl_rd_data`` in MX, 510.3 ps against 505 ps),
and flat setup missed by 1.60 ps on ``fs_rd_data[249]``, an input that the top itself met by only
1.26 ps. These runs rebuild the top from release-4's netlist and slice; nothing in the slice
changed.

The top honours the budgets
---------------------------

The top's repairs timed each crossing against the slice's view, which gives only what the slice
itself uses of the crossing, so a spine side was free to wander past its share wherever the slice
left room (502.1 to 562.0 ps for ``fsl_rd_data`` between balance-3 and balance-5). The top's stages,
ECO and final report now read a budget model of the slice (specification, How the top keeps the
budgets), and sign-off and the hand-off keep the real views. The model for SS and FF is written in
about a second from each view, its clock file and the slice's constraints::

    budget view: slow, 740 pins budgeted, 734 tightened (126015 table entries), mean 235.6 ps at no slew
    budget view: fast, 740 pins budgeted, 734 tightened (133400 table entries), mean 139.8 ps at no slew

The first fast model took ``fsl_fetch_tile``'s SS bound, because the constraints were evaluated in a
child interpreter that read ``SLICE_CORNER`` before it was set there. The model now sets the corner
inside that interpreter, and the fast model holds the tile to 35 ps.

Budget-1 is the top on the first model. A review then found that the model counted from the
slice's late mean over the late derate (235.6 ps at SS) rather than the mean midway between early
and late (227.9 ps), and that its output rows did not follow the load that the top puts on a slice
output (review L1 and L2). Release-5 is the top on the corrected model. Budget-4 takes budget-1's
placement, which the first model's placement repair made, and runs the corrected flow from the tree
on, so it differs from release-5 upstream of the tree. The thread count did not serve for that:
budget-2 ran budget-1's flow at 8 threads and came out with budget-1's placement and tree, and
budget-3 ran release-5's flow at 8 threads and came out with release-5's final layout, bit for bit;
budget-2 differs from budget-1 only in its ECO, which has the hold mend's fix. On the corrected model
both builds keep every group within its share and past its bound (hand-off timing sessions, flow's
extraction, top with the real views; release-5's from its hand-off report).

================================  ========================  ========================  ========================
least margin over the groups      release-4                 release-5                 budget-4
================================  ========================  ========================  ========================
setup share at SS (group)         -5.3 fsl_rd_data MX       +33.0 fsl_rd_data MX      +22.8 rfr_data
``fsl_rd_data`` in MX             510.3 ps                  472.0 ps                  437.1 ps
hold bound, inputs                +4.8 ing_data FF          +25.4 ing_param FF        +26.8 ing_param FF
hold bound, outputs               +3.1 ing_ready FF         +32.8 fsl_fetch_tile FF   +9.8 fsl_fetch_tile FF
over the share or bound           1                         0                         0
================================  ========================  ========================  ========================

Budget-1 and budget-2, on the first model, kept 24.2 and 40.2 ps of share and 20.1 and 26.8 ps past a
bound. At FF every spine side keeps more than 170 ps of its share.

The flow's final setup reads the model, so it includes the budgets: +7.33 ps in budget-1, +0.66 ps
in release-5 and +9.78 ps in budget-4. Top hold cells came to 5.52%, 5.84% and 5.61% of cell area
against 4.42% in release-4, since the inputs now keep their hold margin past the mean edge. On release-4's figures
the hand-off report now fails::

    timing_report FAIL  1 over the share or the bound, or untimed: fsl_rd_data setup in MX (margin -5.3 ps)

Frame-store input windows
-------------------------

The specification's table (Frame-store input windows) takes release-4's worst frame-store checks
apart. The capture registers sit within 1 ps of the reference register at both corners. The window
goes to on-chip variation on the two uncredited clock latencies (75.8 ps at SS, 46.4 ps at FF), and
the FF hold need of 60.7 ps is met with hold cells that cost about twice their FF delay at SS. Three
attempts went at that:

* **A clock lead for the read strip** (strip-1 to strip-4). The 1,039 read-stage registers and the
  line handshake got a clock head of their own, with delay stages and a trim to put them 25 ps ahead
  of the rest of the spine at FF, so that less hold delay would be needed. Unbuffered from the root
  the head's wire of some 370 um took 222 ps at FF once routed, and the strip came 128 ps late
  (strip-1). Beside the root the tree builder gave the strip a tree as deep as the spine's, 2.3 ps
  ahead (strip-2). With a buffered feed the strip came 22.4 ps ahead on the routed wires (strip-3),
  but the hold repairs before the route had padded the inputs against the estimated arrival, the
  balance ended 11.9 ps off at FF, and the widest window shrank (sum min 6.7 ps). With the write and
  request stages in the strip, 683 sinks, the lead was 8.9 ps (strip-4). Not kept.
* **Hold cells with a smaller SS-to-FF ratio** (holdcells-1): HB3 and HB4 barred and SLVT port hold
  cells, whose falls scale by 1.66 against up to 1.92. Not kept: the windows came out narrower.
* **Surplus hold cells taken out in the ECO** (trim-1). On budget-1 the inputs with the least setup
  kept 18 to 24 ps of hold at FF. The ECO's trim also took out buffers and port hold cells where the
  hold at their output, less their delay, kept the margin. It gave 54 cells a faster delay and took
  out 8, with no gain. Not kept.

Windows on the flow's extraction, top with the real views (ps; setup at SS plus hold at FF at each
port, least and median over ``fs_rd_data``, and the least on the other frame-store inputs):

==============  ===========  ===========  ===========  ===========  ===========  ===========
run             fs_rd_data   fs_rd_data   fs_rd_tag    fs_rd_valid  fs_wr_ready  fs_rdreq
                least        median                                              ready
==============  ===========  ===========  ===========  ===========  ===========  ===========
release-4       13.2         31.9         21.3         15.2         14.3         17.9
budget-1        21.2         35.7         32.1         42.2         13.4         19.6
budget-2        23.8         36.4         33.8         35.4         19.4         35.2
release-5       12.7         28.4         19.2         17.9         15.8         20.9
budget-4        19.8         34.8         29.0         33.1         21.8         23.5
strip-3         6.7          25.5         11.0         22.8         7.8          10.5
holdcells-1     14.8         30.9         20.3         28.1         11.1         19.7
trim-1          19.2         34.8         30.4         40.9         12.6         18.7
==============  ===========  ===========  ===========  ===========  ===========  ===========

The windows of one flow change by several ps between builds (budget-1, budget-2, budget-4 and
release-5: 12.7 to 23.8 ps at the least), and none of the three changes widened them beyond that.
What the ECO can set is the reference that flat timing counts from, through the balance. Its pick
now aims at the gap that sign-off's extraction reads, by the offset that release-4 showed. Budget-1's
ECO expected -1.4 ps at SS and +1.7 ps at FF at sign-off, release-5's +0.5 and -1.5 ps, but
release-5's sign-off read +6.4 and +4.5 ps (``release-5.rst``): the offset changed sign between the
two releases, and the aim moved the gap the wrong way.

Not checked
-----------

Only release-5 went through sign-off; the other runs' figures are the flow's and the hand-off
sessions'. The windows are on the flow's extraction, which reads setup up to 6.5 ps worse and hold
up to 2 ps better than sign-off's. The code of the three attempts is not in the repository.

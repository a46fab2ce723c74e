Top ECO: where the port budgets count from
==========================================

Release-1 missed setup at the top by 28.1 ps in sign-off, on 569 ends from
``fs_rd_data`` into the exchange's ``line_data``, while the flow's final
report showed -15.5 ps. The record of the integration trials
(``top-htree.rst``) put the gap down to sessions with two corners loaded.
That was wrong. The trials below, on release-1's own routed top before its
ECO, show what moves the figure.

Cause
-----

The port budgets count from the register that ``at_mean_arrival`` picks as
nearest the mean clock arrival, and it picks it when the constraints are
read. Every session of the flow after the clock tree read the constraints
before its wires were annotated: the tree step picks on placement estimates
and writes the pick into the stage's constraints, and the ECO read them ahead
of its own extraction. The same routed database, timed with the constraints
read before and after the extracted wires::

    session              reference register                       fs_rd_data[55]
                                                                  setup    hold
    both corners, before frame_error_q[0]                          -1.3    +20.9
    both corners, after  u_regs.table_q[61][77]                   -27.7    +38.9
    SS alone, before     u_ahb_bridge.core_address[10]            -31.0
    SS alone, after      u_fs_exchange.line_data[30]              -27.9
    FF alone, after      u_regs.table_q[51][66]                            +38.9

Read after the wires, two corners agree with one, and both agree with
sign-off (-28.1 ps). The ECO's pick sat 26 ps early, so it saw every port
path 26 ps too easy for setup and as much too hard for hold: it found 792
ends under the hold margin and put in 3,369 hold cells, most of them on the
frame-store inputs, which then missed setup.

Fixes and trials
----------------

All ECO trials start from release-1's routed top before its ECO
(``5_route_before_eco.odb``). Slack is from the ECO's last report (both
corners) and, where given, from a session of the slow corner alone with the
constraints read after the extracted wires.

eco-trial-1
    The ECO reads the constraints after its extraction. Before the repairs
    the top stands at -5.6 ps setup and +2.5 ps hold. The repairs end at
    -1.1 ps (-1.5 at SS alone), with 1,866 cells added, most of them hold
    cells that the hold repair adds from its estimated wires.
eco-trial-2
    As 1, and each hold cell on a path under the setup margin first takes the
    fastest HB cell that keeps 10 ps of hold at FF on its output (masters
    only, so the wires stay). 36 of 67 were trimmed, and the end was -1.1 ps.
eco-trial-3
    As 2, and the trim runs again on the extracted wires after the repairs,
    with the LVT registers that still end paths under the margin given their
    SLVT twin where hold allows. 288 hold cells and 55 registers changed, and
    the ECO ends at +2.8 ps setup and +9.0 ps hold. This is the committed
    ECO. The register change came from the last path of trial 2,
    ``fs_rd_tag[0]`` into ``line_ready``, whose SLVT twin gave it 5 ps.
eco-trial-4
    As 3, with every core port budget 22 ps tighter during the repairs (the
    flat miss below). The repairs got from -25.8 to -22.5 ps against the
    tighter budgets and ended at -5.8 ps on the real ones, worse than trial 3,
    so port paths have little left for sizing to take.

Two full flows tried changes before the ECO:

close-trial-6
    A hook after global route read the constraints again on the global-route
    wires, with the stage's own repairs replaced by the same repairs after
    it. The pick moved hold at global route by 1 ps (-20.1 to -19.2 ps), but
    the setup repair there took a different course and ended at -56.2 ps, and
    the ECO at -23.0 ps on the buses into slice 0. Not kept.
close-trial-8
    Copies of the output mux's select every 16 bits in ``tbu_port_fifo`` in
    place of every 64 (RTL), for the flat miss below. Global route ended at
    -88.1 ps on the buses into slice 3, and the ECO at -23.6 ps; flat, the
    frame-store outputs still missed by up to 15.1 ps. Not kept.

close-trial-7 is the committed flow (``cebcb67``), run in full on release-1's
slice. Sign-off's slack check alone on it::

    PASS  slack        36 of 36 items passed, 259 s
    figures: period_ns=0.6779 setup_slack_ns=0.005611 hold_slack_ns=0.00541

Flat timing
-----------

Flat timing on close-trial-7 misses setup on the frame-store outputs, by up to
12.5 ps (976 ps in all); every path between the levels meets setup (spine to
slice +6.2, slice to spine +7.5 ps) and hold passes (+7.4 ps). The reference
register differs between the views. At the top it lies in the spine's own
tree, and an output launched nearby gets credit for a long common clock
path. Flat, it lies near the mean of both levels' registers, mostly in a
slice, and shares only the trunk with the spine::

    fs_wr_data[382]          top (sign-off view)     flat
    reference register       u_fs_exchange...        gen_slice[2]...lambda_5[12]
    common-path credit       42.1                    20.1
    slack                    +8.7                    -12.5

The trials above did not close the gap (eco-trial-4, close-trial-8). Flat
timing stays in ``signoff/pending`` with this cause. A fix would give the
frame-store outputs more room at the top, for example registers placed at the
north edge with no logic after them.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - close-trial-7
   * - top setup, flow final report (ps)
     - -15.47
     - +1.95
   * - top setup, sign-off (ps)
     - -28.1
     - +5.6 (slack check alone)
   * - top hold, sign-off (ps)
     - +8.9
     - +5.4 (slack check alone)
   * - flat setup (ps)
     - -32.4 (fs_rd_data)
     - -12.5 (fs_wr_data)
   * - flat hold (ps)
     - +7.4
     - +7.4

Not checked here: the rest of sign-off on close-trial-7, which the closing run
covers.

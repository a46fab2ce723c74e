slice-6: the slice on its own port budgets
==========================================

The slice's constraints now give each port group the share of its crossing
that the TBU specification derives in section Slice port budgets, in place of
an even split. A slice placed and routed against those shares earlier had
missed its own share on six groups. Four changes close them, and the rest of
the slice is as in release-2.

* The rows (``fsl_rd_data``) take a minimum input delay of 55 ps in both
  modes. Their spine registers change no earlier than 78.8 ps after the
  slice's mean edge at FF, and with a minimum of 0 the rows carried about
  65 ps of hold cells, which cost them their setup share at SS. The sign-off
  configuration now lets the rows' minimum reach 58.8 ps and keeps every other
  input at 0.
* ``fsl_fetch_tile`` takes a minimum output delay for each corner (-60 ps at
  SS, -45 at TT, -40 at FF), from the spine's need there plus 20 ps. The TT
  need, 21.5 ps, was measured for this on the release-2 top with the slice's
  typical view. One value of -60 ps asked 24 ps more than needed at FF, and
  the hold cells for it pushed the group past its setup share at SS.
* Synthesis gives the level registers and their skid copies
  (``u_writeback.lvl_data``, ``u_writeback.lvl_skid_data``, 224 bits) no
  clock gate, since the 14 gates checked ``lvl_ready`` against their own
  earlier clock. The slice now has 619 gates for 9,488 bits.
* The flow's slack report reads the wires before the constraints, as sign-off
  does. Read after them, it counted the budgets from a register whose late
  arrival lay 8 ps past the mean's, and read the input groups of slice-6 8 ps
  worse (those of the earlier layout about 1 ps worse).

No change was made for the misses on ``ing_data`` (-0.57 ps) and
``fsl_fetch_ready`` (-0.12 ps). Read again with the corrected script, the
earlier layout meets them by +0.39 and +0.84 ps. On that layout the repair at global route had stalled on the rows and the clock gates
(24 ends, three attempts taken back), and ``ing_data[12]`` carried three delay
cells, 137 ps at SS, for a hold slack of +24.9 ps at FF.

The flow took 3 minutes 54 seconds with 4 threads from synthesis to GDS.

.. list-table:: Worst slack of the groups that missed, flow's report (ps)
   :header-rows: 1

   * - check
     - before, as first read
     - before, read again
     - slice-6, flow
     - slice-6, sign-off
   * - ``fsl_rd_data`` setup, SS
     - -10.63
     - -9.67
     - +19.31
     - +23.48
   * - ``fsl_rd_data`` hold, FF
     - -7.94
     - -4.31
     - +29.05
     - +28.85
   * - ``lvl_ready`` setup, SS
     - -4.44
     - -3.47
     - +3.97
     - +4.39
   * - ``ing_data`` setup, SS
     - -0.57
     - +0.39
     - +9.76
     - +10.72
   * - ``fsl_fetch_ready`` setup, SS
     - -0.12
     - +0.84
     - +12.65
     - +13.85
   * - ``fsl_fetch_tile`` hold, FF
     - -4.76 (-60)
     - -10.66 (-60)
     - +19.61 (-40)
     - +27.62 (-40)

The flow's report on slice-6 gives +1.23 ps of setup at SS and +5.41 ps of
hold at FF. Sign-off reads its input groups within 9 ps of the flow and its
output groups up to 37 ps better, which we have not traced.

A repair at global route aiming 8 ps past the period (``SETUP_SLACK_MARGIN``)
was tried on the same inputs and ended at -18.63 ps at SS, so it was not kept.

The whole sign-off run (``signoff run signoff/tbu_slice.toml -j 6``,
20 minutes) passed every check but ``record``:

::

    FAIL  record       14 of 15 items passed, 0 s
            fail synth_cells: 58739, recorded as 60839 (within 1.22e+03)
    SIGNOFF FAIL tbu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Synthesis against the new shares gives 3.5% fewer cells than against the even
split, as the earlier layout on the same shares did (58,670). The cause was
not traced. The recorded figures need a run with ``--record``, which was not
made.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2
     - slice-6
   * - setup / hold slack, sign-off (ps)
     - +4.4 / +7.0
     - +4.1 / +4.0
   * - synthesized cells
     - 60,839
     - 58,739
   * - cell area (um2)
     - 10,109
     - 10,025
   * - hold cells (own script)
     - 2.51%
     - 2.29%
   * - SLVT share (own script)
     - 24.3%
     - 25.7%
   * - wire length (um)
     - 415,259
     - 408,032
   * - power, workload (mW)
     - 133.9
     - 134.3

The project's own hold-buffer check fails on this layout, although the share
is 2.29% against the limit of 7%. The setup repair after detailed placement
found six input paths short of hold under the ideal clock, four into
``u_ingress.in_beat`` and two into the ring's ``run_in`` registers, and gave
them hold cells. Hold-named cells then already stand in the placed layout that
the check counts from (the earlier layout on the same shares had four). No
top was built around this slice.

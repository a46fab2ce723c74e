dontuse: don't-use cells in the final layouts
=============================================

Both levels pass a don't-use list to the layout flow (``SLICE_DONT_USE`` and
``TOP_DONT_USE``): the weak ``xp`` and ``x1p`` drives, ``DFFHQx4``,
``DFFLQx4`` and ``DFFASRHQN``, and the scan flops and clock gates
(``SDF*``, ``ICG*``). The scan flops and clock gates are on it only to keep
repair off them, since the scan swap and the clock gating of synthesis put
them in on purpose. Even so, the routed slice of slice-5 held 16,446 ``xp``
cells and the routed top of top-route-11 held 13,076.

Where they come from
--------------------

We counted the masters of every stage database of both builds and compared
each stage with the one before, instance by instance. Synthesis adds none,
and neither do the steps that load the list themselves (global placement,
resizing, the clock tree with its post-tree repair, global route); their
repairs take some of the cells out again. Three repairs run without the list,
because the stock flow sets it in each step's own script and these steps
have no such line:

* The floorplan step repairs setup before the scan swap. In the slice it
  found no violation, but at the top it changed 15,685 cells, among them
  11,893 ``INVx1`` to ``INVxp33``::

    repair_timing -setup_margin 0 -hold_margin 6 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0094] Found 3803 endpoints with setup violations.
    [INFO RSZ-0051] Resized 15685 instances: 13281 up, 0 up match, 0 down, 2404 VT

* Our setup repair after detailed placement (``flow/place_repair.tcl``)
  runs inside the stock detailed placement step. In the slice it added 2,459
  don't-use cells and resized 18,603 into them (6,229 ``INVx1`` to
  ``INVxp33``, 1,702 ``XOR2x2`` to ``XOR2xp5``, 507 scan flops to
  ``SDFHx4``). At the top it added 494 and resized 3,030 (491 ``BUFx2`` to
  ``HB1xp67``).
* The top's ECO stage (``flow/tbu/eco.tcl``) loads its own session. Its
  repairs added 1,448 ``HB1xp67`` and resized 1,190 cells into the list,
  1,180 of them buffers to ``HB1xp67`` and ``HB2xp67``, and they moved four
  scan flops to SLVT.

Fill is ``FILLERxp5`` as well, but it holds no logic and is placed on
purpose.

Fix
---

A one-line hook, ``flow/tbu_slice/dont_use.tcl``, sets the list from
``DONT_USE_CELLS`` and runs as ``PRE_FLOORPLAN_TCL`` and
``PRE_DETAIL_PLACE_TCL`` at both levels. The ECO stage sets the list after
reading its libraries, and ``eco-top`` passes it ``TOP_DONT_USE``. The
synthesis script needed no change.

The cell rule
-------------

The floorplan rules got a rule ``cells``. It fails on any instance whose
master the level's don't-use list matches, except the scan flops
``SDFHx1`` to ``SDFHx3`` of either threshold (the scan swap keeps the
threshold of the flop it replaces), the clock gate ``ICGx1`` LVT that
synthesis maps, and fill, decap and tap cells. It runs with the other rules
on the placed DEF (``make check-floorplan``), and alone on each level's
``6_final.def`` (``make check-dont-use``, ``CHECK_RULES=cells``), which
``make ci`` runs after the floorplan rules and ``make signoff`` runs with
each level's own checks. A repair that moves one of the passed scan flops or
clock gates to another threshold is not caught.

On the builds of slice-5 and top-route-11 it fails::

    cells              FAIL  16954 cells of the don't-use list (INVxp33_ASAP7_75t_L 5650 XOR2xp5_ASAP7_75t_L 2113 XNOR2xp5_ASAP7_75t_L 1820 NOR2xp33_ASAP7_75t_L 1014 INVxp67_ASAP7_75t_L 963), 10804 scan flops and clock gates that it names put in on purpose
    cells              FAIL  13140 cells of the don't-use list (INVxp33_ASAP7_75t_L 8176 HB1xp67_ASAP7_75t_L 2132 HB2xp67_ASAP7_75t_L 936 NAND2xp67_ASAP7_75t_L 312 OAI22xp33_ASAP7_75t_L 187), 26281 scan flops and clock gates that it names put in on purpose

and on the new builds it passes with 0 cells at both levels. Without
``CHECK_DONT_USE``, or with another ``CHECK_RULES``, the script stops with
exit code 2.

Runs
----

All runs went from synthesis to GDS in fresh folders with 4 threads, from
the sources of ``3817d62`` with and without the fix. Without it, both levels
came out identical to slice-5 and top-route-11 (dontuse-base-slice and
dontuse-base-top), so the flow repeats and every difference below comes from
the fix. dontuse-top reads the views of dontuse-slice. dontuse-top-b is the
same top on the views of slice-5, to tell the top's own change from the
slice's.

Don't-use cells per stage database, scan flops, clock gates and fill not
counted:

.. list-table::
   :header-rows: 1

   * - Stage
     - slice before
     - slice after
     - top before
     - top after
   * - ``1_synth``
     - 0
     - 0
     - 0
     - 0
   * - ``2_1_floorplan``
     - 0
     - 0
     - 13,069
     - 0
   * - ``3_4_place_resized``
     - 0
     - 0
     - 8,860
     - 0
   * - ``3_5_place_dp``
     - 20,486
     - 0
     - 11,946
     - 0
   * - ``4_1_cts``
     - 17,487
     - 0
     - 10,857
     - 0
   * - ``5_1_grt``
     - 16,954
     - 0
     - 10,509
     - 0
   * - ``5_route`` (after the ECO at the top)
     - 16,954
     - 0
     - 13,140
     - 0
   * - ``6_final``
     - 16,954
     - 0
     - 13,140
     - 0

Flow timing (``report-slice``, ``report-top``, extracted wires) and the own
checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-5
     - dontuse-slice
     - top-route-11
     - dontuse-top
     - dontuse-top-b
   * - setup, SS
     - +11.96 ps
     - +8.72 ps
     - +13.79 ps
     - -6.35 ps
     - +8.75 ps
   * - hold (FF at the slice, both corners at the top)
     - +5.78 ps
     - +6.36 ps
     - +9.07 ps
     - +9.09 ps
     - +5.84 ps
   * - cells, area
     - 68,690, 9,947.2 um2
     - 68,822, 10,222.9 um2
     -
     -
     -
   * - hold cells (own script, limit 7%)
     - 3.29%
     - 3.51%
     - 6.38%
     - 7.29%
     - 6.78%
   * - SLVT share (own script, limit 28%)
     - 18.1%
     - 25.8%
     - 13.1%
     - 13.1%
     - 14.2%
   * - slice flops' mean clock arrival, SS
     - 230.9 ps
     - 247.0 ps
     -
     -
     -

Every new layout routed with no router violation, and the floorplan rules
pass on the placements of dontuse-slice and dontuse-top.

Open
----

dontuse-top misses setup by 6.35 ps at two outputs of the frame-store
request port (``fs_rdreq_addr[13]``, and ``fs_wr_data[242]`` by 0.80 ps),
which ``ci-slack`` fails, and its hold cells reach 7.29% of cell area
against the limit of 7%. The slice's tree came out one level deeper (10
against 9), the slice's flops are clocked 16 ps later, and the top's
post-tree step matched the spine's tree to that (spine mean 460.8 against
440.8 ps). On the views of slice-5 the same top meets setup with 8.75 ps
and holds 6.78%, so the top's own repairs cost it about 5 ps of setup, 3 ps
of hold and 0.4 points of hold area, and the rest of the miss came with the
slice. We did not trace the output paths further. Every ``HB`` hold cell of
the library is an ``xp`` cell, so hold repair now uses ``BUF`` cells, and
the ECO stage's hold repair added 1,948 of them against 1,432 before.

In dontuse-top-b the hold check also reports one instance named
``hold22705`` in the placed layout, which it takes as a hold cell from
before repair. That was not looked into.

The floorplan step's repair moves plain flops to SLVT before the scan swap
(111 at the top), though synthesis keeps every flop LVT. The layout's list
does not name ``DFF*`` SLVT cells, so these pass the cell rule.

Hold buffers
------------

The ``HB`` cells are the kit's delay cells, and the platform's ``*xp*``
pattern bars them only because of their names. Both lists now spell out the
``xp`` cells by their first letters and leave ``HB1xp67`` to ``HB4xp67`` to
hold repair (``H?xp*`` still bars the half adder ``HAxp5``). The runs above
were made with the old lists, so their hold figures are the worst case; the
first layouts with the new lists are those of the top's clock-tree rework
(``top-htree.rst``).

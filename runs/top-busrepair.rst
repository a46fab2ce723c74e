Top global route: the buses into the slices
===========================================

Each slice takes its frame-store rows and write handshakes from stages in the spine (the row
register ``row_data_q`` and the fetch and write skid stages of ``gen_bus[N]``) and hands its
levels to the output merge's stages. The placer puts all of these beside the exchange, at the east
end of the spine strip (the row registers at x = 380 to 430 um) and in the east column, so the
buses of the west slices (0 and 3) run 350 to 400 um along the strip and those of the east slices
130 to 200 um. After the slice's own clock insertion a path into a slice has about 410 ps, of
which the launching flop takes 65 to 85 ps.

The runs table gives the end of global route as -17.9 ps for release-2 (the setup repair's last
row; the stage itself ended at -43.9 ps), and -56.2 and -88.1 ps for close-trial-6 and
close-trial-8, after small changes upstream. This record finds why the repair wanders there and
changes the flow so that its end holds still.

Cause
-----

The global-route stage runs a repair of slew and load on the new wires, then setup repair. On
release-2's tree (rerun as bus-trial-1, figures equal to release-2's) the first call added 6,865
buffers and setup repair began 355 ps down::

    [INFO RSZ-0038] Inserted 6865 buffers in 6469 nets.
       Iter   | Removed | Resized | Inserted | ...  |    WNS   |    TNS     |  Viol  |  Worst
            0 |       0 |       0 |        0 | ...  | -354.619 |   -74449.2 |    983 | gen_slice\[0\].u_slice/fsl_rd_data[55]

Nearly all of these buffers answer no limit. The place-and-route tool, without a sign-off aim,
still buffers nets into and over hardened blocks against crosstalk, and the buses
into the slices are such nets. A session of the slow corner on release-2's tree database shows
each step on its own:

=======================================  ===========  ===========================================
Step                                     Worst (ps)   Note
=======================================  ===========  ===========================================
placement estimates, end of tree step    -18.1        as the tree step saw it
global route                             -130.3       ``fsl_rd_data`` into slices 0 and 3
repair of slew and load                  -255.1       13,676 buffers, buffer delay 230 to 470 ps
same, crosstalk buffering off            -155.9       368 buffers
=======================================  ===========  ===========================================

The loss of 110 ps between the estimates and global route has two parts. The spine's flops come
34 ps later on global-route wires (mean 511.5 to 545.9 ps) while the slice pins move 5 ps, since
the tree step matches the spine's latency to the slices on estimates. The bus nets also carry 1.5
to 1.9 times the estimated load (29.6 against 16.9 fF on ``net22067``), because in the crowded
strip the router lays them partly on M2 and climbs to M7 to reach M6 tracks over the slices. A
fresh global route of the same database lays them a little differently, and on one tree the worst
path moved by 24 ps between two routes.

Setup repair on global-route wires then recovers mostly by sizing (in release-2 it resized 8,665
cells and kept no buffer). Started 300 to 360 ps down, it ends wherever its last pass stops, and in
the five runs below with the flow of release-2 the worst bus path ended between -43.9 and -91.8
ps.

Fix
---

The crosstalk buffering of the tool's repairs is turned off from global route on. The setting
lives with the tool's other options under ``tools/`` and the top's flow sources it before global
route (``PRE_GLOBAL_ROUTE_TCL`` in ``flow/tbu/backend.mk``). It stays in the database, so detailed
routing and the ECO keep it too. The Liberty and SDC limits of slew, capacitance and fanout are
still repaired. On the same tree the repair of slew and load then adds 371 buffers, setup repair
begins at -125.0 ps and ends at -9.2 ps, and the buses into the slices end between +3.1 and
+38.1 ps.

Trials not kept:

bus-trial-5 and bus-trial-6 (``r2-fix``, ``head-fix``, ``r2-fixn0``, ``head-fixn0``)
    The tree step itself timed on global-route wires. The post-tree hook routed globally before
    the latency match and its repairs, with the crosstalk buffering on (5) and off (6), each on
    the RTL of release-2 and of ``8a1e354``. On release-2's RTL the match found the spine 64 ps
    late on these wires, against 34 ps on estimates. Hold repair in the tree step added 9,400 and
    12,500 hold cells, about twice the 4,370 and 6,194 of the flow of release-2. With the
    buffering off, setup repair in the global-route stage still began 69 to 82 ps below where the
    tree step had ended, on a fresh route. The stage ended at -117.1 and -107.1 ps (5) and at
    -21.3 and -1.7 ps (6), 19.6 ps apart.
layer range on the bus nets
    M4 to M7 for the 10,227 nets from the slice pins through buffers and inverters to the first
    other gate, or for the 6,604 of them over 40 um, in a session on release-2's tree. Global route ended at -212.8 and
    -249.5 ps against -130.3 ps. The strip has too few tracks on M4 and M6 for them.

Runs
----

All runs stop after the global-route stage, with release-2's slice views. The worst bus path is
the worst setup slack at any data pin of a slice, read at the end of the stage by a report
script outside the repository. The stage end is the stage's worst setup slack at SS after its
last incremental route. The changes named are:

- the RTL of release-2 (``cebcb67``), the register slices on the frame-store ports
  (``4a41c0c`` to ``8a1e354``), or these with lines dropped by count at a core reset
  (``4bf359f``, taken at ``397efb1``);
- the repairs of close-trial-6 after global route, with the constraints read again;
- the frame-store port registers held in a strip under their pins, a floorplan step that is not
  yet part of the flow (``post_floorplan.tcl`` of the working tree).

Runs 1 to 4 and 12 use the flow of release-2, runs 7 to 10 and 13 the changed one. bus-trial-7,
9 and 13 take the tree of bus-trial-1, 3 and 12, since the change acts from global route on.
bus-trial-11 (``head-final``) repeats bus-trial-9 through ``make grt-top`` with the settings as
changed here and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run (``build/e-top/``)
     - RTL and change
     - Setup repair start (ps)
     - Worst bus path (ps)
     - Stage end (ps)
   * - bus-trial-1 (``r2-before-m``)
     - release-2
     - -354.6
     - -43.9 (slice 0)
     - -43.88
   * - bus-trial-2 (``r2-before-ct6``)
     - release-2, close-trial-6's repairs
     - -357.5
     - -56.2 (slice 0)
     - -56.18
   * - bus-trial-3 (``head-before-m``)
     - port register slices
     - -303.6
     - -65.0 (slice 0)
     - -64.96
   * - bus-trial-4 (``head-before-pf``)
     - port register slices, port strip
     - -297.6
     - -75.6 (slice 0)
     - -77.85
   * - bus-trial-7 (``r2-n0g-m``)
     - release-2
     - -125.0
     - +3.1 (slice 3)
     - -7.71
   * - bus-trial-8 (``r2-n0g-ct6``)
     - release-2, close-trial-6's repairs
     - -126.1
     - +2.8 (slice 3)
     - -9.03
   * - bus-trial-9 (``head-n0g-m``)
     - port register slices
     - -90.3
     - +0.2 (slice 0)
     - +0.21
   * - bus-trial-10 (``head-n0-pf``)
     - port register slices, port strip
     - -112.2
     - +14.6 (slice 3)
     - -32.63
   * - bus-trial-12 (``newhead-before``)
     - port register slices, lines dropped by count
     - -312.4
     - -91.8 (slice 3)
     - -91.81
   * - bus-trial-13 (``newhead-final``)
     - port register slices, lines dropped by count
     - -80.5
     - +2.6 (slice 3)
     - +0.42

Under close-trial-6's repairs the worst bus path moved by 12.3 ps before and 0.3 ps after, and the
stage end by 12.3 and 1.3 ps. Under the register slices on the frame-store ports it moved by 21.1
ps before and 2.9 ps after, and with the change at a core reset as well by 47.9 ps before and 0.5
ps after. After the change the stage end moved by up to 8.1 ps, because release-2's worst path
(``fs_rd_tag[0]`` to ``line_ready``) is one that the new RTL rebuilt, and both newer RTL versions
end at +0.21 and +0.42 ps.

With the port strip as well, the buses stay met (+14.6 ps) and the stage ends on the strip's own
paths (``u_fs_exchange.u_read_stage.main_data``, -32.6 ps), with 1,217 tracks of overflow against
97 without it. The RTL of ``397efb1`` overflows by about 1,080 tracks with either flow. Hold at
the end of the stage is the same before and after on the first two RTL versions (+7.83 and +7.92
ps) and +6.77 and +7.77 ps on the third, and the hold repair added the same number of cells within
3%.

Two changed runs went on through detailed routing and the ECO (``r2-n0g-full`` and
``head-n0g-full``). Neither had a router violation after either step::

    run                          ECO start (setup/hold)    ECO end (setup/hold)
    bus-trial-7, release-2 RTL   +0.76 / +2.50             +6.21 / +5.75
    bus-trial-9, port slices     +9.31 / -8.52             +15.00 / +9.23

Release-2's own ECO began at -5.62 ps and ended at +2.78 ps.

Not checked here are sign-off on any of these layouts and the finishing stage of the two routed
ones. With the buffering off, neither the flow nor sign-off judges crosstalk at the slice
inputs. The perturbations are the three changes above, not a sweep of seeds. The pictures
were not redrawn, and the hold cells' share of area was not checked against its limit.

slice-2: first placement of the full slice RTL
==============================================

The slice of commit ``174676b`` was synthesized (56,507 cells, 9,658
registers), floorplanned on the 170.10 x 159.84 um outline with scan flops
swapped in, and placed with 6 threads. Placement filled 63.7% of the rows.
Setup at the slow corner with ideal clocks missed by 94.5 ps (TNS -9.8 ns);
hold was met by 10.5 ps. The first placement of the slice, slice-1, on an
earlier working tree, had missed by 149.1 ps in the reciprocal multiply, which
was cut into two stages in the RTL before ``174676b``.

The worst paths are all inside the lanes, lane 5 worst::

  level_magnitude_3 -> rate_diff          -94.5 ps
  level_magnitude_3 (from magnitude_1)    -79.5 ps
  magnitude_1 (from the residual)         -78.1 ps

The worst path spends 200 ps in one ``FAx1`` driving 7.8 fF with a 277 ps
output slew, after three ``OA331x1`` in series. ``FAx1`` is the kit's only
full adder and is weak, and placement only repairs slew, not timing, so the
cell stays. The next runs try two fixes: keeping the full adder out of
synthesis, and rebalancing the rate difference between stages in the RTL.
Clock tree and routing were not run.

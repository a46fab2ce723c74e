slice-floorplan-1: SRAM columns with wire-only channels
=======================================================

Runs slice-fp-0 to slice-fp-6 took one netlist (55,780 cells, 9,029 um2 after
the scan swap) through floorplan, placement, clock tree and global route with
8 threads, each with a different slice floorplan. The last one was also routed
in detail.

Cause
-----

The earlier floorplan hung the SRAMs from the top edge in facing pairs (buffer
halves 0 and 1 around a 24 um channel, intra and temporal around two 17.8 um
channels) and left rows in the channels. Counting, on the placed slice of
slice-fp-0, the nets with a pin inside a channel and another outside it::

  channel x 17.80-41.80 (24.00 um)  873 nets cross the mouth (121 of them SRAM nets), 12886 stay inside; 873 tracks at 75%
  channel x 79.24-97.00 (17.76 um)  766 nets cross the mouth (359 of them SRAM nets),  6203 stay inside; 647 tracks at 75%
  channel x 134.44-152.30 (17.86 um) 721 nets cross the mouth (348 of them SRAM nets), 5790 stay inside; 651 tracks at 75%

Most of the nets at the mouths were not SRAM nets: the placer had filled the
channel rows with lane logic, about a third of the cells, and its nets had to
leave by the same mouth as the SRAMs'. Global route stopped with 8,558 tracks
of overflow, and the router named the buffer side: 1,076 nets had to leave the
area from x = 0 to 45.6 um, across which it counted 946 tracks.

Fix
---

Seven columns 84 um deep (buffer pair 2, pairs 0 and 1 facing, the two intra
parities facing, the two temporal parities facing), channels of 15.012 um that
are twice the 7.5 um row halo so they hold no rows, the same halo under the
columns, and the outline derived again for 62%. Facing columns carry the same
bits at the same height, so a level channel has 357 nets by the RTL instead of
524. On slice-fp-6 the mouths carry 273, 414, 363 and 377 nets against 546
tracks each, all SRAM nets.

Runs
----

==========  ===============  =======================================  ======  ===========  ============  ============
run         die (um)         arrangement                              rows    overflow,    overflow,     WNS at
                                                                      filled  first route  after repair  global route
==========  ===============  =======================================  ======  ===========  ============  ============
slice-fp-0  170.10 x 159.84  earlier floorplan                        63.2%   8,558        stopped       not reached
slice-fp-1  183.60 x 167.67  seven columns, pair 2 beside intra       63.0%   1            204           +6.6 ps
slice-fp-2  183.60 x 169.02  as slice-fp-1                            62.0%   2            55            +8.0 ps
slice-fp-3  183.60 x 169.02  pair 2 at the left edge                  62.0%   2            12            +8.8 ps
slice-fp-4  183.60 x 174.42  slice-fp-3 with a 7.5 um halo below      62.0%   0            2             +8.6 ps
slice-fp-5  183.60 x 174.42  slice-fp-4 from the flow settings        62.0%   0            2             +8.6 ps
slice-fp-6  183.60 x 174.42  slice-fp-5, stacked SRAMs 0.24 um apart  62.1%   0            1             +9.7 ps
==========  ===============  =======================================  ======  ===========  ============  ============

The overflow after repair counts the tracks by which gcell edges exceed the
router's 25% reserve after the repair steps' incremental routes. The router
reported free tracks on every one of those edges, and no congestion warning. Slack is at SS as the
flow reports it after global route.

Detailed route: slice-fp-5 ended with 3 violations, all M4 spacing where the
lower SRAM of a buffer column abuts the upper one (at y = 131.328 um, beside
the lowest pin of the upper SRAM). slice-fp-6 leaves 0.24 um between them and
routed with 0 violations.

Not checked
-----------

* Timing after detailed route was read only by a quick extraction at SS
  without OCV (setup +13.4 ps). Hold at FF, sign-off timing, IR drop, DRC and
  LVS were not run.
* The netlist is the one of the earlier back-end runs. The lane RTL of
  ``68650c4`` synthesizes to 9,823 um2 of cells after the scan swap, 8.8%
  more, so the committed outline adds 26 rows (183.60 x 181.44 um) to keep
  62%. That outline has not been routed in these runs.
* The floorplan rules check fails scan on the placed DEF (0 of 8 chains
  traced), as it also does on the earlier floorplan's placed DEF.

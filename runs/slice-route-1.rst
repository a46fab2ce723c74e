slice-route-1: the first slice does not route
=============================================

Runs slice-be-1 to slice-be-9 took the placed slice through scan stitching,
the clock tree, global route and one detailed route, with 8 threads. After
the clock tree (slice-be-4) setup was within 1.5 ps, hold was met with 3,947
hold cells (3.3% of cell area), and the tree's insertion delay was 259.7 to
290.3 ps with 30.6 ps of skew and 33.3 ps of slew at the registers.

Global route then overflowed by about 21,000 tracks, and setup fell to
-283 ps because of the detours. The detailed route stopped after ten rounds
with 18,572 violations (end-of-line keep-out and shorts on M2 to M4) and
unrouted nets. The router's own report names the cause::

  GRT-1285  967 nets must leave the channel between the second pair of
            level SRAMs (x 133 to 153 um) through its bottom mouth,
            against 699 tracks

The SRAMs hang from the top edge of the core in facing pairs, so each
channel carries the nets of two pin edges and has one mouth. The SRAMs block
M1 to M4 and the slice owns only M5 above them, so no net can leave a channel
over an SRAM. The buffer channel (24 um) peaked at 150% at its mouth. The
placement picture shows every channel filled with cells to the top.

No router setting moves nets out of a closed channel, so the fix belongs to
the floorplan: fewer pin edges a channel, wider channels, or channels with
two mouths. Until then the slice has no GDS, no views from a routed database
and no full sign-off run.

What else these runs showed:

* Hanging the SRAM clock pins on the register tree after the tree was built
  put them on leaves 10 to 127 um away, because nearly every flop sits behind
  a clock gate, and setup fell to -156 ps. The tree builder, left to clock the
  SRAMs itself, placed their arrivals at 243.8 to 253.0 ps, inside the flops'
  240.6 to 276.7 ps, so the pins stay on the tree.
* A non-default rule on every clock net overflowed global route by 20,272
  tracks; the rule now covers the trunk nets only.
* About 2,200 of the hold cells of slice-be-8 fix scan-in hold, where a link
  of the chain has about 0.4 ps of slack at zero skew.

slice-3: lane timing cuts and a setup repair after placement
=============================================================

Run slice-2 had missed setup by 94.5 ps at placement. With scan stitching
moved ahead of the main placement (so the chains are placed with the logic)
the same RTL missed by 149.1 ps. The placed paths showed four causes, each
fixed in the RTL of ``68650c4``:

* High-fanout registers in front of the multipliers: one rounding register
  fed 16 adders and each step bit 26 partial products, and the magnitude,
  level and error registers drove 12 to 17 product gates each. Placement
  spent 150 to 270 ps in buffer trees before the first gate. Each lane and
  candidate now has its own copies (about 870 flops).
* The rate of a level was a "last one wins" loop, which became a chain of
  OA331 cells ending in a weak full adder (276 ps of slew). It is now a
  parallel leading-one encode.
* Stage 1 had an adder that the saturation test did not need.
* Stage 8 summed eight lanes through five levels of full adders over long
  wires. The lane sum now spreads over stages 8 to 10, and the decision
  takes stage 11, so the refresh latency stays 14 cycles.

The placement step of the flow only sizes for slew and capacitance, so a
setup repair now runs on the legal placement (``place_repair.tcl``), without
threshold swaps, to leave SLVT room for the repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Repair after placement
     - WNS (ps)
     - TNS (ns)
     - Cells placed
     - SLVT
   * - slice-2 with stitching first
     - ``174676b``
     - no
     - -149.1
     - -23.7
     - 60,891
     - 15.7%
   * - slice-3 without repair
     - ``68650c4``
     - no
     - -128.1
     - -17.9
     - 69,507
     - 14.4%
   * - slice-3
     - ``68650c4``
     - yes
     - -11.8
     - -0.28
     - 71,567
     - 11.9%

Synthesis settings were measured and not kept. Keeping the full adder out of
synthesis cut TNS to -0.16 ns but added about 10,000 cells and 8.5 points of
row utilization. A lower SLVT price gave -120 ps. A higher effort improved
TNS but not WNS.

Two things are still open. The synthesized cell count moves between 55,000
and 66,000 with small RTL edits, so row utilization at the floorplan went
from 62.0% to 68.7% on this RTL. And the path from the writeback's buffer row
through the buffer controller's address arithmetic to the SRAM address pins
(50 ps of setup and a 10% derate on the SRAM's typical-only view) ranged from
-27 to -128 ps before repair. Hold, the clock tree and routing were not run
in slice-3.

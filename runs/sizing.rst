Sizing: first synthesis and LANES
=================================

The plan sets ``LANES`` to 7 or 8, whichever brings a slice nearest 70,000
cells, because fewer than 7 lanes cannot carry 36.10 G coefficients/s. We
synthesized the full slice at ``LANES = 8`` with the project's synthesis
script (slow corner, LVT with SLVT allowed, registers kept).

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Run
   * - tbu_slice
     - 8
     - 53,665
     - 9,649
     - slice-1 (working tree before ``174676b``)
   * - tbu_slice
     - 8
     - 56,507
     - 9,658
     - slice-2 (``174676b``)
   * - one lane (``slice_qlane``)
     - 1
     - 4,271
     - 506
     - lane synthesized alone, same script
   * - spine (``tbu`` with black-box slices)
     - 
     - 60,343
     - 24,868
     - top-1

A lane is about 4,300 cells, so ``LANES = 7`` would give about 52,000 cells,
further from 70,000 than the 56,500 of ``LANES = 8``. ``LANES`` stays 8, which
is also the planned value. The slice is 13,500 cells short of the working
target of 70,000 with every unit of the plan at full size, and we neither pad
nor cut the function to move it. The RTL builds only ``LANES = 8``; a 7-lane
gearbox is not built because sizing does not call for it. ``LANES = 7`` was
not synthesized, since its count follows from the lane count above.

The spine is twice its planned 30,000 cells. Its registers alone are 24,868:
the parameter table is 9,216 flops (48 channels, two sets of 96 bits), the
frame-store exchange about 7,100 (line buffers of 4,096 among them), ingress
alignment and look-ahead about 3,400, and the pipeline stages of the buses
along the spine about 1,900. That is 343 cells over the locked count of
60,000 for the top's own logic (itself twice the plan). Sign-off's size check
allows 1.5 times the locked count on a synthesized netlist, so the size check
is not at risk, but the spine is far from its plan and we list that.

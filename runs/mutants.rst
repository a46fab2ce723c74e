Mutants: survivors and the tests they led to
=============================================

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs every bench run on each. The first draws left the top bench at 24 of 30
(80%, under the 85% bar) and the slice bench at 26 of 30. Each survivor was
read, and a stimulus or check written from the interface specification was
added where the specification says what a user would see.

.. list-table::
   :header-rows: 1

   * - Bench
     - Before (all, control)
     - After (all, control)
   * - top (``tb/tbu_tb.sv``)
     - 24 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - slice (``tb/tbu_slice_tb.sv``)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20

What caught them: a check that no tile is read while one of its lines waits
to be written (buffer-controller slot state); core resets with one port 16
steps ahead (the alignment limit); a step of 63 with a reciprocal of 65535,
so the dequantizer's low product passes 65535 before the clamp; two channels
of different steps alternating under 40% output stalls (the writeback's
parameter skid); frame errors on port 0 (the split counters); a read-back of
all seven fields of every parameter set (the LAMBDA write); and, in the slice
bench, ``rfr_ready`` held low long enough to fill the flag queue.

Survivors left, with what was tried:

* Top, slice 2's refresh-flag queue guard stuck at 1. With ``ec_rfr_ready``
  low for 6,000 cycles the ports stop after about 12 entries with and
  without the mutant, so the spine stops the slice before its queue reaches
  the guard. Not proved unreachable.
* Top, control: skip-marker detection with the first bit stuck at 1. Beats
  with the other marker bits set and first clear, between tiles and while
  the ports align, did not catch it.
* Slice: ``ev_lslot`` select in the buffer read, and ``flush_all`` of the
  hint queue. The second needs wrong hints, which the interface allows but
  the slice bench's frame-store model cannot take yet (it expects every
  fetch to be written back). This is a gap in the slice bench.
* Slice: the preferred-pair choice of slot allocation, and, in control,
  ``push_second`` of the hint queue. Both change timing by about 1% with the
  same fetches and break no limit of the specification.

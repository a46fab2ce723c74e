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
     - First draw (all, control)
     - Second round (all, control)
     - Wrong hints and band 2 skips (all, control)
   * - top (``tb/tbu_tb.sv``)
     - 24 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - slice (``tb/tbu_slice_tb.sv``)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

The second-round figures are the draw with the benches as they stood before
the last changes (runs ``build/mut2/slice_before`` and ``build/mut2/top_before``),
and the last column is the draw with the new benches (``build/mut2/slice`` and
``build/mut2/top``). The frame-store port FIFO of the spine changed between the
two top runs, so three of the top's 50 mutants, all in ``tbu_port_fifo``, were
drawn afresh. They were caught in both runs, and the other 47 are the same
mutants. The top's control count of 18 differs from the 19 reported earlier
because the level-bank mutant below was set aside in the earlier run and
stayed undecided in these.

What caught them
----------------

Earlier rounds added a check that no tile is read while one of its lines
waits to be written (buffer-controller slot state), core resets with one port
16 steps ahead (the alignment limit), a step of 63 with a reciprocal of 65535,
so the dequantizer's low product passes 65535 before the clamp, two channels of
different steps alternating under 40% output stalls (the writeback's parameter
skid), frame errors on port 0 (the split counters), a read-back of all seven
fields of every parameter set (the LAMBDA write) and, in the slice bench,
``rfr_ready`` held low long enough to fill the flag queue.

Wrong prefetch hints (slice). The interface lets a header name the wrong next
tiles, and a wrong hint may cost time but never change a result. The two
``random`` runs now mislead the hints of about 15% of the tiles: next1 or both
withdrawn, a tile that the run never sends, the two hints swapped, the tile
itself, or a tile several steps later. The bench's frame store answers every
fetch in full, and the slice takes the rows of a fetch it no longer needs and
drops them. The model therefore no longer expects every fetch to be written
back. The write-back of a tile uses its latest fetch, and earlier fetches of
that tile since its last write-back count as unused. The run checks every
level and buffer row as before, fails a fetch of a tile whose written rows
have not landed or a write-back with no fetch behind it, and fails if no fetch
went unused, so the wrong hints are seen to take effect. Seed 5 reported 10
misled tiles and 11 unused fetches out of 59 fetches.

This caught mutant 16 (``flush_all`` held at 0 when next1 is withdrawn). The
slice stopped. In seed 6 tile 966148 reached beat 0, no fetch for it left, and
the watchdog ended the run after 20,000 idle cycles. The new checks were
also seen to fail on bad designs. Mutants 18, 25 and 103 wrote back a tile with
no fetch behind it, mutants 4, 25 and 99 left a written tile without its
landed report, and a scratch copy of ``slice_bufctl`` without the stale-tile
stall fetched tile 966148 before its written rows had landed (seed 6).

Band 2 skip markers (top). The ``one_tile`` run now ends with twelve pictures
of three steps in which band 2 has a tile at the first step and one-beat skip
markers at the other two, while the other bands send tiles. Slice 2 then runs
ahead of the refresh-flag coder, which takes one entry from each slice in
turn. With ``ec_rfr_ready`` held low for 4,000 cycles, port 2 stopped after 654
of its 1,560 beats and every output matched after release. With mutant 11
(slice 2's ``rfr_room`` held at 1) port 2 took 786 beats, the flag queue
overflowed, and the run failed::

   ERROR cycle 21963: rfr word: expected 2000000a, got 20000009
   ERROR cycle 25469: band 2 skipped TILES2 (0028): expected 0000002a, got 00000029

The earlier attempt held the flag output off with one-tile channels on every
port, where slice 2 cannot run ahead of the others. A first version of the new
case, with skip markers alone on band 2, let port 2 take 29 beats with the
mutant against 19 without it and still passed. A flag queue that holds only
skip entries gives the coder the same entries even when one is overwritten, so
the tile at each picture's first step is there to give the queue entries of
two kinds.

Survivors left
--------------

Slice, mutant 7, ``ev_lslot`` loaded on every cycle except a tile's first row.
This is equivalent. The level slot of ingress changes only at a tile start, and
no beat is issued in that cycle, so the mutated register takes the new slot
one cycle before the first row reaches the entry register and holds it there.
The cost stage reads ``ev_lslot`` only with the first row. A k-induction proof
(SymbiYosys, depth 12) of a miter of ``slice_ingress`` and two buffer-read
stages, the original and the mutant, with buffer control's outputs left free,
showed equal ``ev_lslot`` whenever ``ev_valid`` and ``ev_first`` are set. The
same miter with a faulty copy that skips the load on idle cycles and resets
to slot 3 fails at step 8 in bounded model checking. The miter was a scratch
file in the build folder and is not kept in the repository.

Slice, mutant 27, the preferred-pair choice of slot allocation, and mutant 101
(control), ``push_second`` raised with every tile start. Both change timing
only. Mutant 101 puts the starting tile into the second hint entry, where
beat 1 or beat 2 replaces it before its fetch can leave (the tile's own slot
still holds it), so no extra fetch is made. In the bench's runs the results
are the same and the run lengths differ by under 1% (``unequal_bands``, seed
11: 4,976 cycles, 4,942 with mutant 27 and 4,989 with mutant 101). A scratch copy of the bench with a
full-rate profile (no gaps or stalls, every TU temporal, 64 tiles) gave:

.. list-table::
   :header-rows: 1

   * - Frame-store latency
     - No mutant
     - Mutant 27
     - Mutant 101
   * - 8 cycles
     - 8,871 cycles
     - 8,901 cycles
     - 8,917 cycles
   * - 64 cycles
     - 8,927 cycles
     - 8,957 cycles
     - 8,973 cycles

That is about 140 cycles a tile with or without them, inside the 167-cycle
tile budget, so no limit of the specification separates them.

Top, control mutant 93, skip-marker detection with the first bit held at 1.
This is unobservable at the ports. ``head_marker`` is read in WAIT, where the
head always holds a beat with the first bit set, and in RUN only together with
``head_header``, which includes the first bit. The WAIT invariant was proved
by k-induction on ``tbu_ingress`` (SymbiYosys, depth 4) and fails at step 4 on
a copy that enters WAIT without the first bit. The remaining difference is the
forced bit sent with beats whose first bit is clear, and ``slice_ingress``
reads the parameter bus only at a tile start or a skip marker, both of which
have the first bit set.

Top, control mutant 97 in ``build/mut2/top_before`` and 98 in
``build/mut2/top``, slice 3's intra level-bank chip enable held on during
writeback. This adds SRAM reads whose data no output uses. The earlier
run set it aside under sign-off's rule for idle RAM pins, and in this run the
analysis did not finish, so it is listed as a survivor. No bench check can see
it.

Coverage of the slice bench (``build/mut2/slice``) is 913 of 916 lines and
405 of 406 branches. The lines not reached are the ``flush_second`` branch of
``slice_bufctl``. The second hint entry is always empty when beat 2 loads its
hint, because a tile start clears it and beat 1 either flushes the queue or
leaves the second entry alone, so no stimulus can reach that branch.

Both benches also run in the four-state simulator. The top bench's
``core_reset`` run failed there in its last port-skew round, because
``entry_beat`` read past the end of port 2's entry list, which gives X in four
states and 0 in two, and port 2 was never offered a beat. The loop now stops at
the end of the list. In two states the old limit lay past the last beat, where
the port driver stops anyway, so Verilator's results do not change. A seed does not give the same stimulus in
the two simulators (seed 5 of the slice's ``random`` run refreshed 18 tiles in
Verilator and 22 in the four-state simulator), most likely because the
language leaves the order of operands such as the two calls in
``pick(1, 3000) * (chance(50) ? 1 : -1)`` open. Every run of both benches
passes in each.

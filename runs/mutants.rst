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
     - Frame-store port slices (all, control)
   * - top (``tb/tbu_tb.sv``)
     - 24 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - slice (``tb/tbu_slice_tb.sv``)
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - not drawn again

The second-round figures are the draw with the benches as they stood before
the last changes (runs ``build/mut2/slice_before`` and ``build/mut2/top_before``),
and the last column is the draw with the new benches (``build/mut2/slice`` and
``build/mut2/top``). The frame-store port FIFO of the spine changed between the
two top runs, so three of the top's 50 mutants, all in ``tbu_port_fifo``, were
drawn afresh. They were caught in both runs, and the other 47 are the same
mutants. The top's control count of 18 differs from the 19 reported earlier
because the level-bank mutant below was set aside in the earlier run and
stayed undecided in these.

The last column is the top's draw after the spine's three frame-store ports
became register slices with a skid entry (``build/b-verif/signoff-top``). By
then the bench checked ``fs_rd_ready`` against a model of the port and its
two-line buffers, and it had four tests on the frame-store ports, which run
together as ``+test=fs_toggle,fs_write_hold,fs_port_reset,fs_read_reset``.
Sign-off allows twelve runs, so ``backpressure`` and ``unequal_bands`` now
share one run as well. Seven of the 50 mutants lie in the exchange and its
register slices, among them the read slice's ``main_free`` held at 0 (95),
and one more in the same register slice where it feeds a slice (9). All
eight were caught. Three mutants were proved to change no output and were
drawn again. The two control survivors are the ones below, as mutants 92
and 97. The same run covered 1,541 of 1,545 lines and 681 of 684 branches.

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
shows equal ``ev_lslot`` whenever ``ev_valid`` and ``ev_first`` are set. The
same miter with a faulty copy that skips the load on idle cycles and resets
to slot 3 fails at step 6 of the base case. The miter is
``formal/bufsub_lslot_miter.sby`` with ``formal/bufsub_lslot_miter.sv``, and
the mutant and the faulty copy are made from ``rtl/slice_bufsub.sv`` by
``formal/patches/bufsub_lslot_mutant.patch`` and
``formal/patches/bufsub_lslot_faulty.patch``. ``make proofs`` runs both. The
mutant keeps its number 7 in the draw after the hint queue change
(``build/so-a-slice``).

Slice, mutant 27 (also 27 after the hint queue change), the preferred-pair
choice of slot allocation held at 1, so that a tile takes the lowest free slot
whatever pair its turn calls for. This changes timing only. Control mutant
101, ``push_second`` raised with every tile start, was a survivor of the same
kind until the hint queue change below. It puts the starting tile into the
second hint entry, where beat 1 or beat 2 replaced it before its fetch could
leave (the tile's own slot still holds it), so no extra fetch was made. In the
bench's runs the results are the same and the run lengths differ by under 1%
(``unequal_bands``, seed 11: 4,976 cycles, 4,942 with mutant 27 and 4,989 with
mutant 101). A scratch copy of the bench with a full-rate profile (no gaps or
stalls, every TU temporal, 64 tiles) gave, before the hint queue change:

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
tile budget, so no limit of the specification separates them. The removed
branch never acts in the design, and the argument for that does not depend on
which slot a tile takes, so the first two columns hold after the change too.
The full-rate copy was not run again.

Mutant 101 relied on beat 2's flush of the second entry, which also released
the slot that the entry had been given in the meantime. Without that flush,
beat 2 pushes its hint over the entry and the slot is never released. The
draw after the change (``build/so-a-slice``) caught it in ``unequal_bands``,
seed 11::

   ERROR cycle 21050: watchdog: 518 beats of 3749 taken, 3200 lvl, 3200 wr, 81 tsr, 58 rfr, 58 tokens left
   ERROR cycle 21050: 2 fetched tiles were never written back and landed

Top, control mutant 93, skip-marker detection with the first bit held at 1.
This is unobservable at the ports. ``head_marker`` is read in WAIT, where the
head always holds a beat with the first bit set, and in RUN only together with
``head_header``, which includes the first bit. The WAIT invariant was proved
by k-induction on ``tbu_ingress`` (SymbiYosys, depth 4) and fails at step 4 on
a copy that enters WAIT without the first bit. The remaining difference is the
forced bit sent with beats whose first bit is clear, and ``slice_ingress``
reads the parameter bus only at a tile start or a skip marker, both of which
have the first bit set. The proof is ``formal/ingress_wait_head.sby`` with
``formal/ingress_wait_head.sv``, and the faulty copy is made by
``formal/patches/tbu_ingress_wait_any.patch``; ``make proofs`` runs both. The
number 93 is from the top's last draw. After the hint queue change the top
was run with its bench only (``build/so-a-top``, 16 of 16 items passed), so
its mutants were not drawn again. In the draw after the frame-store port
change it is mutant 92, and sign-off's own proof of it stopped undecided.
``tbu_ingress`` did not change, and both tasks of
``formal/ingress_wait_head.sby`` were run again on that RTL: the design task
ends in a proof by k-induction and the faulty copy fails at step 4.

Top, control mutant 97 in ``build/mut2/top_before`` and 98 in
``build/mut2/top``, slice 3's intra level-bank chip enable held on during
writeback. This adds SRAM reads whose data no output uses. The earlier
run set it aside under sign-off's rule for idle RAM pins, and in this run the
analysis did not finish, so it is listed as a survivor. No bench check can see
it. It is mutant 97 in the draw after the frame-store port change, where its
analysis again did not finish. The bank's read data is taken into the level
queue only in the cycle after a level read is issued, and in that cycle the
mutated bank either reads the same row as the original or is not the one
selected.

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

Hint queue change
-----------------

Coverage of the slice bench (``build/mut2/slice``) was 913 of 916 lines and
405 of 406 branches. The lines not reached were the ``flush_second`` branch of
``slice_bufctl``, which emptied the second hint entry when beat 2 loaded its
hint. The second hint entry is always empty at that point, because a tile
start clears it, beat 1 either flushes the queue or leaves the second entry
alone, and only beat 2 fills it. The branch could never act, so it was
removed together with its term in the slot release.

Two checks hold the invariant. An assertion in ``slice_bufctl`` stops any
simulation in which hint 2 is loaded while the second entry is valid. It sits
in the RTL, not in the slice bench, because the bench may not reach inside the
design and also runs on netlists. A k-induction proof (SymbiYosys, depth 4,
``formal/bufctl_hint_queue.sby`` with ``formal/bufctl_hint_queue.sv``) of
``slice_ingress`` and ``slice_bufctl``, with the buffer SRAMs cut out and
every other input free, proves that assertion and the stronger statement that
the second entry is empty from a tile start until beat 2 has loaded. Both
checks were seen to fail on a copy of ingress that loads hint 2 at beat 3 as
well (``formal/patches/ingress_hint2_twice.patch``). The proof gives a
counterexample at step 14, and a scratch build of the slice bench with that
copy stopped in the ``basic`` case (seed 1) and in the ``random`` run of seed
5::

   %Error: slice_bufctl.sv:176: Assertion failed in tbu_slice_tb.dut.u_bufctl: hint 2 loaded over the second hint entry, tile 181056

In the four-state simulator the same ``basic`` case printed the assertion's
message and exited with status 1. All twelve slice runs pass there with the
changed RTL. The top bench was not run in the four-state simulator after the
change.

The slice's function checks before and after the change:

.. list-table::
   :header-rows: 1

   * - Slice bench
     - Before (``build/mut2/slice``)
     - After (``build/so-a-slice``)
   * - Lines covered
     - 913 of 916
     - 910 of 910
   * - Branches covered
     - 405 of 406
     - 404 of 404
   * - Mutants caught (all)
     - 28 of 30
     - 28 of 30
   * - Mutants caught (control)
     - 19 of 20
     - 20 of 20

The draw after the change holds the same mutants, with line numbers of
``slice_bufctl`` moved. Mutants 7 and 27 survive as before, and 101 is now
caught. ``make proofs`` runs the three proofs of this record on the design and
on their faulty copies, and fails if a proof is undecided or a faulty copy is
not rejected. It runs outside CI.

Spine repair
------------

After the spine repair (commit ``e9a3464``, ``spine-fix.rst``) the top's function checks were run
with the two new bench runs (``signoff run signoff/tbu.toml --only lock,design,bench,mutants,coverage``
on the work tree of ``f925192`` and ``e9a3464``): 30 of 30 mutants caught (two more proved
equivalent by sign-off), 18 of 20 in control logic, 1,547 of 1,551 lines and 682 of 685 branches.
The control survivors are mutant 92, the skip-marker detection above, and mutant 110, in the new
picture counts::

    survivor 110 (control): rtl/tbu_ingress.sv:260: bit 0 of a constant inverted in 'commit_port == 2'(s)', in the logic of u_ingress.picture

The mutant updates port 1's count with port 0's headers and port 0's with port 1's, and likewise
ports 2 and 3. SET_FREE compares the four counts all alike and CUR_PARITY does not read them, so no
output can tell. ABC's sequential equivalence check (``dsec``) proves the mutated ingress equal to
the RTL from the all-zero state for every input sequence, reset included, in 2 s, by finding the
swapped counts equal. A faulty copy that counts a picture at every header is told apart (the
property fails in frame 8). ``make proofs`` builds both AIGs from patched copies
(``formal/patches/ingress_picture_mutant.patch`` and ``ingress_picture_faulty.patch``, with
``formal/to_aig.ys``) and runs both checks. It also ran ``formal/ingress_wait_head.sby`` again on the
repaired ``tbu_ingress``: the design task ends in a proof and the faulty copy fails, as before.

Parameter-write check
---------------------

The write check (commit ``053056d``, ``write-check.rst``) added code to ``tbu_ingress`` and
``tbu_regs``, so the top's draw moved. On the work tree of ``3fd540b`` sign-off's function checks
caught 29 of 30 and 18 of 20 (control). The survivor outside control logic was mutant 7::

    survivor 7 (all): rtl/tbu_regs.sv:119: the value after '3'd5: table_q[e][79:64] <= write_data_q[15:0];' stuck at 1 in 'case (write_field_q)', in the logic of u_regs.table_q

In the mutated netlist this makes every write of channel 4, set 0 also write its data into that
entry's BIAS field. Every whole-set write of the bench wrote BIAS last, so each read-back saw the
right value. The malformed test's full-table write now writes each entry's fields in a shuffled
order and then in the reverse order, with values whose low bytes differ between fields, and reads
every field back after each round (commit ``021453a``). A scratch copy of ``tbu_regs`` with that
mutation fails it, with the default seed and seeds 1 to 8::

    ERROR cycle 91829: after the core reset, round 0: channel 4 set 0 field 6 (1118): expected 0000edea, got 000097a6

On the bench of ``021453a`` (run on the build of write-check-2, ``signoff run signoff/tbu.toml
--only lock,design,bench,mutants,coverage``) the draw gave 30 of 30 and 18 of 20, with 1,591 of
1,595 lines and 699 of 702 branches. The control survivors are mutant 94, the skip-marker detection
with the first bit held at 1 (92 and 93 above), and mutant 98, slice 3's level-bank chip enable (97
and 98 above). ``formal/ingress_wait_head.sby`` was run again on the new ``tbu_ingress`` by ``make
proofs``: the design task ends in a proof and the faulty copy fails.

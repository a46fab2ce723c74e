TBU protocol models
===================

The tile slots of a slice and their exchange with the frame store are the part
of the TBU whose ordering and replay rules can lose or corrupt data, so we
model-checked them in Murphi before ``slice_bufctl`` was written. There are
two models, both small enough that every reachable state is visited. The
message model follows one slice, the exchange and the frame store at the level
of requests, rows, lines and landed reports, and any message that arrives
where a state does not expect it is an error. The pipeline model steps one
slice's slots, pair arbiter and level banks one clock cycle at a time.

The models are in ``model/murphi`` and run with ``make model`` (outside CI).
``make model-faults`` runs each model again with one rule broken and requires
the named check to fail, so every check below has been seen to fail once.

Message model
-------------

A tile is requested by the slice, read by the exchange as line requests
tagged with the current epoch, answered by the frame store in request order,
evaluated, written back line by line and freed when the landed report comes
back. The frame store answers a read with the data it holds when it accepts
the request, which is the least the frame store promises. Every tile number
is its own one-tile channel, so the next picture of a channel returns to the
same tile, and both pictures can be in the slice at once.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - tile numbers
     - 2
     - 2\ :sup:`20`
   * - tile slots
     - 3
     - 6
   * - lines a tile
     - 2
     - 32
   * - frame-store read queue
     - 3 lines
     - 64 cycles of latency
   * - write queue to the frame store
     - 2 lines
     - two-line packing buffer a slice
   * - epochs
     - 4
     - 16
   * - core resets a run
     - at most 2
     - any number

The model checks:

* the stale-tile rule: a tile is evaluated against rows that are as new as the
  last write of that tile that landed, and never against a torn or
  uninitialized tile unless its refresh is forced;
* every row reaches the slot that requested it, in order, and a row that was
  requested before a core reset is never taken by a fetch after it;
* every written line is accepted exactly once and in order, and each landed
  report frees the oldest written slot after its last row;
* at most one slot holds a tile from its fetch to its landed report;
* deadlock freedom (no state without a move), and from every state the slice
  can drain completely without a further reset once the input stops.

The frame store's contents at power-on count as torn, so the first picture
of every channel must be forced as well.

Pipeline model
--------------

The pipeline model has the fixed-priority pair arbiter (fetch write, then
evaluation read, then writeback read), the stall rules of the slot dataflow
and the level banks with their parity rule. A tile has 5 rows instead of 128.
Five keeps the striping of the design, because 5 and 128 are both 2 modulo 3,
so slot ``s`` row ``r`` lands on pair ``(2s + r) mod 3`` in both. Each cycle
the environment chooses the beat valid, the fetched-row valid, the output
ready of the writeback (level and buffer streams together), the landed pulse,
whether the next row to write back chose the temporal candidate, and the tile
numbers of new tiles and of the next1 hint.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - tile numbers
     - 2
     - 2\ :sup:`20`
   * - tile slots
     - 3
     - 6
   * - rows a tile
     - 5
     - 128
   * - level-bank tile slots
     - 4
     - 4
   * - decision latency
     - 1 cycle
     - up to 16 cycles

The model checks that no two streams access one buffer pair in a cycle, that
evaluation and writeback never access one level SRAM in the same cycle, that
a fetched row is written only into a slot that its tile owns, that evaluation
reads only a row already fetched for its own tile, that writeback reads only
rows and levels of its own tile, and that no level slot is written while
another tile owns it. It also counts the cycles in a row in which a stream
asks for a pair or a level SRAM and loses.

Results
-------

The figures are from one ``make model`` run on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 2,429,168
     - 9,597,792
     - 102 s
     - no error
   * - pipeline model
     - 204,825
     - 2,752,374
     - 28 s
     - no error

In the pipeline model, evaluation loses its pair to the fetch at most 2 cycles
in a row, and writeback loses its pair or its level SRAM at most 6 cycles in
a row. Both limits are exact for the model: a limit of 1 and a limit of 5
fail. With three tile numbers and four slots, where the fetch of the next tile
can run beside the evaluation of the current one and the writeback of the one
before, writeback lost 9 cycles in a row (a limit of 8 fails). A limit of 12
held for 280 seconds and about 3.2 million states, but that run did not
finish, so no limit is claimed at that size.

Counterexamples
---------------

Each of these traces is kept as a bench case. The first two show faults in
the rules as first written, and the fixes are now part of the design.

**Core reset shorter than the slice's reset pipeline.** The spine sends the
core reset to the slices through pipeline flops. If the exchange leaves reset
before the slice enters it, the exchange (already on the new epoch) accepts a
fetch request that the slice raised in its old state. The slice is then reset
and loses the request, and the rows come back with the current epoch to a
slice that has no fetch outstanding, or are taken by its first fetch after the
reset. Stimulus: tile 1 at beat 0 with its fetch still waiting, then a
one-cycle core reset in the cycle before the fetch handshake, at any frame-store
latency. Fix: the slice-facing side of the exchange (fetch acceptance, row
delivery, write packing and landed reports) is reset by the same delayed reset
that the slice gets, and the epoch advances when that reset is released. The
model checks the design with this fix, in which the two ends of the link
leave reset together.

**Forced refresh and discarded tiles.** After a core reset the ingress aligns
its ports by discarding whole tiles. If the channel's force state advanced on
a discarded tile, the channel would leave the forced state one picture early.
Stimulus: power-on or a core reset, then tile 0 of picture n discarded while
the ports align, then tile 0 of picture n + 1 (the other parity). That tile
is not forced and is evaluated against a buffer that was never written or
whose last writeback was cut. Fix: the force state of a channel advances only
on tiles that the ingress passes to a slice.

**Arbitration waits.** The longest writeback wait in the pipeline model comes
from tile 0 followed by tile 1 (hinted at tile 0's beat 0), with the fetched
rows of tile 1 and the beats of tile 1 arriving on back-to-back cycles while
the writeback of tile 0 is on a temporal row whose pair or level parity each
of them takes in turn. The bench should repeat this with fetched rows and
beats valid every cycle, output ready held high and every TU temporal, and
check that writeback keeps going.

Rules decided while modelling
-----------------------------

* A slot counts as holding its tile from the fetch request to the landed
  report. A slot that is allocated but whose fetch is still held does not, so
  two pictures of a one-tile channel can both have slots and fetch in turn.
* Slots are allocated in tile order. A hint that finds no free slot is
  dropped, and the tile is fetched at its own beat 0.
* Fetch requests leave in allocation order, so a held fetch also holds the
  fetches behind it.
* A tile waits at beat 0 until both a buffer slot and a level-bank slot are
  free.
* The 4-bit epoch wraps after 16 core resets. The frame store must return
  every line before 15 further core resets have ended. With the 64-cycle
  latency and a round trip of about 71 cycles, this holds when consecutive
  core-reset releases are at least 5 core cycles apart. The message model
  uses four epochs and the same rule (no reset while a line three epochs old
  is outstanding).

What the models leave out
-------------------------

* Both models: one slice, not four, and no data values beyond the version
  flags that make a stale or torn row visible.
* Message model: the rows inside a line, the pacing of line requests, the round-robin arbitration among slices and
  ``fs_rd_ready`` are not. Tiles of a channel larger than one tile are not
  modelled, and the force state is one state a tile.
* Pipeline model: only the next1 hint, no core reset, and the one-row skid
  of the level read is replaced by a stall of the writeback, which is the
  stricter case. The level and buffer output streams share one ready. The
  throughput of the arbiter (about 94% of the lane peak) is not measured here
  but by the top bench's sustained workload.
* The pipeline model was cut from six slots to three. With two tile numbers
  the stale-tile rule lets at most two slots hold tiles and two more wait, so
  a run with six slots visited the same states as one with four. The run
  with three tile numbers and four slots did not finish in five minutes.

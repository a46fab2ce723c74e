TBU specification
=================

The temporal buffer and tile-refresh unit (TBU) sits between the transform
block and the entropy coder of our LCEVC broadcast encoder. For every 4x4
transform unit (TU) of the enhancement layer it decides whether to code the
residual on its own (intra) or against the temporal buffer (temporal), and for
every 32x32 tile whether to refresh the buffer. It sends the chosen levels and
two run-length streams to the entropy coder and writes the new buffer back to
an external frame store.

The unit is four copies of one hardened partition, ``tbu_slice``, around a
spine in the top level, ``tbu``. Each slice owns one vertical band of tiles.
The spine distributes ingress, exchanges tiles with the frame store, merges the
outputs, codes the refresh flags and holds the AHB-Lite registers. The kit is
ASAP7 and the core clock is 1.475 GHz at the slow corner (SS, 0.63 V, 100 C).

Ports, registers, formats and the arithmetic are in the interface
specification (TBU interface). This document explains how the unit is built
and why it has the sizes it has.

Numbers
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core period
     - 677.97 ps
     - 1 / 1.475 GHz; the constraints use 677.9 ps
   * - tile
     - 1024 coefficients, 64 TUs, 128 beats
     - 32 x 32 coefficients, 8 coefficients a beat
   * - required throughput
     - 36.10 G coefficients/s
     - 48 channels x 60 pictures/s x 12,240 tiles x 1024; a 2160p 4:2:0
       picture is 120 x 68 luma and 2 x 60 x 34 chroma tiles once padded to
       whole tiles
   * - lane peak
     - 47.2 G coefficients/s
     - 4 slices x 8 lanes x 1.475 G, one coefficient per lane per cycle
   * - tile budget per slice
     - 167 cycles
     - 1.475 G / (35.25 M tiles/s / 4); a tile needs 128 cycles, so a slice
       may lose 23% of its cycles to stalls
   * - frame-store traffic
     - 578 Gbit/s each way
     - 36.10 G x 16 bits, against 755 Gbit/s for a 512-bit line a cycle
       (77% load on each bus)
   * - buffer slots
     - 6 tiles a slice
     - six 256x64 SRAMs, 98,304 bits, of 16,384-bit tiles
   * - level staging
     - 4 tiles a slice for each candidate
     - four 256x128 SRAMs, 131,072 bits, of 128 rows of 128 bits
   * - refresh latency
     - at most 16 cycles
     - 14 cycles nominal, 2 for buffer-pair collisions on the last beats

Planned sizes
~~~~~~~~~~~~~

The requirements estimated about 70,000 cells a slice and 30,000 for the
spine. We corrected both after the first synthesis of the full RTL, and the
locked cell counts are ceilings at twice the corrected sizes (120,000 at each
level).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned
     - Derivation
   * - slice at ``LANES = 8``
     - 70,000
     - 60,000
     - about 26,000 cells of ingress, buffer control, decision, writeback and
       the run-length coder, and eight lanes of about 4,300 cells
       (``runs/sizing.rst``); the first synthesis gave 56,507 and the frozen
       RTL 60,609
   * - spine
     - 30,000
     - 60,000
     - about 25,000 registers: the parameter table of 48 channels by two sets
       of 96 bits is 9,216 flops, the frame-store exchange about 7,100 (its
       line buffers 4,096), ingress alignment and look-ahead about 3,400,
       the ingress's picture counts of four ports by 48 channels 1,152 and
       the pipeline stages along the spine about 1,900; with their muxes and
       the register block's decode the spine synthesizes to about 68,000

The estimate also chose ``LANES``, the one of 7 and 8 that brings a slice
nearer 70,000 cells. At 7 lanes a slice would be about 52,000 cells, so
``LANES`` stays at 8.

Slice
-----

A slice evaluates one tile at a time. Every cycle it takes one beat of eight
coefficients, reads the eight old buffer coefficients of the same row, forms
the temporal residual, and quantizes and dequantizes both candidates in each of
its eight lanes. Distortion and rate are summed per TU and per tile. After the
tile's last beat the slice chooses each TU's candidate and whether to refresh
the tile, and then writes the tile back: the chosen levels go to the entropy
coder and the rebuilt buffer rows to the frame store.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress
     - ``slice_ingress``
     - input register and skid buffer, beat counting and framing checks,
       header decode, prefetch hints, level-slot allocation
   * - buffer control
     - ``slice_bufctl``
     - six tile slots, fetch requests, per-pair arbiter, stale-tile stall
   * - buffer read
     - ``slice_bufsub``
     - old buffer row of each beat from the slot's pair
   * - lanes
     - ``slice_qlane`` x 8
     - temporal residual, quantizer and dequantizer for both candidates,
       distortion and rate
   * - cost
     - ``slice_cost``
     - lane sums, TU costs, per-TU choice, tile sums
   * - decision
     - ``slice_decide``
     - tile refresh, decision entries, refresh-flag output
   * - writeback
     - ``slice_writeback``
     - level banks, rebuilt buffer rows, level output
   * - temporal-signal coder
     - ``slice_tsr_rlc``
     - run-length segments of the TU bits and the run-state ring
   * - wrappers
     - ``sram_256x64``, ``sram_256x128``, ``sync_2ff``, ``sync_3ff``,
       ``reset_sync``
     - macros and special cells

Buffer slots and pairs
~~~~~~~~~~~~~~~~~~~~~~

The six 256x64 SRAMs form three pairs, each 128 bits wide, one buffer row an
access. Together they hold six tile slots of 128 rows. A tile goes through
its slot in a fixed order: fetch (rows arrive from the frame store), evaluation
(one read a beat), writeback (a second read of the rows of temporal TUs) and
the wait for the frame store to accept the tile's last written line. Only then
is the slot free. Six slots cover the tile under evaluation, the next two being
fetched, the one being written back, the one waiting for its last line to land
and one spare for a fetch that is issued early.

Every access moves one row, and a tile needs up to three per beat, so the three
pairs are busy every cycle at full rate. We spread each tile over all three
pairs: row ``r`` of slot ``s`` has address ``a = 128s + r``, which lives in pair
``a mod 3`` at SRAM row ``a div 3``. Each stream (fetch, evaluation, writeback)
steps through the pairs in turn. Two streams that meet on one pair are resolved
by a fixed priority, fetch first, evaluation second and writeback last, and the
loser moves to the next pair one cycle later, after which the two no longer
meet. With the first plan (tile ``k`` in pair ``k mod 3``) an all-temporal
workload locks evaluation of one tile against the writeback of another on the
same pair, and each tile then takes 256 cycles. The Murphi model of the slot
pipeline (see `Protocol models`_) checks the spread mapping.

The fetch is served first because the rows arrive from the spine's two-line
buffer at one a cycle and cannot wait. A losing evaluation read stalls ingress
for one cycle. A losing writeback read waits.

Prefetch. Each tile's header names the next two tiles of its port, so the fetch
of tile ``k+2`` starts when tile ``k`` starts. At 128 cycles a tile the fetch
then ends before its own evaluation whenever the frame store answers within
about 128 cycles, which covers the 8 to 64 cycles that the unit must tolerate.
A tile that was not hinted (the first after a reset) is fetched when its first
beat arrives, and evaluation waits for each row.

Stale tiles. A fetch of tile ``T`` waits while any slot of the slice holds
``T``, from its fetch until the frame store has accepted its last written line.
The window starts at the fetch, not at the evaluation, because a channel of a
single tile can be hinted for its next picture while the current one is still
being fetched.

Level banks
~~~~~~~~~~~

The four 256x128 SRAMs are an intra bank and a temporal bank of two SRAMs
each. Each bank holds the levels of four tiles, eight 16-bit fields a row.
Row ``r`` of a tile is stored in SRAM ``r mod 2`` of the bank, at SRAM row
``64 * slot + r div 2``. Evaluation writes one row a cycle to both banks, so it
uses SRAM ``r mod 2`` of each. Writeback reads one row a cycle from the chosen
bank on the other parity. When a stall brings the two to the same parity the
writeback waits one cycle, after which the parities differ again.

Pipeline
~~~~~~~~

The planned stage map from the ingress handshake of a beat to the refresh flag
of its tile is:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Stage
   * - 1
     - input register; SRAM read issued from the beat counter
   * - 1
     - SRAM data registered with the beat's coefficients
   * - 11
     - temporal residual, quantize, dequantize, distortion and rate, lane
       sums, TU and tile accumulation, decision
   * - 1
     - refresh-flag output register

That is 14 cycles, which leaves two cycles for the pair collisions that the
last beats of a tile can meet before the 16-cycle limit.

Run-state ring
~~~~~~~~~~~~~~

The temporal-signal surface of a picture runs band by band across each tile
step, so a run can start in one slice and end in another. The slices pass a
token around a ring, 0 to 1 to 2 to 3 and back to 0. It carries the open run
(symbol and length) and the position of the slice that receives it. A slice
prepares its tile's TU bits after the decision, merges the incoming run when
the token arrives, passes the token on and emits its closed runs. Every slice
emits exactly one segment and one refresh entry for every tile step, an EMPTY
word where no run closed or its band had a skip marker, so the output merge and
the refresh-flag coder never wait on a slice with nothing to say. The slice at
position 3 closes the picture's final run. The spine injects the first token
into slice 0 after each core reset.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress distribution
     - ``tbu_ingress``
     - pipelines each port to its slice, aligns the ports after a core reset,
       reads the tile's parameter set and sends it with beat 0, forced
       refresh per channel
   * - frame-store exchange
     - ``tbu_fs_exchange``
     - line requests, two-line buffer per slice, write packing, landed
       reports, read tags
   * - refresh-flag coder
     - ``tbu_rfr_rlc``
     - run-length coding of the four slices' refresh flags in surface order
   * - output merge
     - ``tbu_out_merge``
     - level streams to the notch, temporal-signal segments in ring order
   * - registers
     - ``tbu_regs``, ``tbu_ahb_bridge``
     - AHB-Lite slave, clock-domain crossing, control, status, counters and
       the parameter table

Frame-store exchange. A fetch becomes 32 line reads. Each slice may have one
line requested every four cycles, and the slices share the request port round
robin. A two-line buffer per slice unpacks lines into rows at one a cycle.
With a credit for every outstanding line, 64 cycles of latency would need 18
lines a slice, more flops than the whole spine, so we pace the requests
instead. Writes are packed four rows to a line per slice and interleaved
round robin onto the write port. When a tile's last line has its handshake
on ``fs_wr_*`` (not when it enters the port's register slice), the slice is
told, which frees its slot.

Each of the three frame-store ports passes through a register slice
(``tbu_skid``) with a main register and a skid entry. Every output leaves the
main register with no logic after it, and every input lands in the slice's
registers first, because the far agent leaves only 45% of the period on the
unit's side of each port. The slice's own ready is registered, so a transfer
accepted while the main register is held waits in the skid entry, and the
port keeps one transfer a cycle. The far agent's ready goes into the load
enable of the output registers, which keep a multiplexer there rather than a
clock gate, into the skid entry's valid and the slice's own ready register,
into the outstanding-read count, and on the write port into the landed
report. A returned line waits in the read slice's main register
until its slice's buffer has room, so ``fs_rd_ready`` drops only while two
lines wait at the port and the older one belongs to a slice whose buffer is
full. The port registers are placed beside their pins on the north edge.

Parameter table. Each of the 48 channels has two parameter sets of seven
fields, 96 bits a set, 9,216 flops in all. The picture parity in the header
selects the set, so software writes the next picture's set while every port
is on the current picture (SET_FREE). Every tile of a picture uses one set,
because the register block carries out a parameter write only where no tile
of a picture can read both the old and the new value, and answers any other
with ERROR (the interface gives the rule, under Parameter sets). Ingress
keeps the rule's conditions as a registered vector of the sets open to a
write, from the picture counts, the headers between grant and table read,
the resets and the framing, and a write lands a cycle after its check. The
four ingress ports share one read port, since each needs one read per
128-cycle tile.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
     - Drives
   * - ``clk_core``
     - ``clk_core``
     - 677.9 ps
     - 10 ns
     - slices and spine
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - the AHB side of the register bridge

The modes are ``func`` and ``shift`` (scan shift at 100 MHz with ``scan_en``
and ``test_mode`` high). Scan is full. The scan flops of ASAP7 have no
asynchronous reset, so functional flops use a synchronous reset or none.
Clock gates (the kit's ICG with its test enable on ``scan_en``) are inserted
by synthesis on every register enable of 16 bits or more, and the RTL
instantiates none. The frame-store output registers of the write and request
ports are the exception: their enable carries the far agent's late ready,
which a gate would check against its own earlier clock, so the top's
synthesis settings leave them a multiplexer. Because synthesis derives the gate's enable from the
register's next-state logic, a synchronous reset is part of the enable, and
gated flops see their reset.

Both resets reach ``clk_core`` logic through ``reset_sync``, which synchronizes
both edges, because an asynchronous assertion reaching synchronous-reset flops
in a running domain can make them metastable. No test-mode path runs around
the two flops. Every functional flop has a synchronous reset or none, so in
scan capture the chains set the reset through those flops like any other
register, and a bypass would only give the raw pin a path past the
synchronizer. The spine sends the synchronized core reset to the slices through two pipeline
flops, so it knows the cycle that each slice leaves reset.

The register bridge is the only crossing. The AHB slave hands each access to
the core domain by a request toggle through a three-flop synchronizer, with
address and data held stable and not reset. The core end answers with an
acknowledge toggle through a two-flop synchronizer into ``hclk``. Both ends are
reset by ``hresetn`` alone, the AHB end directly (``hresetn`` is synchronous to
``hclk``) and the core end through its reset synchronizer, whose two flops
beat the request's three. A core reset therefore never loses or repeats an
access. While the core domain is in reset, its end acknowledges each request
at once with an error bit, and the access ends with ERROR.

The port budgets count from the register whose clock arrival lies nearest the
mean, and the constraints pick that register when they are read. A session
that repairs or reports port paths therefore reads the constraints after its
wires are estimated or extracted. Read before them, the top's ECO in release-1
picked a register 26 ps early and padded the frame-store inputs for hold until
they missed setup (``runs/top-portref.rst``). Flat timing picks its register
from both levels, mostly a slice register, which shares only the trunk of the
tree with the spine, so a spine port path gets less credit for its common
clock path there than at the top. With the spine's tree matched to the slices'
(`Clock structure`_) the two references lie within a few ps of each other.
In ``make signoff`` flat timing and the clock report read the wires that
sign-off extracted from each level's layout, one file a corner, since the
flow's own extraction reads setup up to 6.5 ps worse and hold up to 2 ps
better (`Timing in the flow against sign-off`_).

Floorplan
---------

Slice floorplan
~~~~~~~~~~~~~~~

The slice is 183.60 x 177.93 um (32,668 um2), with its core 1.08 um inside
the die. Its ten SRAMs stand unrotated (R0 or MY), so their M4 supply stripes
cross the slice's M5 straps, in seven columns about 84 um deep that hang from
the top edge of the core. Below them is one block of rows, 181.44 um wide and
about 84.2 um high, which holds all the logic, and below that the pins.

Each SRAM has all its signal pins on one long edge (the left edge in R0, the
right edge in MY), and it blocks M1 to M4. A net that reaches a pin between two
columns can therefore leave only at the bottom of that channel, on M3 or M5.
We face two columns across a channel only where their pins carry the same bits
at the same height, so that one write net serves both sides and the read bits
that are selected together arrive side by side:

======  ===========  =================================  ==============
column  orientation  SRAMs (top, bottom)                x in core (um)
======  ===========  =================================  ==============
1       MY           buffer pair 2, halves 0 and 1      1.08
2       MY           buffer pair 0, halves 0 and 1      32.81
3       R0           buffer pair 1, halves 0 and 1      64.54
4       MY           intra bank, parity 0               83.44
5       R0           intra bank, parity 1               115.17
6       MY           temporal bank, parity 0            134.07
7       R0           temporal bank, parity 1            165.80
======  ===========  =================================  ==============

Columns 3 and 4, and 5 and 6, stand back to back 2.18 um apart. Column 1 is
flush with the left edge of the core and column 7 with the right edge, and
every column ends at the top edge, so no row narrower than 14 um is left. The
two SRAMs of a buffer column stand 0.24 um apart, because the lowest pin of the
upper one lies 0.048 um above its edge and cannot be reached without an M4
spacing violation when the lower SRAM abuts it.

Channels
^^^^^^^^

Every pin channel is 15.01 um wide, twice the 7.5 um halo that keeps rows
and cells away from the SRAMs. A channel therefore holds only wires. The same
halo under the columns leaves a strip without cells where the channel nets
turn into the block of rows.

The router keeps 75% of each layer's tracks, which leaves about 35 vertical
tracks (M3 and M5) per um of channel width once the M5 straps are taken out,
or 546 tracks in a 15 um channel. The table gives the nets that must leave each
channel, from the RTL and as counted on the placed slice of run slice-fp-6.
The level banks store each 14-bit level sign-extended to 16 bits, so two bits
of every field are copies on the write side and unused on the read side.

=============================  ==========================  ====  ======  ======
channel                        nets                        RTL   placed  tracks
=============================  ==========================  ====  ======  ======
buffer pair 2 (alone)          128 write, 128 read,        267   273     546
                               8 address, 3 control
buffer pairs 0 and 1           128 write, 256 read,        405   414     546
                               16 address, 5 control
intra parities 0 and 1         112 write, 224 read,        357   363     546
                               16 address, 5 control
temporal parities 0 and 1      as intra                    357   377     546
=============================  ==========================  ====  ======  ======

Rows in a closed channel would be filled by the placer with whatever logic
fits, and that logic's own nets would have to leave by the same mouth. In an
earlier floorplan (run slice-fp-0) the channels held about a third of the
cells, and 873, 766 and 721 nets crossed mouths of 873, 647 and 651 tracks.

Pins
^^^^

All 758 signal pins lie on the bottom edge, which faces the spine in every
placement, on M5 tracks between the supply straps, grouped by interface in
data-flow order (ingress and fetch on the left, writeback and outputs on the
right) with ``clk_core`` at the middle of the edge.

Deriving the outline
^^^^^^^^^^^^^^^^^^^^

The width is set by the columns. Seven columns of 16.72 um, four channels of
15.012 um and two back-to-back gaps of 2.176 um make a core 181.44 um wide
(3,360 sites).

The height is set by utilization. The columns and their halos block the top
91.6 um of the core across its full width, and the rows below them must hold
the cells at 62%. At RTL freeze the slice synthesizes to 60,609 cells, which
come to 9,485 um2 with the scan flops swapped in and the taps placed, so 62%
needs 15,298 um2 of free core, or 84.3 um across the width. The core is
therefore 651 rows (175.77 um) high and the die 183.60 x 177.93 um. The
floorplan of run slice-5 fills 62.1% of its rows.

The outline was derived three times. The arrangement was found on an earlier
netlist of 55,780 cells (638 rows), a later netlist of 65,481 cells gave 664
rows, and that outline held 59.6% of the netlist of run slice-4. Synthesis
moves the cell count by several thousand between small RTL edits, so the
outline was derived for the last time at RTL freeze.

Results
^^^^^^^

Both runs start from the earlier netlist of 55,780 cells and the earlier
height of 174.42 um.

=======================  ==========================  ==========================
                         earlier floorplan           this floorplan
                         (run slice-fp-0)            (run slice-fp-6)
=======================  ==========================  ==========================
die                      170.10 x 159.84 um          183.60 x 174.42 um
rows filled (floorplan)  63.2%                       62.1%
global route             8,558 tracks of overflow,   no overflow
                         stopped
setup slack at SS        +1.4 ps after the clock     +9.7 ps after global
                         tree, global route not      route
                         finished
detailed route           not run                     0 violations
=======================  ==========================  ==========================

Top floorplan
~~~~~~~~~~~~~

The top is a polygon die: a rectangle of 585.9 x 418.5 um (1.40:1) with the southeast
corner cut away for the entropy coder. The cut is a quarter of the width by 30% of the height
(146.502 x 125.55 um). The layout tools take the polygon as it is, so the notch holds no rows,
cells, pins or supply wires, and no blockage is needed there.

The four slices form a 2x2 block in the west three quarters. Each slice keeps the outline of its
own floorplan (183.60 x 177.93 um), and its ports all lie on the edge that faces the spine, with
``clk_core`` at the middle of that edge.

======  ==========  ===========  ========================
slice   quadrant    orientation  lower-left corner (um)
======  ==========  ===========  ========================
0       northwest   R0           1.104, 239.49
1       northeast   MY           195.48, 239.49
2       southeast   R180         195.48, 1.08
3       southwest   MX           1.104, 1.08
======  ==========  ===========  ========================

Deriving the die
^^^^^^^^^^^^^^^^

We start from the slices, because they take most of the die. The two slice rows take
2 x 177.93 + 2 x 1.08 = 358.02 um of height. The spine strip between them carries every bus
between the east column and the four slices. At its busiest cut, beside the east slices' ports
at x = 300 um, about 2,100 nets cross, because the mirrored east slices put their ingress ports
at the strip's east end, and a strip of 30.24 um gave only about 1,340 horizontal tracks on M2,
M4 and M6 after the router's derating (run top-route-2). The strip is therefore 60.48 um (224
rows), the die 418.5 um high, and at 1.4:1 585.9 um wide. Two slice columns with a 10.8 um
channel between them end at x = 379.08 um. The notch is a quarter of the width by 30% of the
height, 146.502 x 125.55 um on the site and row grids, so its west edge at 439.398 um leaves
57.2 um of rows east of slice 2's 2 um halo. The west slices stand 0.024 um east of the core
edge so that their M5 ports fall on the top's M5 tracks. The first top floorplan, on the earlier
170.10 x 159.84 um slice, was 492.912 x 352.08 um, the second, with a 30.24 um strip,
553.392 x 395.28 um, and the third, on the 183.60 x 181.44 um slice of run slice-4,
595.728 x 425.52 um.

The spine then fits easily. At first synthesis it has 10,336 um2 of cells, or 12,132 um2 once
its 24,629 flops are scan flops, so at 62% it needs about 19,600 um2 of rows. The core less the
slices, their halos and the two channels leaves over 80,000 um2. The slices, the strip and the
shape of the die set its size: the spine fills about a sixth of the rows, in the strip between
the slice pairs, the strip east of the slices and the upper part of the east column, at a
placement density of 50% so that its pipelines do not pack beside the east slices' ports. The rest of
the east column is meant for decap cells.

Channels and strips
^^^^^^^^^^^^^^^^^^^

The channels between slices 0 and 1 and between slices 3 and 2 are 10.8 um wide, within the
12 um limit. Rows there would be under 14 um wide and get no taps, so both channels carry a hard
placement blockage and no rows at all. They still carry the AHB wires and the supply straps.
The slices sit flush with the west, north and south core edges, so no strip of rows is left
along those edges. The strip between slice 2 and the notch is 57.2 um of rows.

Placement of the spine
^^^^^^^^^^^^^^^^^^^^^^

The placer is free but for one region. The AHB side of the register bridge (the 70 flops of
``u_ahb_bridge`` on ``hclk``) stays in the spine strip right above the AHB pins, within 10 um
either side of the channel between slices 3 and 2. The core end of the handshake and the
register block (about 9,800 flops, most of them the parameter table) do not fit there, and the
placer puts them in the east column, where the held address and data cross to them under the
crossing's one-period bound. With the whole bridge in the region, the core end sat 240 um from
the register decode and that path missed by 49 ps. We also tried holding the table to a region
in the middle of the east column, but only its flops can be named, and with its read mux left
outside the region the read path missed by 381 ps instead of about 100 ps, so it stays free.

Data flows west to east: the ingress pipelines run along the strip from the west pins, and the
exchange sits below the frame-store pins at the top of the east column.

Pins
^^^^

Pins alternate between two layers, one every 0.064 um along the edge, so pins on one layer
stand at least two tracks apart. The notch pins stand 0.072 um inside the die, because the
router cannot enter a pin that touches the notch. On the notch's north edge the M7 straps of the
grid end within 0.07 um of the pins, so M7 pins skip the stretch under each strap pair and 0.2 um
either side of it.

================================  =============================  ======  =======
interface                         edge                           layers  pins
================================  =============================  ======  =======
``ing_``, ``clk_core``, resets,   west, about the spine axis     M4, M6  724
test controls, 40 scan ports
``fs_``                           north, above the east column   M5, M7  1,093
``ec_lvl_``                       notch, north edge              M5, M7  460
``ec_tsr_``, ``ec_rfr_``          notch, west edge, at the top   M4, M6  68
``ahb_``, ``hclk``, ``hresetn``,  south, in the mouth of the     M5, M7  101
``scan_*[36]``                    channel between slices 3, 2
================================  =============================  ======  =======

Power grid
^^^^^^^^^^

The spine has M1/M2 rails and M5 straps like the slice, which stop 1 um short of the slices so
that the wires into the slices' pins clear their ends. Over the spine, M6 straps of 0.288 um run
in pairs every 5.4 um and M7 straps of 0.544 um in pairs every 10.8 um. M8 straps of 1.6 um run
over the whole core in pairs every 10.8 um, and M9 straps of 2 um, the DRC deck's maximum width,
in pairs every 16.2 um. M8 and M9 carry nothing but the supply. The M6 to M7 vias use a cut pitch
of 0.078 um and the M8 to M9 vias 0.114 um, since the default pitches break the V6 spacing rule
and the GDS check.

Each slice draws about 191 mA per rail in its own workload (133.9 mW, of which 107 mW is its
SRAMs by their Liberty views), and it enters the slice where the top's M6 straps cross the
slice's M5 straps. Over a slice the M6 straps belong to a grid of their own, placed relative to
the slice, so that all four placements get the same pattern. They are 0.64 um wide, the deck's
maximum on M6, and come in pairs at every 1/32 of the slice's height (5.56 um), a VSS strap just
below each of those lines and a VDD strap just above. M7 pairs of 0.64 um every 5.4 um over the
slice take the current up to the M8 pairs. The spine keeps M7 pairs 10.8 um apart, since at 5.4 um the buses into the slices lost
about 100 ps at global route. The top's drop analysis draws a hardened block's current at the
middles of its pin shapes: on every M5 strap at half the slice's height, and on the short end
pieces of the straps at its two edges. Those lines are multiples of 1/32 of the height, so the
middle line has a strap of each rail 0.37 um away, and each edge at least one. At the die's top
edge and at the spine side of the south slices the outer strap would leave the core or the
slice's 1 um halo, and that edge has its VSS strap only. With the first grid (M6 pairs every 5.4 um
regardless of the slice, 0.288 um wide, M7 every 10.8 um, M8 every 21.6 um) those points lay up
to 2.9 um of 0.12 um M5 from a two-cut V5 array, and the top's drop was 4.6%
(``runs/top-route-5.rst``).

Sign-off feeds the grid at bumps on the M9 straps. A bump stands over every M9 strap pair every
16.2 um, VDD and VSS in turn, so the bumps of one rail are 22.9 um apart diagonally and 32.4 um
apart along a row. Each bump is taken as a 16 um pad that feeds its rail's strap at three points.
The points are generated from the floorplan into ``signoff/tbu_power.toml``.

Layers
^^^^^^

Signals at the top route on M2 to M7 and use M6 and M7 over the slices, whose abstracts block
M1 to M5. M8 and M9 carry only the supply mesh.

Slice port budgets
^^^^^^^^^^^^^^^^^^

Every slice port goes straight to or from a flop inside the slice, so a crossing between the
spine and a slice is one flop-to-flop path of one core period. The slice is signed off alone, so
its constraints give the spine a share of each crossing, counted from the slice's mean clock
arrival, and one set of budgets must hold in all four placements, the mirrored ones included. A
budget bounds both sides when the spine's side of the crossing fits in the spine's share in every
placement. A slice that meets its own share then meets the crossing at the top, whatever it does
inside.

We measure the spine side in the top's timing with the slices' views at SS (run release-2),
counted from the slice's mean flop arrival, that is its tap plus the slice's own mean of 230.4
ps. On an input it is the latest arrival at the slice pin. On an output it is the period less the
earliest required time at the pin, so it includes the 20 ps of setup uncertainty, which the
spine's flop charges. The spine's share of a port is the worst spine side over the four
placements plus a margin of 20 ps, rounded up to 5 ps, and never under half the period (338.95
ps), the floor that the slice's sign-off configuration sets. An input's max delay is that share.
An output's max delay is the share less the 20 ps of uncertainty, because the slice's own check
charges it too. The slice gets the rest of the period.

The margin is how far a rebuilt top can move the spine side without breaking its own limits. The
four taps may spread by up to 15 ps (see `Clock structure`_), and in release-1 the spine's tree
and the slices' mean arrival came out about 5 ps apart. The slice's own check is also more
pessimistic than the top. It times an input from a reference flop at the mean with the late
derate and the capturing flop with the early one, with no common path between them, which on the
rows of release-2 cost about 40 ps more than the top saw. We count none of that in the margin.

.. list-table:: Slice port budgets (ps) against the spine side in run release-2
   :header-rows: 1

   * - ports
     - dir
     - spine share
     - slice share
     - worst spine side, placement
     - margin
   * - ``ing_data``
     - in
     - 445
     - 232.9
     - 424.4, R180
     - 20.6
   * - ``ing_param``
     - in
     - 365
     - 312.9
     - 343.1, R0
     - 21.9
   * - ``ing_valid``
     - in
     - 338.95
     - 338.95
     - 238.2, R180
     - 100.7
   * - ``ing_ready``
     - out
     - 405
     - 272.9
     - 381.4, R180
     - 23.6
   * - ``fsl_fetch_valid``, ``fsl_fetch_tile``
     - out
     - 445
     - 232.9
     - 422.9, R0
     - 22.1
   * - ``fsl_fetch_ready``
     - in
     - 465
     - 212.9
     - 443.3, MX (with ``fsl_landed``)
     - 21.7
   * - ``fsl_landed``
     - in
     - 440
     - 237.9
     - 416.7, R0 (balance-4)
     - 23.3
   * - ``fsl_rd_valid``
     - in
     - 460
     - 217.9
     - 439.3, R0
     - 20.7
   * - ``fsl_rd_data``
     - in
     - 505
     - 172.9
     - 483.6, R0
     - 21.4
   * - ``fsl_wr_valid``
     - out
     - 450
     - 227.9
     - 429.0, R0
     - 21.0
   * - ``fsl_wr_ready``
     - in
     - 415
     - 262.9
     - 394.2, R0
     - 20.8
   * - ``fsl_wr_data``
     - out
     - 505
     - 172.9
     - 483.7, MX
     - 21.3
   * - ``fsl_wr_tile``, ``fsl_wr_last``
     - out
     - 485
     - 192.9
     - 462.5, R0
     - 22.5
   * - ``lvl_valid``
     - out
     - 440
     - 237.9
     - 419.8, MX
     - 20.2
   * - ``lvl_ready``
     - in
     - 440
     - 237.9
     - 421.5, MX
     - 18.5
   * - ``lvl_last``
     - out
     - 490
     - 187.9
     - 466.7, MY
     - 23.3
   * - ``lvl_data``
     - out
     - 515
     - 162.9
     - 491.9, MX
     - 23.1
   * - ``tsr_valid``, ``tsr_last``, ``tsr_data``
     - out
     - 358.95
     - 318.95
     - 314.5, MX
     - 44.4
   * - ``tsr_ready``, ``rfr_ready``
     - in
     - 338.95
     - 338.95
     - 283.5, MX
     - 55.5
   * - ``rfr_valid``, ``rfr_data``
     - out
     - 415
     - 262.9
     - 391.1, R0
     - 23.9
   * - ``run_in``
     - in
     - 455
     - 222.9
     - 420.0, MX
     - 35.0
   * - ``run_out``
     - out
     - 500
     - 177.9
     - 407.8, R180
     - 92.2
   * - ``rst_core_n``
     - in
     - 495
     - 182.9
     - 470.7, R0
     - 24.3
   * - ``err_frame``
     - out
     - 358.95
     - 318.95
     - 240.5, MX
     - 118.5

``lvl_ready``'s share is 440 ps, not the 445 ps that release-2 gave it, because the slice could
not meet 445 ps on a rebuild and the balanced top's spine side came to 417.0 ps at most (balance-3,
R0), which the margin takes to 440 ps. ``fsl_landed`` went from 465 to 440 ps for the same reason:
a whole ``make signoff`` (close-6) missed it by 4.2 ps in the slice, and the balanced tops put its
spine side at 416.7 ps at most (balance-4, R0).

The spine shares of outputs include the 20 ps of uncertainty. The latest spine sides belong to
the ports whose spine registers stand far from the slice. The exchange's row registers and write
stages are at x = 330 to 440 um and the level stages of the output merge at x = 440 to 485 um
beside the notch, while the ingress stages of the east slices lie across the spine from their
ports. ``ing_data[153:148]`` of every slice and ``rfr_data[3:2]`` of most have no spine path at
the top and are left out.

Two hops of the run-state ring, 0 to 1 and 2 to 3, go from slice to slice across the spine with
no spine register between. Both ends are slice ports, and each slice may take its whole share on
either, so the two budgets together must leave room for the wire between the pins. That room is
the ``run_in`` and ``run_out`` max delays plus the uncertainty, less the period. In release-2 the
wire took up to 253.2 ps at SS (hop 2 to 3, through the top's buffers), and 255.5 ps once the two
taps' difference is added, so the two max delays must add up to at least 933.4 ps with the
margin. At 455 and 480 ps they leave 277.1 ps, 21.6 ps to spare. The even split left such a hop
only the 20 ps of uncertainty. The per-placement spine sides of ``run_in`` and ``run_out`` in the
table are those of this release's slices and have more to spare.

The minimum delays stay 0 where the spine side allows it. They were derived again from the spine
side of hold once the spine's tree had been matched to the slices' (run balance-3, see `Clock
structure`_). They had come from release-2, whose spine was clocked 4.9 ps before the slices at SS,
and release-3's spine, clocked 21.1 ps after them, needed four slice outputs held 4 to 19 ps
longer than that. An output group whose spine side comes within 20 ps of the mean edge gets the
spine side plus that margin, rounded to 5 ps in the slice's disfavour.

The inputs other than the rows keep a minimum delay of 0. A negative minimum input delay would ask
the slice for hold cells on the pins whose setup it needs most (``ing_data`` has about 10 ps left
in the slice).

How the top keeps the budgets
"""""""""""""""""""""""""""""

A budget binds only if the top is built to it. Until release 1.4 the top's repairs timed each
crossing against the slice's view, which says how much of the crossing the slice itself uses, and
a spine side could wander past its share whenever the slice left room: ``fsl_rd_data`` in MX came
to 510.3 ps against 505 ps in release-4, and such rows moved between 494 and 562 ps from build to
build (review K1). The top's flow now times each slice by a budget model of it
(``flow/tbu/budget_view.tcl``, written by ``make slice-budget-views`` for SS and FF). The model is
the slice's view with every port arc made at least as hard as the budgets:

* an input's setup arc puts its latest arrival at the slice's mean plus the spine's share, and
  its hold arc its earliest arrival at the mean plus the minimum delay,
* an output's late clock-to-output delay reaches the mean plus the period less the share, and its
  early delay the mean plus the minimum delay negated and the 8 ps of hold uncertainty.

The mean is the slice's own mean flop arrival, midway between early and late, which its view's
clock file gives at no clock slew, moved by the change of the view's clock tree path at the clock
slew of each table row, as the hand-off's report counts it. An output's rows grow with the load as
the view's rows do, from the 4 fF that the slice is signed off with, so that a heavier net at the
top slows the budget as much as it slows the slice. An input's rows do not follow the data slew,
and where the view's own row is harder at a slow edge, that row stays. Delays are divided by the
derate that the timer applies to them, and checks are not derated. Where the view's own arc is
harder it stays, so the top meets the slice as built and any slice that meets its budgets at the
slews and loads that it is signed off with. Each corner takes the minimum delays that the
constraints give there (``fsl_fetch_tile``: 55 ps at SS, 35 ps at FF).

Placement, the tree step, global route, the ECO and the flow's final report read the model at both
corners. Synthesis, sign-off, flat timing and the hand-off read the real views, so every figure
that signs the design off comes from the slice as built. We chose a model over constraints at the
slice pins because a maximum delay to a macro pin replaces that pin's own check, and the top would
then no longer see the view at all, and because one model serves all four placements, as one set
of budgets does. The timer and the report count from different points on the tap's clock. On an
input the timer takes the tap's early arrival and credits the path that the tap shares with the
launching spine register, which comes out about 2 ps easier than the report's mean arrival at SS.
On an output it launches from the tap's late arrival for setup and its early arrival for hold, about
5% of the tap's latency (13 ps at SS, 9 ps at FF) harder than the report, so the repairs keep the
output groups further inside their shares than the report asks.

While the flow repairs, the slices' clock pins also carry 10 ps more hold uncertainty than the
constraints' 8 ps (``flow/tbu/slice_hold.tcl``), and the repairs keep 6 ps of hold and the ECO
15 ps of setup in hand, all of which land on the model's arcs. In release-5 every group's spine
side kept at least 33.0 ps of its share (``fsl_rd_data``, MX, 472.0 ps against 505) at SS, far more
at FF, and at least 25.4 ps past its hold bound (``ing_param`` at FF). Run budget-4, placed
differently, kept 22.8 ps of share (``rfr_data``) and 9.8 ps past a hold bound (``fsl_fetch_tile``
at FF, 25.2 ps against 35), every input at least 26.8 ps. ``ing_data``'s hold side, 4.8 ps past the
mean edge at FF in release-4, came to 29.0 ps in release-5, so the inputs keep the 20 ps margin
that the budgets were derived with. The outputs' hold sides keep only the repairs' own 6 ps of
hold in hand, so they can come nearer their bounds than 20 ps, as ``fsl_fetch_tile`` did in
budget-4 (9.8 ps). That is safe, because the 20 ps margin serves a different purpose. It was put on
the budgets when they were derived from one top and had to hold for tops not yet built, whose spine
sides could move. Every top is now repaired to the bounds themselves through the model, and the
hand-off's report fails a build whose hold side crosses one, so each build meets its bounds by
construction. The repairs leave 6 ps past them, less what the last ECO round's clock trims then move
the spine against the slices (4.6 ps at FF in run final-eco-2, where the gap went from -4.0 to
+0.6 ps), and the hand-off report gives what is left in each build. The slice meets its minimum output delays at its
own sign-off, with its own 8 ps of hold uncertainty, so the crossing at the top keeps that
remainder on top of both levels' own checks, and flat timing times it as built in every release.

Each slice input drives at most 5 fF (``set_max_capacitance`` in the slice's constraints), a buffer
beside its pin. The pin's load is part of the crossing, since the spine's driver sees it. A repair
had moved the input buffers of six ``ing_param`` pins away from the pins and left up to 15.7 fF of
wire on them in run slice-10, which took 42 ps of the spine's share. With the limit the largest input load is
2.6 fF.

.. list-table:: Minimum delays against the spine side of hold in run balance-3 (ps past the slice's mean edge, worst placement)
   :header-rows: 1

   * - ports
     - dir
     - SS
     - FF
     - minimum delay
   * - ``fsl_rd_data``
     - in
     - 157.5
     - 83.9
     - 55
   * - ``fsl_fetch_tile``
     - out
     - 34.8
     - 11.8
     - -55 at SS, -45 at TT, -35 at FF
   * - ``tsr_data``
     - out
     - 35.8
     - 17.4
     - -60
   * - ``tsr_last``
     - out
     - 24.0
     - 12.6
     - -45
   * - ``rfr_valid``
     - out
     - -0.6
     - -0.2
     - -20
   * - ``err_frame``
     - out
     - -14.2
     - -7.8
     - -10
   * - ``run_out``
     - out
     - -7.9
     - -4.5
     - -15

On an input the spine side is the earliest arrival at the slice pin. On an output it is how long
past the mean edge the spine needs the pin held, without the 8 ps of hold uncertainty, which the
slice's own check charges. The hand-off's timing report has no TT session, so TT was not measured
in balance-3, and ``fsl_fetch_tile`` takes the value between its SS and FF ones there.

The row registers change no earlier than 83.9 ps after the mean edge at FF in run balance-3 (78.8 ps
on release-2's top in run slice-6), so the rows could take
60 ps. They keep 55 ps, the value that release-2's spine side gave, because the sign-off
configuration caps the rows' minimum input delay at 58.3 ps and the lower value only asks the
slice for more. With a minimum of 0 the rows took about 65 ps of hold cells, which cost them their
setup share at SS. The sign-off configuration caps every other minimum input delay at 0. The
shift-mode constraints give the rows the same 55 ps, because the row registers change no earlier
in shift, and shift still times the row flops' data pins, which the flow repairs for functional
mode only.

The spine registers of these output groups stand beside the slice pins or are clocked after the
slice's mean arrival, so the slice must hold those pins past its mean edge. ``fsl_fetch_tile``
keeps its own value at each corner, because one value of -55 ps would ask 23 ps more than the
spine needs at FF. A slice built in release-2 with a single value came out 8.8 ps short of setup
at SS on this group, because the hold cells that the FF check asks for also delay the pins at SS.
The constraints take the corner from the sign-off session, or from the flow, and use the SS value
where no corner is named. The flow times SS and FF in one session and takes the FF value, since at
SS the tile is held far longer than asked. The others keep one value for every corner. The
temporal-signal words ask twice as much at SS as at FF as well, but their outputs have well over
100 ps of setup to spare in the slice, so the hold cells that one value adds cost nothing that is
short.

The hand-off's timing report gives the spine side of every port group in each placement against
its share, the ring hops against their room and the hold side at each corner against that corner's
minimum delays, and fails on any that is over. It counts each slice's mean from the slice's own
timing, from the arrival at the clock pin's loads, since the tap's arrival at the top already
holds what drives the pin (the slice session's driving cell takes 3.5 ps at SS), plus the change
of the view's clock tree path between the slew of the slice's own clock driver and the slew that
reaches the tap at the top (12.5 to 12.9 ps at SS and 6.7 to 7.1 ps at FF in balance-4). It checks the setup shares at SS and at FF. On release-4's figures it stops at
``fsl_rd_data`` in MX, 5.3 ps over.

The level registers and their skid copies (``u_writeback.lvl_data`` and
``u_writeback.lvl_skid_data``, 224 bits) take ``lvl_ready`` into their enable, and synthesis gives
them no clock gate. They keep an enable multiplexer instead. A clock gate checks the enable against
its own clock pin, which the tree reaches about 35 ps before the registers', with a setup time of
44 ps, and a slice built with the gates missed the ``lvl_ready`` share by 4.4 ps. Being ungated,
the 228 level registers sat about 13 ps before the slice's mean on the tree, and a rebuild missed
the share by 10.7 ps. After the tree, one BUFx2 goes ahead of them on each of their 20 leaf nets,
which moves them about 40 ps later: in release-4's slice the latest of them arrives 27 ps after the
mean (flow report, SS). Their outputs had 38 ps of setup to spare in sign-off, and sign-off's clock
check holds registers on port paths near the mean, which they pass.

Run slice-6 built the slice against these budgets. Its whole sign-off run passed every check but
the comparison with the recorded figures, since synthesis now gives 3.5% fewer cells. The table
gives the worst slack of the groups with the least room, from the flow's own report and from
sign-off. Sign-off lists only the worst path of each endpoint, so its figure for an input group
covers the endpoints whose worst path starts there.

.. list-table:: Worst slack of the tightest port groups in run slice-6 (ps; flow / sign-off)
   :header-rows: 1

   * - ports
     - dir
     - setup, SS
     - hold, FF
   * - ``lvl_ready``
     - in
     - +4.0 / +4.4
     - +17.3 / +17.7
   * - ``ing_data``
     - in
     - +9.8 / +10.7
     - +5.4 / +4.0
   * - ``fsl_fetch_ready``
     - in
     - +12.7 / +13.9
     - +15.4 / +15.1
   * - ``fsl_rd_data``
     - in
     - +19.3 / +23.5
     - +29.1 / +28.9
   * - ``rst_core_n``
     - in
     - +6.6 / +8.7
     - +9.5 / +8.6
   * - ``fsl_fetch_tile``
     - out
     - +3.4 / +40.0
     - +19.6 / +27.6
   * - ``lvl_data``
     - out
     - +3.8 / +38.1
     - +20.6 / +38.7

The flow's report reads the output groups up to 37 ps tighter than sign-off, and the input groups
within 9 ps of it. The difference on the outputs is the router's timer (see `Timing in the flow
against sign-off`_).

Timing in the flow against sign-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flow's own figures are read in the router's timer on the router's extraction, with both
corners in one session. Sign-off reads each corner in a session of its own, in OpenSTA, on its own
extraction. We traced both levels on release-3's layouts by timing the same endpoints in sessions
that differ in one thing at a time.

In the slice, the router's timer counts an output delay with a reference register from that
register's early arrival, and credits the common clock path, where OpenSTA counts it from the late
arrival. On ``lvl_data[3]`` at SS that is 33.2 ps: the same layout and wires give +3.75 ps in the
router's timer and +36.82 ps in OpenSTA, and sign-off's wires add 1.2 ps more, to its +38.06 ps.
Inputs count from the late arrival in both and land within 1 to 4 ps. We found no setting that
changes this, and the slice's repairs run in the same timer, so they see every output budget about
33 ps tighter than sign-off does. That costs the output paths some area, not correctness, and the
flow's slice figures for output groups are read with that in mind.

At the top, three things part the flow's final report from sign-off. The stock final report
read the constraints that the stages carry on from the clock tree, whose port budgets count from
the register that was nearest the mean on the placement estimate, 40.6 ps after the mean on the
extracted wires in release-3. It read -5.85 ps at ``u_read_stage.spare_data[367]``. The final report
now extracts, reads the wires of each corner and then the constraints (``flow/tbu/final_report.tcl``),
which picks the register again, and the same layout reads -0.57 ps. The rest is the two
extractions and the shared session. The router's extraction holds 7.9% more wire capacitance than
sign-off's, which sets the via resistances as well, so the spine's mean comes 7.6 ps earlier and
the port net of ``fs_rd_data[367]`` has 31.1 ps of slew against 23.2 ps, worth 4.9 to 6.5 ps on
these paths in sign-off's favour. One set of constraints in a two-corner session also holds one
reference register for both corners, worth 0.6 to 0.85 ps either way. The flow cannot close these
without running sign-off's extraction, so its final setup figure is a bound on the safe side, not
a prediction. Hold goes the other way: the router's extraction read input hold up to 1.4 ps better
than sign-off in slice-6, so the top's ECO keeps 4 ps of hold in hand. On release-3's layout sign-off read +3.76 ps at that endpoint and +1.22 ps at its
worst.

Clock structure
---------------

The core clock enters on the west edge at the spine axis and runs along the
axis through three feed buffers to a root buffer at the spine center, the
middle of the die's width (x = 292.95 um). The four slice clock pins, the
taps, stand in two columns (x = 92.89 and 287.29 um) at the two edges of the
spine strip. Because the notch takes the east quarter of the die, the root
is about 100 um east of the middle of the two columns.

From the root a trunk runs back west along the axis to the H's center,
midway between the tap columns (x = 190.09 um). The center buffer drives the
H as one net: equal arms of 97.2 um east and west along the axis, and equal
legs of 30.2 um north and south to the taps. The asymmetry that the notch
causes thus sits in the trunk, which all four taps share, and past the
center there is only wire. From the center's output to a tap the late and
early arrivals at SS drift apart by only about 3 ps more, where the
branches balanced with extra wire left each tap about 200 ps of unshared
tree (review R14). Every tree cell is a
BUFx16f placed by ``flow/tbu/htree.tcl`` on a legal site and fixed there,
and the tree's nets are double width and double spacing on M6 and M7. The
script moves the center along the axis until the east and west taps arrive
together on the placement estimate. The mirrored slices put their pins on
the same columns, so the center stayed at the midpoint in every run.

The spine's own tree hangs from a head buffer beside the root. Its mean flop
arrival is matched to the slices' mean flop arrival as the flat clock report
measures it: the mean late arrival over the 25,480 spine flops against the
mean late arrival over the 42,712 flops of the four slices. The two means
must lie within 5 ps of each other at SS and at FF on the extracted release
layout, and ``make clock-tree`` fails outside that. The match matters
because flat timing counts the port budgets from the mean over both levels
and the top alone from the mean over the spine, and because the crossings
and the slice budgets assume that the spine's registers and the slices'
registers see the same edge. The tree builder bounds the spine's skew at
30 ps, because unbounded it spent skew on timing at the placement estimate
that routing did not keep (``runs/top-htree.rst``).

A slice's mean is its tap's arrival plus the slice's own mean flop arrival
from its clock pin. The slice's own mean comes from its routed timing: each
corner's view session writes it beside the view (``tbu_slice_slow.clock``,
``tbu_slice_fast.clock``), with the pin driven at no slew. The slew that
reaches a tap is large (about 80 ps at SS, since the center drives the whole H
as one net), and it delays every flop of the slice by the same amount, which
the view's clock tree table gives (16.9 ps at SS, 8.4 ps at FF in run
release-3). Taking the slice's mean midway between its earliest and latest
flop, as before, read it 3.7 ps early at SS.

Two trim buffers set the match, both on shared paths: ``htree_trim`` on the
trunk after the root delays all four taps, and ``spine_trim`` after the head
delays the whole spine. Each takes one of ten cells, BUFx4 and BUFx4f to
BUFx24, whose delays on these loads lie 1 to 4 ps apart. The two corners move
by different amounts for each cell (at SS about twice as far as at FF), so
the pair that balances both corners is not the one that balances either
alone. BUFx4, the slowest on the spine, joined the set when the spine's
picture counts moved its mean arrival: on sign-off's extraction of run
spine-fix-1 the best pair of the nine others left the spine 4.9 ps early at
SS and 4.7 ps at FF, and BUFx4 on the spine brings the expected gap within
2.8 ps at both corners. After the tree is built,
``flow/tbu/post_cts.tcl`` reads each cell's effect at both corners at the cells
that the trims drive, and keeps the pair that leaves the larger of the two
expected gaps smallest. Where no pair comes within 1.5 ps, a BUFx4 stage
goes ahead of the trim on the early side, and it stays only if it makes the
balance better. The placement estimate times the trunk and the H slower than
the router builds them on M6 and M7 at double width, so the expected gap adds
the estimate's error, which run balance-1 measured as 23.8 ps at SS and
17.4 ps at FF (routed gap less the estimated one, with the trunk driven by a
BUFx4f). The ECO then picks the two trims' cells again on its extracted wires
(``flow/tbu/eco_balance.tcl``), aiming at no gap, so that its repairs time a
balance near the final one.

That pick does not decide the release's balance, for two reasons that
release-4 and release-5 showed. Sign-off extracts the layout on its own and
reads the clock several ps away from the flow's extraction (see `Timing in
the flow against sign-off`_), and the ECO's later rounds route hundreds of
nets again after the pick. Release-4's ECO left +0.9 and +0.1 ps where
sign-off read -2.7 and -4.0 ps. Release-5 aimed the pick at that offset, and
sign-off read +6.4 and +4.5 ps, 2.3 and 1.9 ps above the ECO's own view, so
the aim moved the gap the wrong way and missed the limit at SS.

The balance is therefore picked last, where it is measured. The last ECO
round (``flow/tbu/eco_final.tcl``, ``make eco-final-top``) runs sign-off's
extraction of the routed top (``signoff run --only parasitics`` on the ECO's
DEF) and reads its SPEF at each corner. Each slice's own mean comes from
sign-off's extraction of the routed slice, which reads it 1.7 ps earlier at
SS and 0.4 ps earlier at FF than the view's session on the flow's extraction.
The round picks the trims again, aiming at no gap at both corners together,
and routes only the trims' nets and those of the frame-store cells that it
changes (see `Frame-store input windows`_). A second round reads sign-off's
extraction of that route. It keeps the trims while the larger gap lies within
3 ps, the limit less the 2 ps by which the first round's route moved the gap
on release-5's layout, and otherwise changes them only where that narrows the
larger gap by at least 1 ps. Where it changes anything, a third extraction
reads the result, which the stage's log gives, and ``make clock-tree`` in
``make signoff`` judges it.

On release-5's layout (run final-eco-1) the round's view read +6.5 and
+4.6 ps before the pick, where the flat report on the same wires read +6.4
and +4.5 ps, so the view and the report agree within 0.1 ps. It expected
+1.5 and +1.2 ps after the pick, and the flat report read +3.0 and +3.2 ps
once the trims' nets were routed: the spine trim went from a BUFx5 to a
BUFx4f, and its net of about 30 fF, routed again, came out 1.6 ps slower at
SS and 2.0 ps at FF. In the second round the best pair would have left
2.4 ps against 3.2 ps, less than the 1 ps of gain asked, so it kept the
trims.

The gaps at SS and FF move together but not by the same amount, so the pick
cannot set both to zero. Where the two gaps differ by d ps for every pair of
cells, the best pick leaves d/2 at both, and the band leaves 5 - d/2 ps for
the route after the pick. Sign-off's extraction put d at 1.9 ps in release-5
and 0.2 ps after the last round on release-5's layout, so the route's 2 ps
fits the band with room.

In release-7 the ECO's pick on the flow's extraction left -1.2 ps (SS) and
-0.8 ps (FF), sign-off's extraction read -1.8 and -2.4 ps before the last
round, already within the band, and neither round changed the trims.
``make clock-tree`` read -2.0 and -2.5 ps (``runs/release-7.rst``). The first
round has no band, since the ECO's pick on the flow's extraction can leave
the gap anywhere.

A trim's effect at FF is not a fixed share of its effect at SS: the ECO's
pick in balance-3 moved the gap by +3.6 ps at SS and +0.8 ps at FF, where the
trees as a whole scale by about 0.63. The pick therefore reads every pair at
both corners and keeps the one whose worse corner is best, and no ratio needs
to be known. In every run the pick left both corners within 2.6 ps on the
flow's extraction. On sign-off's, release-4 read -2.7 ps at SS and -4.0 ps at
FF, so FF comes nearer the limit, since sign-off's extraction moves the FF gap
more than the SS one.

.. list-table:: Spine mean less slices' mean, late arrivals, routed and extracted (ps)
   :header-rows: 1

   * - Run
     - How the balance was set
     - SS
     - FF
   * - release-2
     - one BUFx4 stage on the trunk, estimate
     - -4.9
     -
   * - release-3
     - no stage (estimate +22.5 ps, under half a stage)
     - +21.1
     - +7.5
   * - balance-1
     - trims and one spine stage, estimate without its error
     - +27.5
     - +17.8
   * - balance-2
     - trims, estimate with its error
     - -3.2
     - -0.8
   * - balance-3
     - as balance-2, trims picked again on the extracted wires
     - +0.3
     - -0.1
   * - release-4
     - as balance-3, on a clean build (flow's extraction / sign-off's)
     - -1.7 / -2.7
     - -2.3 / -4.0
   * - release-5
     - the ECO's pick aimed at release-4's offset (ECO's view / sign-off's)
     - +4.1 / +6.4
     - +2.6 / +4.5
   * - final-eco-1
     - release-5's layout, the last round on sign-off's extraction (expected / flat report)
     - +1.5 / +3.0
     - +1.2 / +3.2
   * - final-eco-2
     - release-4's layout, as final-eco-1
     - -0.0 / +0.8
     - -0.2 / +0.6
   * - release-6
     - the last round in the flow (expected / flat report)
     - +1.4 / +2.6
     - +1.1 / +2.8
   * - spine-fix-1
     - the spine's picture counts, nine trim cells (last round / flat report not run)
     - -4.9 / -
     - -4.7 / -
   * - release-7
     - as release-6, with BUFx4 among the trim cells (last round / flat report)
     - -1.8 / -2.0
     - -2.4 / -2.5
   * - release-8
     - as release-7, on the write-checked spine (last round / flat report)
     - +1.8 / +1.7
     - +1.2 / +1.1

The release-2 to release-3 drift came from the old adjustment, not from the
tree. It added a whole BUFx4 stage on the trunk only where the estimate put
the spine more than half a stage (about 32 ps) late. Release-2's estimate
read +34.2 ps, so it got the stage, and release-3's read +22.5 ps, after the
frame-store register slices had added 511 spine flops under the north pins,
so it got none. The stage also drove the whole trunk, where the estimate and
the route part most: it moved the routed taps by 40.2 ps against the 64.8 ps
estimated. With the stage gone the slices came out 40.2 ps earlier, and the
spine itself 13.8 ps earlier, so the gap moved from -4.9 to +21.1 ps. Runs
balance-3 and release-4 differ upstream of the tree (release-3's placement and
slice against this release's), and their gaps lie within 2.0 ps at SS and
2.2 ps at FF of each other on the flow's extraction (``runs/clock-balance.rst``).
The ECO times the slices by their views and reads the gap about 2.5 ps higher
than the flat report does, and sign-off's extraction reads it a further 1.0 ps
(SS) and 1.7 ps (FF) lower, so release-4's ECO left +0.9 and +0.1 ps where the
flat report on sign-off's wires reads -2.7 and -4.0 ps.

Tap spread is the figure that a path between two slices sees at SS with the
5% derates: for every ordered pair of taps, the late arrival at one less the
early arrival at the other, with the common path credited back (the late
less the early arrival at the last pin both share, here the center's
output), and the largest over the pairs. ``scripts/clock_tree.tcl``
measures it across both levels' netlists and sign-off's extraction of each and fails above
15 ps. It also prints the late arrivals' spread, for information only.

.. list-table::
   :header-rows: 1

   * - Figure (SS, routed, both levels flat)
     - Limit
     - Balanced branches (top-route-11)
     - Trunk and H (run top-htree-3)
     - Trunk and H, trunk stage (release-1)
   * - tap spread with OCV
     - 15 ps
     - 15.3 ps
     - 5.1 ps
     - 5.2 ps
   * - late arrivals' spread
     -
     - 4.5 ps
     - 2.3 ps
     - 2.5 ps
   * - insertion delay to the latest flop
     - 650 ps
     - 505.3 ps
     - 507.7 ps
     - 553.1 ps
   * - skew across the hierarchy (late arrivals)
     - 120 ps
     - 59.6 ps
     - 55.3 ps
     - 60.8 ps

The insertion delay to the latest flop rose from 527.2 ps in release-3 to
583.3 ps in release-4, and the latest flop is now a slice's level register.
On release-4's path to it (SS, sign-off's extraction) the trunk stage adds
28.5 ps, the trunk trim 28.2 ps and the level registers' BUFx2 40.0 ps, and
the rest of the path is 40.6 ps shorter than release-3's path to its latest
flop, another register. In release-5 the latest flop is a spine register of
the exchange's line buffer at 599.5 ps, since the spine came out 6.4 ps after
the slices at SS: its path holds the spine trim (40.5 ps, a BUFx5) and, past
its clock gate, two buffers in series (40.0 and 57.2 ps). That leaves 50.5 ps
under the 650 ps limit for a later change.

Skew across the hierarchy is the latest less the earliest late arrival over
the flops of both levels. The spine and a slice share only the tree up to the
root, so a path between them carries about 30 ps of OCV on top of that skew,
which its own timing includes.

Frame-store input windows
~~~~~~~~~~~~~~~~~~~~~~~~~

The frame-store inputs arrive 55% of the period after the clock edge, counted like every port
budget from the register nearest the mean clock arrival, and with a minimum delay of 0. Each one
lands in a port register beside its pin (``u_fs_exchange.u_read_stage``), so its path at the top is
the pin, the port buffer and the register, with hold delay in between. The window of such an input
is the sum of its setup slack at SS and its hold slack at FF, which the hold delay shares out. The
table takes both checks apart on release-4's sign-off timing, at the worst input of each.

.. list-table:: Frame-store input window in release-4, sign-off's timing (ps)
   :header-rows: 1

   * - term
     - setup at SS, ``fs_rd_data[249]``
     - hold at FF, ``fs_rd_data[511]``
   * - period less uncertainty
     - 677.9 - 20
     - 8 (added)
   * - input delay
     - 372.8
     - 0
   * - reference register, mean arrival
     - 512.9
     - 327.9
   * - capture register against the reference, mean arrivals
     - +0.5
     - +0.8
   * - OCV on the two latencies
     - 75.8
     - 46.4
   * - pin, port buffer and wire
     - 42.0
     - 31.2
   * - skid multiplexer
     - 40.3
     - none on this path
   * - hold delay cells
     - 108.2 (HB1xp67 27.7, HB4xp67 80.5)
     - 35.3 (HB4xp67)
   * - register setup or hold time
     - 18.0
     - 5.5
   * - slack
     - +1.26
     - +5.79

The capture registers sit at the reference within 1 ps at both corners, so the strip's place on
the tree does not narrow the window. What narrows it is the on-chip variation on the two clock
latencies, about 7.4% either side of the mean arrival at SS and 7.1% at FF, which the timer
charges in full: an input delay's reference register gets no credit for the clock path that it
shares with the capture register. At FF the hold check then needs 60.7 ps of data delay past the
reference's early arrival, the pin and buffer give 31.2 ps, and the rest comes from hold cells.
The HB4xp67 that the repair likes best falls in 75.5 ps at SS and 39.2 ps at FF (20 ps of slew,
0.72 fF), and with the derates on either side that is a ratio of 2.1, where the clock tree scales
by about 1.6, so each picosecond of hold bought at FF takes about two of setup at SS. On the other frame-store inputs the sums were 14.3 ps
(``fs_wr_ready``), 17.9 ps (``fs_rdreq_ready``) and 15.2 ps (``fs_rd_valid``) on the flow's
extraction of the same layout.

The window could be widened at its cause only by clocking the capture registers ahead of the
reference, so that less hold delay is needed, or by hold cells that scale less between the corners.
Both were tried and neither is kept (``runs/budget-model.rst``). A clock head of the strip's own,
25 ps ahead at FF, came out 22.4 ps ahead once routed, but the repairs before the route had padded
the inputs against the estimated arrival, and the least window on ``fs_rd_data`` fell to 6.7 ps.
Barring HB3 and HB4 and taking SLVT port hold cells gave 14.8 ps, and taking surplus hold cells out
in the ECO 19.2 ps, against 21.2 ps for the same flow without them. The windows of one flow move by
several ps from build to build: three builds with the budget model gave 12.7 to 23.8 ps at the least,
where release-4 gave 13.2 ps on the same extraction.

The window therefore stays narrow, and where the top leaves its margin inside it decides flat
timing, because flat timing counts the port budgets from another register. The top counts them
from the spine register nearest the spine's mean arrival, since sign-off's clock helper leaves
hardened blocks out of the mean. Flat timing counts them from the register nearest the mean over
all 68,192 flops of both levels, 42,712 of them in the slices. Both means are midway between the
early and late arrivals. Flat timing's reference therefore lies 42,712 / 68,192 = 0.63 of the
spine-to-slice gap away from the top's, on midway arrivals, which come to about 0.95 of the late
arrivals that the balance limit reads. At the limit of 5 ps either way that is 3.0 ps, earlier
when the spine is late and later when it is early. The choice of the nearest register at each
level adds to that: in release-5 flat hold came out 3.81 ps below the top's at FF, where the gap of
4.5 ps accounts for 2.68 ps, and flat setup 3.73 ps above the top's at SS, where the gap of 6.4 ps
accounts for 3.81 ps. Taking the larger remainder, 1.13 ps, at the limit gives 4.1 ps.

So every frame-store input bit must keep at least 4.5 ps on both sides at the top's sign-off, setup
at SS and hold at FF, and flat timing then passes wherever the balance lies within its limit. A bit
whose window is under 9 ps cannot keep 4.5 ps on both sides.

The last ECO round sets each bit's delay on sign-off's extraction (``flow/tbu/eco_final.tcl``).
For each frame-store input whose narrower side lies under 8 ps, its port buffer and every delay
cell on its paths take in turn the cell of their kind that gives the narrower side the most: the
delay cells a BUFx2 or an HB1xp67 to HB4xp67, the port buffer a BUFx2 to BUFx4f, each in LVT or
SLVT, since the SLVT cells fill the steps between the LVT ones. Only those cells change, and only
their nets are routed again. The round's view counts the budgets from one reference register for
both corners, where sign-off picks one for each, so its figures lie within about 1.5 ps of
sign-off's. The second round reads that route on sign-off's extraction and sets again the bits whose
narrower side it reads under 6 ps, the 4.5 ps asked at sign-off and the view's 1.5 ps, and where it
changes anything a third extraction reads the result.

An input with many registers can be bound on each side by a few of them,
which the port buffer cannot tell apart. ``fs_wr_ready`` reaches 547
registers of the write stage, and its window in the round's view is about
3 ps. Where a window is narrower than twice the margin, the buffers and delay
cells inside the port's cone also take, one at a time, the cell that gives the
narrower side the most, scored with the least slack of every register that
each drives, and the port buffer is set again on the wider window. A cell with
more than one load keeps at least its drive.

.. list-table:: Frame-store inputs before and after the last ECO round, on sign-off's extraction (ps, least / median over the ports)
   :header-rows: 1

   * - inputs
     - check
     - top, release-5
     - top, final-eco-1
     - flat, release-5
     - flat, final-eco-1
   * - ``fs_rd_data`` (512)
     - setup, SS
     - +0.92 / 18.55
     - +5.15 / 16.23
     - +4.43 / 22.06
     - +5.97 / 17.05
   * - ``fs_rd_data`` (512)
     - hold, FF
     - +3.04 / 8.71
     - +5.59 / 10.36
     - -0.32 / 5.36
     - +3.35 / 8.12
   * - other ``fs_`` inputs (9)
     - setup, SS
     - +3.21 / 10.35
     - +7.74 / 11.58
     - +6.72 / 13.86
     - +8.56 / 12.40
   * - other ``fs_`` inputs (9)
     - hold, FF
     - +3.36 / 12.36
     - +5.04 / 12.97
     - +0.01 / 9.01
     - +2.80 / 10.73

The top's columns are the last round's view in a two-corner session on sign-off's extraction. On
final-eco-1's layout sign-off itself read +4.6 ps of setup (``fs_rd_data[406]``) and +5.8 ps of
hold (``fs_rd_data[451]``), and in release-5 +0.70 and +3.49 ps. Final-eco-1 is the last round
applied to release-5's routed top, with the spine 3.0 ps (SS) and 3.2 ps (FF) after the slices.

In release-8 the round set 247 inputs and then 6 more (485 and 6 cells, 5 and 2 of them inside the
cones of 11 ports and one). The 512 ``fs_rd_data`` bits keep at least +6.1 ps of setup and +4.8 ps
of hold in the round's view, and flat timing reads them at +7.08 and +4.98 ps at the least.
``fs_wr_ready`` reaches 547 registers, and its window is about 3 ps in the round's view and 4.3 ps
flat, under the 9 ps that 4.5 ps on both sides needs. Sign-off's top timing reads it at +1.7 ps of
setup and +4.3 ps of hold, and flat timing at +2.56 and +1.73 ps, at release-8's balance of
+1.7 ps (SS) and +1.1 ps (FF). Flat timing therefore passes at this layout's balance, but the margin asked above is not
kept at that input, and a balance nearer the limit could take flat hold below zero there.

Protocol models
---------------

The slot and frame-store exchange protocol was model-checked in Murphi before
``slice_bufctl`` was written. The models, what they check and what they leave
out are described in the protocol model notes (TBU protocol models).

TBU interface
=============

The TBU takes residual coefficients of the LCEVC enhancement layer on four
ingress ports, one per vertical band of the picture, and returns the chosen
levels of every 4x4 transform unit (TU), a temporal-signal run-length stream
and a refresh-flag run-length stream to the entropy coder. It keeps the
temporal buffer in an external frame store, which it reads before a tile is
evaluated and writes after the tile has been decided. Software sets the
quantizer and cost parameters of each channel through an AHB-Lite slave.

This page gives what is seen at the ports and registers, fully enough to
verify the unit from. The arithmetic that turns coefficients into levels,
decisions and new buffer values is in `Arithmetic`_, and the run-length
formats are in `Run-length words`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 677.9 ps (1.475 GHz). Every port except ``ahb_*`` is
       timed against it.
   * - ``rst_core_n``
     - in
     - Core reset, active low. May be asserted at any time.
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk_core``.
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, asserted and released synchronously to
       ``hclk`` as AHB-Lite requires.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Both are 0 in functional operation.
       ``test_mode`` is high while testing and changes no function of this
       unit, whose resets are all synchronous.
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - Scan chains: chains 8s to 8s+7 belong to slice s, chains 32 to 35 to
       the spine's core logic and chain 36 to its ``hclk`` logic.

Both clocks must run while their reset is asserted. Outside its reset either
clock may stop, and an AHB access waits while ``clk_core`` is stopped.

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles. A core reset
alone clears the four slices, the spine's data paths, tile slots, the
run-state ring, the output merge and both run-length coders, STATUS and the
counters. It does not clear CTRL, the parameter table, the frame-store read
epoch or either end of the register handshake. ``rst_core_n`` passes through
a two-flop synchronizer first, so the unit sees it two ``clk_core`` edges
late. From the third edge after the one that first samples ``rst_core_n`` low
through the fourth edge after the one that samples it high, no core port
accepts or offers a transfer: ``ing_ready``, ``fs_rd_ready``,
``fs_rdreq_valid``, ``fs_wr_valid`` and every ``ec_*_valid`` are 0. A transfer
in the two cycles before that is completed normally. ``fs_rd_ready``, and
``ing_ready`` while CTRL.enable is 1, are 1 again at the fifth edge after the
one that samples ``rst_core_n`` high (two synchronizer flops, the two-flop
reset pipeline to the units, then the ready registers), and the first beat
offered then is taken normally. An AHB access that reaches the core side
while the synchronized reset is asserted ends with an ERROR response and has
no effect.

``hresetn`` must stay low for at least 2 ``hclk`` cycles and 8 ``clk_core``
cycles. It resets the AHB slave, both ends of the register handshake and
CTRL, so ``ing_ready`` is 0 from the fourth ``clk_core`` edge after the one
that first samples ``hresetn`` low until software sets CTRL.enable again.
Tiles already taken complete. An access in flight when ``hresetn`` is
asserted is dropped. ``hresetn`` alone does not touch the frame-store read
epoch or any tile in flight.

Both resets form a unit reset when a ``clk_core`` edge samples both low. An
overlap that no ``clk_core`` edge samples is a core reset and an ``hresetn``,
each alone. A unit reset also clears
the frame-store read epoch and the count of outstanding reads, and the
release leaves the epoch at 1 in either order of the two resets. A unit reset
is therefore allowed only while no frame-store read is outstanding, as at
power-up or after the frame store itself has been reset. With reads
outstanding, a line returned after the unit reset whose tag carries epoch 1
is taken as a new line, and the count is wrong from then on.

A NONSEQ transfer in the first ``hclk`` cycle after ``hresetn`` rises is
taken normally, because the slave is reset by ``hresetn`` directly and is not
held by a release synchronizer.

After a core reset the unit is usable without any action from software. The
four ingress ports restart at a common tile step (see `Ingress`_), every tile
of a channel is refreshed until one whole picture that started after the
reset has been refreshed (see `Forced refresh after a core reset`_), and frame-store
lines that were requested before the reset are accepted and dropped.

Ingress
-------

Port ``s`` carries band ``s`` to slice ``s``. A band is a vertical stripe of
tile columns, a quarter of the picture's width. At every tile step each port
carries either one tile of 128 beats or, where its band has no tile at that
step, a one-beat skip marker. All four ports carry the same picture at a
given step.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ing_valid[3:0]``
     - 4
     - Beat valid, one bit per port.
   * - ``ing_ready[3:0]``
     - 4
     - Beat ready, one bit per port. 0 while CTRL.enable is 0 and during a
       core reset.
   * - ``ing_data[639:0]``
     - 4 x 160
     - Port ``s`` at ``[160s+159:160s]``. Bits ``[127:0]`` of a beat hold
       coefficients 0 to 7 (coefficient ``j`` at ``[16j+15:16j]``, two's
       complement), bits ``[159:128]`` are the sideband ``sb[31:0]``.

A tile is 32x32 coefficients, 64 TUs of 4x4, sent as 128 beats. TUs follow
in raster order inside the tile (TU ``t`` is at TU row ``t / 8`` and TU column
``t % 8``). Beat ``2t`` holds coefficients 0 to 7 of TU ``t`` and beat
``2t+1`` holds coefficients 8 to 15, each TU in raster order. Beat ``r`` is
also row ``r`` of the tile in the frame store.

Sideband of a tile:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 31, 30, 29
     - first = 1, last = 0, skip = 0
   * -
     - 28
     - picture parity (selects the parameter set)
   * -
     - 27:26
     - plane: 0 Y, 1 U, 2 V
   * -
     - 25:20
     - channel, 0 to 47
   * -
     - 19:0
     - tile: frame-store tile number
   * - 1
     - 31:30
     - 0
   * -
     - 29
     - next1 valid
   * -
     - 28, 27
     - first tile of picture, last tile of picture
   * -
     - 26
     - forced refresh
   * -
     - 25:20
     - tile step, modulo 64
   * -
     - 19:0
     - next1: the next tile on this port
   * - 2
     - 31:30, 28:20
     - 0
   * -
     - 29
     - next2 valid
   * -
     - 19:0
     - next2: the tile after next1 on this port
   * - 3 to 126
     - 31:30
     - 0 (other bits are ignored)
   * - 127
     - 31, 30
     - first = 0, last = 1 (other bits are ignored)

Sideband of a skip marker, which is one beat whose coefficients are ignored:
bits 31, 30 and 29 are 1, bit 28 is the parity, bits 27:26 the plane, bits
25:20 the channel, bit 19 first of picture, bit 18 last of picture, bits 17:6
are 0 and bits 5:0 the step.

"First tile of picture" and "last tile of picture" are set on every band's
entry of the picture's first and last step. next1 and next2 name the next two
tiles on the port, skipping skip markers, and their valid bits are 0 where
there are none. They let the slice fetch a tile's old buffer two tiles ahead.
A wrong hint costs time but never changes a result.

Framing. A slice counts 128 beats from a beat with first = 1 that arrives
while it is between tiles. Between tiles, a beat without first is discarded
and counted in FRAME_ERRORS. Inside a tile the markers are checked but not
trusted: the tile always ends after 128 beats, and a beat inside the tile
with first = 1, a last bit on a beat other than 127 or a missing last on beat
127 is counted in FRAME_ERRORS and otherwise taken as data. A lost beat
therefore costs at most the rest of the next tile, after which the port is
back in step.

Alignment after a core reset. Each port discards beats until a beat with
first = 1, then holds until all four ports show the same step number (beat 1
of a tile, or the skip marker), discarding whole tiles or skip markers on the
ports that are behind. From then on the ports run freely. STATUS.aligned is
1 from that point. The step number must therefore not wrap (64 steps) within
the largest skew between ports, which the transform block keeps below 32
steps. Beats that the alignment discards, before a port's first beat with
first = 1 and in the entries of ports that are behind, are not counted in
FRAME_ERRORS. A beat after the entry at which a port aligns is framed and
counted as usual, even before the other ports align.

Entropy coder
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ec_lvl_valid[3:0]``, ``ec_lvl_ready[3:0]``
     - 4, 4
     - Level beat handshake, one per slice.
   * - ``ec_lvl_last[3:0]``
     - 4
     - Last beat (row 127) of a tile.
   * - ``ec_lvl_data[447:0]``
     - 4 x 112
     - Slice ``s`` at ``[112s+111:112s]``. Level ``j`` of the beat at
       ``[14j+13:14j]``, two's complement, 14 bits.
   * - ``ec_tsr_valid``, ``ec_tsr_ready``, ``ec_tsr_data[31:0]``
     - 1, 1, 32
     - Temporal-signal run-length words.
   * - ``ec_rfr_valid``, ``ec_rfr_ready``, ``ec_rfr_data[31:0]``
     - 1, 1, 32
     - Refresh-flag run-length words.

Each slice sends 128 level beats for every tile in the order of its tiles,
row ``r`` holding the chosen levels of beat ``r``'s coefficients. Skip markers
produce no level beats. A valid is held until its ready, and data do not
change while valid is 1 and ready is 0.

The temporal-signal surface holds one bit per TU (1 = coded against the
temporal buffer). It is ordered band-interleaved: for each tile step, bands 0
to 3 in turn, and the 64 TUs of a tile in raster order. A refreshed tile
contributes 64 zeros, and a skip marker nothing. ``ec_tsr`` carries the
surface of each picture as RUN and LIT words (EMPTY words are not sent on
this port). The refresh-flag surface holds one bit per tile in the same order
(bands 0 to 3 of each step, skip markers giving none), and ``ec_rfr`` carries
it as RUN words only. Both close their open run at the end of each picture,
so a picture's words never run into the next picture's. A picture of skip
markers only sends no word on either port.

Frame store
-----------

The frame store holds the temporal buffer of every channel as 512-bit lines.
A tile is 32 lines, line ``l`` of tile ``T`` at line address ``32T + l``, and a
line holds four buffer rows, row ``4l + i`` at bits ``[128i+127:128i]``. A row
holds eight 16-bit buffer coefficients in the order of the beat.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``fs_rdreq_valid``, ``fs_rdreq_ready``
     - 1, 1
     - Line read request handshake.
   * - ``fs_rdreq_addr[24:0]``
     - 25
     - Line address.
   * - ``fs_rdreq_tag[5:0]``
     - 6
     - Tag, returned with the line: ``{epoch[3:0], slice[1:0]}``.
   * - ``fs_rd_valid``, ``fs_rd_ready``
     - 1, 1
     - Read line handshake.
   * - ``fs_rd_tag[5:0]``, ``fs_rd_data[511:0]``
     - 6, 512
     - Returned tag and line.
   * - ``fs_wr_valid``, ``fs_wr_ready``
     - 1, 1
     - Line write handshake.
   * - ``fs_wr_addr[24:0]``, ``fs_wr_data[511:0]``
     - 25, 512
     - Line address and data.
   * - ``fs_wr_last``
     - 1
     - Last line (line 31) of a tile's write.

The frame store must answer reads in request order, and a read whose request
handshake comes after the handshake of a write's line must see that write.
The unit keeps full throughput for read latencies of 8 to 64 cycles from the
request handshake to the line's valid. ``fs_rd_ready`` is a register, so
it is 0 in a cycle only if in the cycle before two returned lines waited
inside the unit (the second one possibly taken in that cycle) and the older
of them could not move on, because its slice's two-line buffer held two lines
and was not unpacking the last row of the older one. This is never the case
for more than a few cycles in normal operation. It is also 0 during a core
reset, as given in `Clocks and resets`_.

Every frame-store output comes straight from a register and every input goes
straight into one. A core reset clears every register's valid at the third
edge, as for the other ports, so a line or request held inside the unit then
is discarded and never offered, and a write line discarded so makes no landed
report. While a port's valid is 0 its address, tag and data outputs are
undefined (``fs_wr_last`` is 0). The unit's own ready on each port is a register too, so it
depends only on transfers up to the previous cycle, and each port takes or
gives one transfer a cycle without a gap. A line request or a write line is
offered on the port in the cycle after the unit forms it, and a returned line
can reach its slice's buffer in the cycle after its handshake.

Each slice asks for at most one line every four cycles, and the four slices
share the request port round robin. The unit counts the reads outstanding at
the frame store (request handshakes less line handshakes), and a core reset
does not clear the count (a unit reset does). Because the frame store answers
in order, the lines still outstanding when a core reset ends are the first
ones returned after it, and the unit accepts and drops exactly that many.
The epoch in the tag advances by one at the end of every core reset, and a
returned line whose epoch differs from the current one is dropped as well. The count is eight
bits wide, so at most 255 reads may be outstanding, far more than the 64
cycles of latency allow.

Stale tiles. The unit never reads a tile that it has not finished writing: a
fetch of tile ``T`` waits while any buffer slot of that slice holds ``T``, from
``T``'s fetch to the handshake of its last written line. This covers a
channel of one tile, whose next picture returns to the same tile, and a frame
store that drains a tile to memory. Because the stall is per slice, the
frame store must see every write of a tile before the next read of that tile
only within one band, which the band layout guarantees.

Register interface
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``
     - 
     - Address phase, as AHB-Lite.
   * - ``ahb_haddr[15:0]``
     - 16
     - Byte address.
   * - ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``
     - 32, 32
     - Write and read data.
   * - ``ahb_hready``
     - 1
     - HREADY from the fabric.
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1, 1
     - Slave ready and response (0 OKAY, 1 ERROR).

Only 32-bit accesses are supported. A NONSEQ or SEQ transfer with HSIZE other
than 2, or with ``haddr[1:0]`` not 0, gets a two-cycle ERROR response and has
no effect. IDLE and BUSY transfers get a zero-wait OKAY. HBURST and HPROT are
ignored. Every other access waits (HREADYOUT low) while it crosses into the
core clock domain and back. At the rated clocks a register read has 4 or 5
wait states, and a register write, a parameter read and a parameter write
have 5 or 6. A parameter write that the unit refuses (see Parameter sets)
has the same wait states, then a two-cycle ERROR response, and no effect.
Reads of unmapped addresses return 0 and writes to them are ignored, both
with OKAY. Writes to read-only registers are ignored with OKAY,
and bits that a register does not define read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     -
     - 0x54425501
   * - 0x0004
     - CTRL
     - RW
     - 0, by ``hresetn``
     - bit 0 enable: the ingress ports take beats only while it is 1
   * - 0x0008
     - STATUS
     - RO
     - 0, by the core reset
     - bit 0 aligned, bit 1 the most recent entry on some port was
       refreshed by the spine's force
   * - 0x0010, 0x0014
     - SET_FREE0, SET_FREE1
     - RO
     - all 1, by the core reset
     - bit ``ch`` of channels 0 to 31, then 32 to 47 in bits 15:0: the four
       ports' most recently read headers of the channel belong to one
       picture, so the set that CUR_PARITY does not name is free
   * - 0x0018, 0x001C
     - CUR_PARITY0, CUR_PARITY1
     - RO
     - 0, by the core reset
     - the parity of each channel's most recently read header, same layout
   * - 0x0020 + 4s
     - TILES0 to TILES3
     - RO
     - 0, by the core reset
     - tiles (not skip markers) whose refresh entry slice ``s`` has
       delivered, wrapping at 2^32
   * - 0x0030 + 4s
     - REFRESHES0 to REFRESHES3
     - RO
     - 0, by the core reset
     - those of them that were refreshed
   * - 0x0040 + 4s
     - FRAME_ERRORS0 to FRAME_ERRORS3
     - RO
     - 0, by the core reset
     - discarded or malformed beats on port ``s``
   * - 0x1000 + 0x40 ch + 0x20 set + 4 field
     - PARAM
     - RW
     - not reset
     - parameter ``field`` of set ``set`` (0 or 1) of channel ``ch``

.. list-table:: Parameter fields
   :header-rows: 1

   * - Field
     - Name
     - Bits
     - Use
   * - 0
     - QSTEP_Y
     - 11:0
     - quantizer step of Y tiles, 1 to 4095
   * - 1
     - QRECIP_Y
     - 15:0
     - its reciprocal, normally floor(65536 / QSTEP_Y), capped at 65535
   * - 2
     - QSTEP_C
     - 11:0
     - quantizer step of U and V tiles
   * - 3
     - QRECIP_C
     - 15:0
     - its reciprocal
   * - 4
     - ROUNDING
     - 7:0
     - dead-zone rounding offset in 1/256 of a step
   * - 5
     - LAMBDA
     - 15:0
     - rate weight
   * - 6
     - BIAS
     - 15:0
     - refresh bias, in units of 256

Field 7 and channels 48 to 63 are unmapped. The parameter table is not
reset, so software must write both sets of every channel that it uses before
it sets CTRL.enable.

Parameter sets. Each channel has two sets, and the picture parity in a
header (a tile's beat 0 or a skip marker) selects one. Consecutive pictures
of a channel must alternate in parity, which is required of the transform
block. A header reads its set only once it is at the head of its port's
two-beat input buffer, so after its handshake it can wait there behind a
stalled tile for as long as that tile is held, often hundreds of cycles. A
tile reads its set once, after the handshake of beat 0 and by the sixth
``clk_core`` edge after that of beat 1 (or after the ports align, if that is
later), and carries it through the unit, so a write after that read never
affects the tile.

CUR_PARITY and SET_FREE count a header when it reads its set, not at its
handshake. CUR_PARITY counts it from the cycle of the read and SET_FREE from
the cycle after. A channel's CUR_PARITY is the parity of its most recently
read header on any port, so a port that lags and reads a header of the
previous picture sets it back. For each port and channel the unit counts
pictures, and a header whose parity differs from that of the port's previous
header of the channel starts the port's next picture. SET_FREE is 1 for a
channel exactly while the four ports' most recently read headers of the
channel belong to the same picture (the same count), and CUR_PARITY is then
that picture's parity. The count has six bits, enough for ports up to 63
pictures apart, far more than the skew that the transform block keeps (see
the alignment after a core reset, under `Ingress`_).

Software updates a channel by writing the set that CUR_PARITY does not name
while SET_FREE is 1, and the unit checks every write of the table in the core
cycle that carries it out. A write of set P of a channel takes effect, and
ends OKAY, only if in that cycle all of the following hold:

- the four ports' most recently read headers of the channel belong to one
  picture, as for SET_FREE,
- that picture's parity is not P, or the channel has read no header since
  the last unit reset,
- no header of the channel with parity P has been granted the read port and
  not yet read its set,
- no beat has broken the tile framing on any port since the last core reset.

Any other write of the table ends with ERROR and changes nothing. Every
header that reads its set after a write that took effect gets the new value.
Each write is therefore used by every tile of the next picture of parity P
or by none of them, and no picture mixes two values of a field, whatever its
length and the skew between the ports.

Writes can take effect only while the four ports are on one picture of the
channel. With pictures of S steps and the leading port k steps ahead, that is
the last S - k steps of each picture, so pictures no longer than the skew
leave no time at all while the channel runs. While SET_FREE is 0 every write
of the channel's sets ends with ERROR. A channel that pauses after a picture
of parity R keeps set R closed until its next picture, which has the other
parity and uses the set that is open.

An update of several fields can meet the start of the next picture. The
fields written before it apply to that picture, and the writes after it end
with ERROR. Software that needs the whole update in one picture checks the
seven responses. If any ended with ERROR, it writes the set again the next
time that CUR_PARITY names the other set with SET_FREE at 1, and the update
then takes effect two pictures later. For example, to update channel 5,
software reads CUR_PARITY0 (bit 5 is 0) and SET_FREE0 (bit 5 is 1) and then
writes set 1 of channel 5 at 0x1160 to 0x1178. The next picture of channel 5
uses each field whose write ended OKAY.

A beat that breaks the framing is a beat with first = 1 inside a tile or a
beat without first between tiles, as ingress forwards it to the slice (see
Framing, under `Ingress`_). It can take a header out of the picture counts,
so the ports' counts no longer show their pictures, and every write of the
table ends with ERROR from then until the next core reset. Such a beat is
also counted in FRAME_ERRORS, so software that sees FRAME_ERRORS rise and
needs to write parameters resets the core. A header that a framing error
swallows does not count. Where that header was its port's only entry of a
picture (a picture of one step), the port's count falls two pictures behind,
and SET_FREE of that channel no longer follows the pictures until the next
core reset.

After a core reset SET_FREE reads all 1 and CUR_PARITY 0, whatever picture
is in progress, and both describe only the headers read since the reset. A
port that has read no header of a channel since the reset counts as on a
picture of parity 0, so its first header of parity 1 starts its next
picture. A
core reset alone cuts the pictures in progress without telling their
parity, so both sets of every channel that had read a header since the last
unit reset stay closed until the channel's first header after the core reset
has been read. The rest of an interrupted picture therefore uses the set that
its tiles before the reset used. After a unit reset, as at power-up, both
sets of every channel are open until the channel's first header, which is
how software writes both sets before it sets CTRL.enable.

Register accesses and tiles in flight. An access is carried out in the core
domain in one cycle, and a parameter write that takes effect lands in the
table one cycle later. Counters and status bits read the value at that cycle,
so a read that meets a counter's increment returns either value. CTRL.enable
cleared during a tile stops the ports at the next beat. Tiles already taken
complete, and the current tile's remaining beats are taken when enable is set
again.

Arithmetic
----------

All values are integers. For each coefficient ``c`` of a beat and the old
buffer coefficient ``b`` at the same position, and for each candidate, intra
(I) and temporal (T):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - residual
     - ``r_I = c``, ``r_T = sat16(c - b)``, saturated to [-32768, 32767]
   * - magnitude
     - ``a = |r|`` (32768 for -32768)
   * - scaled
     - ``p = a * qrecip``
   * - level magnitude
     - ``m = min(8191, (p + rounding * 256) >> 16)``
   * - level
     - ``q = -m`` if ``r < 0``, else ``m``
   * - dequantized
     - ``d = min(32767, m * qstep)``, ``dq = -d`` if ``r < 0``, else ``d``
   * - distortion
     - ``D = (a - d)^2``
   * - rate
     - ``R = 0`` if ``m = 0``, else ``2 * floor(log2(m)) + 2``

``qstep``, ``qrecip`` and ``rounding`` are the tile's: the Y fields for a Y
tile and the C fields for U and V tiles. For each TU and candidate,
``J = sum(D) + lambda * sum(R)`` over its 16 coefficients. The TU is coded
temporal (ts = 1) when ``J_T < J_I`` and intra otherwise, so a tie is intra.

For the tile, ``J_ref`` is the sum of ``J_I`` over its 64 TUs and ``J_keep``
the sum of ``min(J_I, J_T)``. The tile is refreshed when its header's forced
refresh bit is 1, when the spine forces it (next section), or when
``J_ref - J_keep <= 256 * bias``. In a refreshed tile every TU is intra.

The level sent for a coefficient is ``q_T`` in a temporal TU and ``q_I``
otherwise. The new buffer value written to the frame store is
``sat16(b + dq_T)`` in a temporal TU and ``dq_I`` otherwise.

Example. With qstep 100, qrecip 655, rounding 85 and a coefficient c = 260
over b = 40: ``r_I = 260`` gives ``p = 170300``, ``m = (170300 + 21760) >> 16 = 2``,
``d = 200``, ``D = 3600``, ``R = 4``; ``r_T = 220`` gives ``p = 144100``,
``m = 2``, ``d = 200``, ``D = 400``, ``R = 4``.

Forced refresh after a core reset
---------------------------------

A core reset can cut a tile's writeback halfway, and tiles waiting on chip or
cut at ingress are lost, so the frame store may hold tiles that the decoder
never saw. The spine therefore counts, for every port and every channel, the
entries (tiles or skip markers) with "first tile of picture" that the port has
seen since the core reset, up to 2. An entry's count includes its own flag,
and the entry is refreshed when its count is below 2. So the picture that was
in progress at the reset, and the first whole picture that starts after it,
are refreshed on every band, which rewrites every tile of the channel before
any of them is used as a reference again. Because the count is kept per port,
the result does not depend on how far the ports are apart.

Example. A core reset arrives in picture 7 of channel 3 while one of its
tiles is half written. The rest of picture 7 and all of picture 8 are
refreshed, and picture 9 is coded normally.

Run-length words
----------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Meaning
   * - RUN
     - [31:30] = 00, [29] symbol, [28:20] = 0, [19:0] length
     - a run of ``length`` (at least 1) equal symbols
   * - LIT
     - [31:30] = 01, [29] = 0, [28:24] count, [23:0] bits
     - ``count`` (1 to 24) symbols, the first in bit 0; unused bits are 0
   * - EMPTY
     - [31:30] = 10, other bits 0
     - a slice's segment with no word (inside the unit only)

Each slice turns its tile's 64 TU bits ``t[0..63]`` into one segment, given
the open run (symbol ``s``, length ``L``) that the band before it left. If
``L = 0`` then ``s = t[0]``. Let ``j`` be the first index with ``t[j] != s``.
If there is none, no run closes and the open run grows to ``L + 64``.
Otherwise the segment begins with ``RUN(s, L + j)``. Let ``k`` be the start of
the tile's last run, the largest index with ``t[k] != t[k-1]``, or ``j`` if
there is none above ``j``. The bits ``t[j..k-1]`` follow as LIT words of 24
bits, the last one shorter, and the open run passed on is ``(t[k], 64 - k)``.
At the picture's last step, band 3 adds the open run as a final RUN word. A
segment thus has at most five words.

Example. Open run (0, 10) and a tile whose TUs are 0 for t[0..4], 1 for
t[5..6] and 0 for t[7..63]: ``j = 5`` gives ``RUN(0, 15)``, ``k = 7`` gives
``LIT(2, 0b11)``, and the open run passed on is ``(0, 57)``.

The refresh-flag coder emits ``RUN(flag, length)`` whenever the flag changes
and at the end of each picture.

Frame-store ports: register slices and their strip (fsport-1 to fsport-9)
=========================================================================

Release 1.1 met setup at the top but missed it by 12.45 ps in flat timing, on
the frame-store outputs. Those outputs left the spine through the output
multiplexer of the old write and request stages, about 180 ps of logic after
the last flop, so they had no margin for the flat view's reference register,
which shares less of the clock tree with the spine. Commit ``4a41c0c`` gives
each of the three frame-store ports a register slice with a skid entry
(``tbu_skid``): every output leaves a flop, every input lands in one, and the
far agent's ready drives only the load enables of the output registers, which
synthesis now leaves ungated (``ba5ad14``). The cycle counts at the ports did
not change.

Placement
---------

The floorplan places the registers that drive or take the frame-store pins in
an inclusive region right under the pins. The first strips failed. At half
density under pins one step (0.064 um) apart, the router was still at 9,911
violations, all in the strip, when we stopped it (fsport-1). At a quarter
density the strip was 46 um deep and the write data came out of it through
detoured, buffered wires (-43.7 ps, fsport-2). Without a strip the output
registers stood 34 to 140 um from their pins (fsport-3 and fsport-5).

The pins now stand two steps apart and span almost the whole east column, and
the strip holds the output registers of the write and request ports and both
entries of the read port (1,616 flops in 139.8 x 17.3 um). The skid entries of
the two output ports take no pin and stay free. Only once global route stopped
burying the buses into the slices under crosstalk buffers (``top-busrepair.rst``)
could the strip be judged: fsport-7 ended its ECO at +13.37 ps setup and
+7.94 ps hold.

.. list-table:: Trials (ECO end in its own view, SS setup / FF hold, ps)
   :header-rows: 1

   * - Run
     - Pins
     - Strip
     - End
   * - fsport-1
     - one step
     - all port flops, half density
     - stopped in detailed route
   * - fsport-2
     - one step
     - all port flops, quarter density
     - -65.15 / +3.37
   * - fsport-3
     - one step
     - none
     - -50.72 / +7.84 (buses into the slices)
   * - fsport-4
     - two steps
     - all port flops, quarter density
     - -6.95 / +6.49
   * - fsport-5
     - two steps
     - none
     - +12.99 / +6.47
   * - fsport-7
     - two steps
     - output registers and read port
     - +13.37 / +7.94
   * - fsport-9
     - as fsport-7, slice of slice-6
     - as fsport-7
     - +2.53 / -1.66, second ECO round -0.57 / +2.83

Input windows
-------------

An input port's budget counts from the clock arrival at a reference register,
and no common clock path is credited between that register and the port's
own, so 5% OCV on both latencies costs about 46 ps of the window at SS and
30 ps at FF. In fsport-9 the strip's flops were clocked about 25 ps after the
reference at FF and before it at SS, which left the window of a frame-store
input a few picoseconds wide once the repairs had put their delay cells on it
(``fs_rd_data[367]``: an HB1 input buffer and two delay cells, 194 ps at SS,
for 4 ps of hold at FF). Around the slice of slice-6 the ECO's first round left
a write output register 1.66 ps short of hold after extraction. A hold repair
alone on the extracted wires took ``fs_rd_data[367]`` 3 ps under setup, so the
ECO now runs a second round of both repairs on the extracted wires
(``3bc2b3a``).

Flat timing takes its reference near the mean of both levels, which at FF was
a slice register about 11 ps earlier than the top's. Frame-store setup now
meets there with room, but input hold reads that much worse: in fsport-7 the
top's view gave +7.87 ps at ``fs_rdreq_ready`` and flat timing -3.61 ps. An
ECO that saw every core input 12 ps earlier for hold (fsport-8) added 3,358
hold cells, cost 12 ps of setup, met the ingress and level inputs flat, and
still left ``fs_rdreq_ready`` at -5.14 ps, since its hold and setup share one
path; it was not kept.

Frame-store ports before and after
----------------------------------

Worst slack per group (ps), SS setup and FF hold, in the top's view (the top
with the slices' views, extracted) and flat (both netlists and parasitics).
Release-2 is release 1.1's closing run, fsport-7 the trial above, and
release-3 the closing run of release 1.2. The top's view here is the flow's
timer, one corner a session; sign-off's own timing of release-3 read the worst
frame-store input at +1.22 ps setup (``fs_wr_ready``) and +0.82 ps hold
(``fs_rd_data[151]``), and the outputs at +83.96 ps setup.

In release-3 every frame-store group meets setup flat, the outputs by
16.4 ps where release-2 missed by 12.45 ps. Flat hold misses by 2.26 ps at
``fs_wr_ready`` into the write port's output registers, where the flat view's
reference (a slice register) arrives earlier at FF than the top's; the top's
own view gave +2.42 ps there.

.. list-table::
   :header-rows: 1

   * - Group
     - release-2, top
     - release-2, flat
     - fsport-7, top
     - fsport-7, flat
     - release-3, top
     - release-3, flat
   * - outputs, setup
     - +8.49
     - -12.45
     - +49.02
     - +17.69
     - +49.04
     - +16.39
   * - outputs, hold
     - +31.56
     - +32.00
     - +19.30
     - +29.30
     - +39.05
     - +36.57
   * - inputs, setup
     - +5.10
     - +2.14
     - +13.18
     - +36.16
     - -0.27
     - +12.21
   * - inputs, hold
     - +9.52
     - +10.01
     - +7.87
     - -3.61
     - +2.42
     - -2.26

Not checked: the strip's effect on the drop of the supply near the north edge
beyond what sign-off's IR check reports, and any placement of the port
registers other than the strip and none.

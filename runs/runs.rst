Runs
====

One row a run of the flow, newest last. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 20 ps of setup uncertainty against
677.9 ps, with ideal clocks until a clock tree exists. Area is standard-cell
area without fill. A record of each run that decided something is beside
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - slice-1
     - tbu_slice
     - working tree before ``174676b``
     - placement
     - -149.1
     - -74.5
     - +10.5
     - not routed
     - not routed
     - 53,665 (synthesis)
     - 18,974
   * - slice-2
     - tbu_slice
     - ``174676b``
     - placement
     - -94.5
     - -9.8
     - +10.5
     - not routed
     - not routed
     - 56,507 (synthesis), 60,037 placed
     - 9,097 placed cells, 63.7% of rows
   * - top-1
     - tbu
     - working tree after ``174676b``, LANES override removed
     - placement
     - -64.7
     - -2.3
     - +6.6
     - not routed
     - not routed
     - 60,343 spine (synthesis)
     - 32.6% of the top's rows
   * - slice-be-4
     - tbu_slice
     - working tree after ``ecd7e1b``
     - clock tree, hold margin 10 ps
     - -1.5
     - -0.004
     - +6.5
     - not routed
     - not routed
     - 3,947 hold cells (3.3% of area)
     - 19,081 at placement
   * - slice-be-7
     - tbu_slice
     - working tree after ``ecd7e1b``
     - clock tree, hold margin 6 ps
     - -3.4
     - -0.012
     - +5.2
     - not routed
     - not routed
     - 3,063 hold cells (2.6%), SLVT 24.5%
     - 19,275
   * - slice-be-8
     - tbu_slice
     - same as slice-be-7
     - global route
     - -283.3
     - 
     - -8.8 (fast, estimate)
     - 21,094
     - not routed
     - hold cells 5.1%, SLVT 22.3%
     - 19,989 (75%)
   * - slice-be-9
     - tbu_slice
     - same as slice-be-7
     - detailed route, stopped after 10 rounds
     - 
     - 
     - 
     - 
     - 18,572
     - 
     - 
   * - slice-3
     - tbu_slice
     - ``68650c4`` less its reset of the last flags
     - placement with setup repair
     - -11.8
     - -0.28
     - not measured
     - not routed
     - not routed
     - 69,507 (synthesis), 71,567 placed, SLVT 11.9%
     - 69.6% of rows
   * - slice-fp-0
     - tbu_slice
     - netlist of slice-be-7, earlier floorplan
     - global route, stopped
     - +1.4 after the clock tree
     - 
     - 
     - 8,558
     - not routed
     - 55,780 (synthesis)
     - 9,029 after scan swap, 63.2% of rows
   * - slice-fp-6
     - tbu_slice
     - same netlist, seven-column floorplan, 183.60 x 174.42 um
     - detailed route
     - +9.7 at global route, +13.4 after routing (no OCV)
     - 
     - not measured
     - 0
     - 0
     - 55,780 (synthesis)
     - 62.1% of rows
   * - slice-4
     - tbu_slice
     - ``ae53526``
     - GDS, full sign-off run
     - +19.5 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 60,609 (synthesis), 68,941 placed; hold cells 3.35%
     - 9,922; 59.6% of rows at the floorplan
   * - top-2
     - tbu
     - ``ae53526``, slice views from slice-4's placement
     - placement with setup repair
     - 0.0
     - 0
     - +9.0
     - not routed
     - not routed
     - 
     - 
   * - top-be-1
     - tbu
     - ``ae53526`` with the routed slice's views and the H-tree hooks
     - detailed route, finishing stopped at extraction (shorts)
     - -512.2 at global route
     - -79.1 at global route
     - +3.2
     - 26,442
     - 2,004 router violations
     - 86,009 after route; hold cells 4.42%
     - 15,002
   * - top-route-2
     - tbu
     - ``2f53a51`` (reset bound, 60.48 um strip, density 50%)
     - global route
     - -27.7
     - -0.54
     - +11.5
     - 34
     - not routed
     - 
     - 
   * - top-route-3
     - tbu
     - ``d427a0f`` (notch pins set back, slice GDS merged)
     - GDS; partial sign-off
     - -38.7 flow; -35.0 sign-off, SS
     - -0.55 flow
     - met
     - 0
     - 0 router
     - 81,866 placed
     - 
   * - slice-5
     - tbu_slice
     - ``97163e9`` (outline for 62% at RTL freeze)
     - GDS, full sign-off run
     - +16.0 (sign-off, SS)
     - 0
     - +6.0 (sign-off, FF)
     - 0
     - 0 router, 0 DRC
     - 60,609 (synthesis); hold cells 3.29%
     - 9,947; 62.1% of rows at the floorplan
   * - top-route-4
     - tbu
     - ``cea8cd1`` (frozen RTL and die, ECO stage), feed points of ``7026786``
     - GDS; whole sign-off run cut off before drc, routing, levels
     - +14.0 flow; sign-off slack passed, SS to FF
     - 0
     - +9.2 flow; sign-off passed
     - 0
     - 0 router; drc not finished
     - 59,512 spine (synthesis); hold cells 6.83%
     - 
   * - top-route-5
     - tbu
     - ``cea8cd1``, grid with M7 every 5.4 um over the whole die
     - GDS (ECO stage)
     - -24.8 flow (-107.8 at global route)
     - -0.20
     - +7.2
     - 0
     - 0 router
     - 59,512 spine (synthesis)
     - 
   * - top-route-6
     - tbu
     - ``cea8cd1``, M7 every 5.4 um over the slices only, M8 every 5.4 um
     - GDS (ECO stage)
     - +2.9 flow
     - 0
     - +4.0
     - 0
     - 0 router
     - hold cells 7.66%
     - 
   * - top-route-7
     - tbu
     - ``cea8cd1``, M8 every 21.6 um, slices' M7 1.0 um
     - GDS (ECO stage), scratch folder
     - +3.2 flow
     - 0
     - +9.1
     - 0
     - 0 router
     - hold cells 6.17%
     - 
   * - top-route-8
     - tbu
     - ``9ab2e94`` (grid of the slices' current lines), built over earlier
       runs' files; set aside
     - GDS; sign-off run stopped after ``ir``
     - +7.2 flow, +3.3 flat
     - 0
     - +9.3 flow, +5.8 flat
     - 0
     - 0 router
     - 59,512 spine (synthesis); hold cells 6.24%
     - 
   * - top-route-9
     - tbu
     - ``eb935d8`` (slew pass in the ECO stage), fresh clone
     - GDS; whole sign-off run, drc failed (strap widths)
     - +11.5 flow, -11.7 flat
     - 0 flow, -0.041 flat (7 outputs)
     - +5.2 flow, +5.1 flat
     - 0
     - 0 router
     - 59,512 spine (synthesis); hold cells 6.30%
     - 
   * - top-route-10
     - tbu
     - ``e0dea6b`` (straps at the deck's maximum widths, 2 um M8), fresh clone
     - GDS (ECO stage)
     - -13.95 flow (-75.5 at global route)
     - 
     - +7.9
     - 0
     - 0 router
     - 
     - 
   * - top-route-11
     - tbu
     - ``5b0476f`` (1.6 um M8, the slices' M7 at offset 0.5 um), fresh folder
     - GDS; whole sign-off run
     - +13.8 flow, +2.5 flat
     - 0
     - +9.1 flow, +5.8 flat
     - 0
     - 0 router
     - 59,512 spine (synthesis); hold cells 6.38%
     - 
   * - dontuse-base-slice
     - tbu_slice
     - ``3817d62``, fresh folder
     - GDS
     - +11.96 flow
     - 0
     - +5.78 flow (FF)
     - 3 tracks at the last global route pass
     - 0 router
     - 68,690; hold cells 3.29%
     - 9,947
   * - dontuse-slice
     - tbu_slice
     - ``3817d62`` with the don't-use fix, fresh folder
     - GDS
     - +8.72 flow
     - 0
     - +6.36 flow (FF)
     - 1 track at the last global route pass
     - 0 router
     - 68,822; hold cells 3.51%
     - 10,223
   * - dontuse-base-top
     - tbu
     - ``3817d62``, views of dontuse-base-slice, fresh folder
     - GDS (ECO stage)
     - +13.79 flow
     - 0
     - +9.07 flow
     - 160 tracks at the last global route pass
     - 0 router
     - 59,512 spine (synthesis); hold cells 6.38%
     - 
   * - dontuse-top
     - tbu
     - ``3817d62`` with the don't-use fix, views of dontuse-slice, fresh folder
     - GDS (ECO stage)
     - -6.35 flow
     - -0.007 flow
     - +9.09 flow
     - 97 tracks at the last global route pass
     - 0 router
     - 59,704 spine (synthesis); hold cells 7.29%
     - 
   * - dontuse-top-b
     - tbu
     - as dontuse-top, views of slice-5
     - GDS (ECO stage)
     - +8.75 flow
     - 0
     - +5.84 flow
     - 311 tracks at the last global route pass
     - 0 router
     - 59,512 spine (synthesis); hold cells 6.78%
     - 
   * - top-htree-1
     - tbu
     - ``3817d62`` synthesis, slice-5, trunk and H with arm buffers, cells left to the legalizer
     - clock tree (ECO stage stopped on an unrelated change)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-htree-2
     - tbu
     - as top-htree-1, tree cells fixed on legal sites
     - GDS (ECO stage)
     - -12.35 flow, -11.9 flat
     - -0.04
     - +7.66 flow
     - 
     - 0 router
     - 
     - tap spread with OCV 7.7 ps
   * - top-htree-3
     - tbu
     - as top-htree-2, the center drives the whole H
     - GDS (ECO stage)
     - -9.28 flow, -8.75 flat
     - -0.01
     - +8.95 flow
     - 139 tracks at global route
     - 0 router
     - 
     - tap spread with OCV 5.1 ps
   * - top-htree-4
     - tbu
     - as top-htree-3, west bus and level stages in a region
     - global route (stopped)
     - -120.9 at global route
     - 
     - 
     - 
     - 
     - 
     - 
   * - close-trial-1
     - both
     - ``2310fea``: new tree, don't-use fix, slice without flush_second, bus-stage region
     - ECO stage (stopped)
     - -126.6 before the ECO
     - 
     - -21.1 before the ECO
     - 2,580 tracks at global route
     - 
     - 
     - 1,944 failing ends
   * - close-trial-2
     - both
     - ``5e125b3`` less the region
     - GDS (ECO stage)
     - -30.44 flow, -65.35 flat
     - -1.91
     - +9.23 flow
     - 109 tracks at global route
     - 0 router
     - 
     - slice flow +2.00 / +7.47; hold cells 4.52%; tap spread with OCV 5.9 ps
   * - close-trial-3
     - tbu
     - as close-trial-1, region 180 um wide
     - global route (stopped)
     - -362.6 at global route
     - 
     - 
     - 
     - 
     - 
     - 
   * - close-trial-4
     - tbu
     - as close-trial-2, tree builder at -max_skew 0
     - GDS (ECO stage)
     - -45.00 flow
     - 
     - +9.21 flow
     - 
     - 0 router
     - 
     - 
   * - close-trial-5
     - tbu
     - as close-trial-2, tree builder at -max_skew 30
     - GDS (ECO stage)
     - -15.47 flow, -32.39 flat
     - -2.01
     - +4.71 flow
     - 
     - 0 router
     - 
     - hold cells 5.07%; tap spread with OCV 5.2 ps
   * - release-1
     - tbu_slice
     - ``9c36213``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - +2.00 flow, +4.4 sign-off
     - 0
     - +6.35 flow, +7.0 sign-off
     - 
     - 0 router
     - 60,839 (synthesis)
     - 10,109
   * - release-1
     - tbu
     - ``9c36213``, make signoff on a clean checkout, views of release-1's slice
     - GDS; whole sign-off run, SIGNOFF FAIL (slack)
     - -15.47 flow, -28.1 sign-off, -32.4 flat
     - -2.01 flow, -8.84 sign-off
     - +4.71 flow, +8.9 sign-off, +7.4 flat
     - 
     - 0 router
     - 59,695 spine (synthesis); hold cells 5.07%
     - 15,462
   * - eco-trial-1
     - tbu
     - release-1's routed top before its ECO; ECO reads the constraints after its extraction
     - ECO stage
     - -1.12 flow, -1.50 at SS alone
     - -0.00
     - +9.21 flow
     - 
     - 0 router
     - 
     - 1,866 ECO cells
   * - eco-trial-2
     - tbu
     - as eco-trial-1, excess hold cells trimmed before the repairs
     - ECO stage
     - -1.06 flow, -1.30 at SS alone
     - -0.00
     - +9.21 flow
     - 
     - 0 router
     - 
     - 
   * - eco-trial-3
     - tbu
     - as eco-trial-2, trim again after the repairs, late LVT registers to SLVT
     - ECO stage
     - +2.78 flow
     - 0
     - +8.98 flow
     - 
     - 0 router
     - 
     - 
   * - eco-trial-4
     - tbu
     - as eco-trial-3, core port budgets 22 ps tighter during the repairs
     - ECO stage
     - -5.75 flow
     - -0.01
     - +4.23 flow
     - 
     - 0 router
     - 
     - 
   * - close-trial-6
     - tbu
     - eco-trial-1, and the constraints read again after global route
     - GDS (ECO stage)
     - -56.18 at global route, -22.95 flow
     - -0.06
     - +4.81 flow
     - 
     - 0 router
     - 
     - 
   * - close-trial-7
     - tbu
     - ``cebcb67`` (eco-trial-3 in the flow), release-1's slice
     - GDS; sign-off's slack check alone PASS
     - +1.95 flow, +5.6 sign-off, -12.45 flat
     - 0 flow, -0.98 flat
     - +8.98 flow, +5.4 sign-off, +7.39 flat
     - 
     - 0 router
     - 
     - 
   * - close-trial-8
     - tbu
     - as close-trial-7, select copies every 16 bits in ``tbu_port_fifo`` (RTL)
     - GDS (ECO stage)
     - -88.1 at global route, -23.64 flow, -23.63 flat
     - -0.35 flow, -0.55 flat
     - +6.52 flow
     - 
     - 0 router
     - 
     - 
   * - release-2
     - tbu_slice
     - ``cebcb67``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - +2.00 flow, +4.4 sign-off
     - 0
     - +6.35 flow, +7.0 sign-off
     - 
     - 0 router
     - 60,839 (synthesis)
     - 10,109
   * - release-2
     - tbu
     - ``cebcb67``, make signoff on a clean checkout, views of release-2's slice
     - GDS; whole sign-off run, SIGNOFF PASS
     - +1.95 flow, +5.6 sign-off, -12.45 flat
     - 0 flow, 0 sign-off, -0.98 flat
     - +8.98 flow, +5.4 sign-off, +7.39 flat
     - 
     - 0 router
     - 59,695 spine (synthesis); hold cells 4.43%
     - 15,340
   * - bus-trial-1
     - tbu
     - ``cebcb67`` (release-2's flow and RTL), release-2's slice
     - global route
     - -43.88 (repair's last row -17.92)
     - -1.47
     - +7.83
     - 79 tracks at global route
     - not routed
     - 
     - setup repair began at -354.6; worst bus path -43.9
   * - bus-trial-2
     - tbu
     - as bus-trial-1, close-trial-6's repairs after global route
     - global route
     - -56.18
     - -7.05
     - +6.71
     - 76 tracks at global route
     - not routed
     - 
     - worst bus path -56.2
   * - bus-trial-3
     - tbu
     - ``8a1e354`` (register slices on the frame-store ports), release-2's flow
     - global route
     - -64.96
     - -11.64
     - +7.92
     - 213 tracks at global route
     - not routed
     - 
     - setup repair began at -303.6; worst bus path -65.0
   * - bus-trial-4
     - tbu
     - as bus-trial-3, frame-store port registers in a strip under their pins (working tree's floorplan step)
     - global route
     - -77.85
     - -35.00
     - -2.74
     - 1,181 tracks at global route
     - not routed
     - 
     - worst bus path -75.6
   * - bus-trial-5
     - tbu
     - as bus-trial-1 and 3, tree step on global-route wires
     - global route
     - -117.13 and -107.08
     - -33.46 and -28.78
     - +7.89 and +7.84
     - 369 and 316 tracks at global route
     - not routed
     - 
     - 9,423 and 12,610 hold cells in the tree step; not kept
   * - bus-trial-6
     - tbu
     - as bus-trial-5, crosstalk buffering off
     - global route
     - -21.25 and -1.73
     - -0.10 and -0.00
     - +7.26 and +6.92
     - 101 and 240 tracks at global route
     - not routed
     - 
     - not kept
   * - bus-trial-7
     - tbu
     - as bus-trial-1, crosstalk buffering off from global route on
     - ECO stage
     - -7.71 at global route, +6.21 ECO
     - -0.01 at global route, 0 ECO
     - +7.83 at global route, +5.75 ECO
     - 269 tracks at global route
     - 0 router
     - 
     - setup repair began at -125.0; worst bus path +3.1
   * - bus-trial-8
     - tbu
     - as bus-trial-2, crosstalk buffering off from global route on
     - global route
     - -9.03
     - -0.01
     - +7.83
     - 353 tracks at global route
     - not routed
     - 
     - worst bus path +2.8
   * - bus-trial-9
     - tbu
     - as bus-trial-3, crosstalk buffering off from global route on
     - ECO stage
     - +0.21 at global route, +15.00 ECO
     - 0
     - +7.92 at global route, +9.23 ECO
     - 97 tracks at global route
     - 0 router
     - 
     - setup repair began at -90.3; worst bus path +0.2
   * - bus-trial-10
     - tbu
     - as bus-trial-4, crosstalk buffering off from global route on
     - global route
     - -32.63
     - -4.43
     - -10.55
     - 1,217 tracks at global route
     - not routed
     - 
     - worst bus path +14.6; worst path in the port strip
   * - bus-trial-11
     - tbu
     - as bus-trial-9, through ``make grt-top`` with the changed settings
     - global route
     - +0.21
     - 0
     - +7.92
     - 97 tracks at global route
     - not routed
     - 
     - figures equal to bus-trial-9
   * - bus-trial-12
     - tbu
     - ``397efb1`` (register slices on the frame-store ports, lines dropped by count at a core reset), release-2's flow
     - global route
     - -91.81
     - -25.83
     - +6.77
     - 1,089 tracks at global route
     - not routed
     - 
     - setup repair began at -312.4; worst bus path -91.8
   * - bus-trial-13
     - tbu
     - as bus-trial-12, crosstalk buffering off from global route on
     - global route
     - +0.42
     - 0
     - +7.77
     - 1,077 tracks at global route
     - not routed
     - 
     - setup repair began at -80.5; worst bus path +2.6
   * - fsport-1
     - tbu
     - ``4a41c0c`` (register slices on the frame-store ports), a strip of all port registers at half density under pins one step apart
     - detailed route, stopped
     - -165.5 (global route)
     - not read
     - not read
     - none left
     - 9,911 at the third iteration, in the strip
     - 
     - stopped: the router did not converge
   * - fsport-2
     - tbu
     - as fsport-1, strip at a quarter density (69.9 x 45.6 um)
     - ECO
     - -65.15
     - -11.92
     - +3.37
     - none left
     - 0
     - 
     - frame-store write data -43.7 through a detoured wire
   * - fsport-3
     - tbu
     - ``4bf359f`` (lines dropped by count), no strip, pins one step apart
     - ECO
     - -50.72
     - -6.52
     - +7.84
     - none left
     - 0
     - 
     - buses into the slices -50.7; every frame-store group met, outputs +3.1
   * - fsport-4
     - tbu
     - as fsport-3, pins two steps apart and a strip of all port registers (139.8 x 23.2 um)
     - ECO
     - -6.95
     - not read
     - +6.49
     - none left
     - 0
     - 
     - fs_wr_ready -6.5: the strip's registers clocked about 80 ps before the budgets' reference
   * - fsport-5
     - tbu
     - as fsport-3, pins two steps apart, no strip
     - ECO
     - +12.99
     - 0
     - +6.47
     - none left
     - 0
     - 
     - output registers 34 to 140 um from their pins; frame-store outputs +31.2
   * - fsport-6
     - tbu
     - as fsport-4, the output ports' skid entries left out of the strip (139.8 x 17.3 um)
     - global route
     - -150.1
     - -24.84
     - not read
     - not read
     - not routed
     - 
     - buses into the slices, before the global-route setting
   * - fsport-7
     - tbu
     - ``d36c3c9`` with the floorplan of ``6ab4c35`` (fsport-6 with the global-route setting)
     - ECO
     - +13.37
     - 0
     - +7.94
     - none left
     - 0
     - 
     - frame-store groups +13.2 or more in the top's view; flat setup met, flat hold -3.61 at fs_rdreq_ready
   * - fsport-8
     - tbu
     - as fsport-7, the ECO seeing the core inputs 12 ps earlier for hold
     - ECO
     - +1.19
     - 0
     - +6.45
     - none left
     - 0
     - 
     - 3,358 hold cells; flat hold at fs_rdreq_ready -5.14, ingress and levels met; not kept
   * - slice-6
     - tbu_slice
     - ``9951b9a`` with the per-group port budgets and the level registers ungated
     - GDS; sign-off
     - +1.23 (flow), +4.1 (sign-off)
     - 0
     - +5.41 (flow), +4.0 (sign-off)
     - none left
     - 0
     - 58,739 (synthesis)
     - 10,025; sign-off passed every check but ``record`` (synthesized cells 3.5% under release-2's)
   * - fsport-9
     - tbu
     - as fsport-7 around the slice of slice-6
     - ECO
     - +2.53
     - 0
     - -1.66
     - none left
     - 0
     - 
     - a second ECO round on the extracted wires gave -0.57 / +2.83 (kept)
   * - release-3
     - tbu_slice
     - ``0cdc237``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - +1.23 flow, +4.1 sign-off
     - 0
     - +5.41 flow, +4.0 sign-off
     - 
     - 0 router
     - 58,739 (synthesis)
     - 10,025
   * - release-3
     - tbu
     - ``0cdc237``, make signoff on a clean checkout, views of release-3's slice
     - GDS; whole sign-off run, SIGNOFF PASS
     - -0.57 flow, +1.2 sign-off, +1.23 flat
     - -0.001 flow, 0 sign-off, 0 flat
     - +2.83 flow, +0.8 sign-off, -2.26 flat
     - 
     - 0 router
     - 61,740 spine (synthesis); hold cells 5.71%
     - 15,457
   * - balance-1
     - tbu
     - after ``2a668a7``, release-3's placement and slice, from the tree
     - ECO
     - -1.14 flow
     - not read
     - -2.80 flow
     - not read
     - 0 router
     - not read
     - routed means +27.5 / +17.8 ps at SS / FF, the estimate's error measured
   * - balance-2
     - tbu
     - as balance-1, the estimate's error added
     - ECO
     - -1.16 flow
     - not read
     - +1.08 flow
     - not read
     - 0 router
     - not read
     - routed means -3.2 / -0.8 ps
   * - balance-3
     - tbu
     - as balance-2, trims picked again in the ECO
     - GDS
     - -1.55 flow (final report on extracted wires)
     - -0.005 flow
     - -2.74 flow, -2.80 flat
     - not read
     - 0 router
     - not read
     - means +0.3 / -0.1 ps; flat setup -1.75 ps (``fs_rdreq_ready``)
   * - slice-7
     - tbu_slice
     - minimum delays from balance-3, release-3's placement, from the tree
     - GDS; sign-off timing only
     - -11.29 flow, -8.6 sign-off
     - -0.87 flow
     - sign-off passed
     - not read
     - not read
     - not read
     - ``lvl_ready`` into ``lvl_skid_data``, 127 endpoints
   * - slice-8
     - tbu_slice
     - as slice-7, ``lvl_ready`` share 440 ps
     - GDS; sign-off timing only
     - 0.00 flow, +4.6 sign-off
     - 0
     - +2.5 sign-off
     - not read
     - not read
     - not read
     - 
   * - balance-4
     - tbu
     - ``620fb78`` working tree, top synthesized and placed again around slice-7
     - GDS
     - +0.79 flow (ECO)
     - 0
     - +4.12 flow
     - not read
     - 0 router
     - not read
     - means -1.4 / -2.6 ps; hold cells 4.90%; ECO mended no end
   * - close-4
     - tbu_slice
     - ``ed827cf``, make signoff on a clean checkout (stopped after the slice)
     - GDS; whole slice sign-off run, FAIL
     - -10.7 sign-off
     - -1.00 sign-off
     - passed
     - not read
     - not read
     - not read
     - ``lvl_ready`` into ``lvl_skid_last``, 213 endpoints; the run was stopped
   * - slice-9
     - tbu_slice
     - close-4's slice from the tree, level registers one BUFx2 later
     - GDS; sign-off timing only
     - -18.96 flow (``lvl_data`` output), +2.2 sign-off
     - not read
     - +6.8 sign-off
     - not read
     - not read
     - not read
     - ``lvl_ready`` +10.2 ps; one slew over (321.2 ps against 320)
   * - slice-10
     - tbu_slice
     - as slice-9 from global route, slew repaired after the stage
     - GDS; sign-off timing only
     - +2.7 sign-off
     - 0
     - +4.8 sign-off
     - not read
     - 0 router
     - not read
     - electrical passed
   * - balance-5
     - tbu
     - ``4625500`` working tree, balance-4's placement with slice-10's views, from the tree, 10 ps of hold in hand at the slices' inputs
     - GDS
     - +3.75 flow (ECO)
     - 0
     - +4.46 flow, +6.56 flat (flow's wires)
     - not read
     - 0 router
     - not read
     - routed means -6.2 / -3.2 ps, after the ECO's pick -0.5 / 0.0 ps; flat setup -0.34 ps (flow's wires); hold budgets none over
   * - close-5
     - tbu_slice
     - ``4625500``, make signoff on a clean checkout (stopped during the slice's sign-off)
     - GDS; slice sign-off up to DRC
     - sign-off passed
     - 0
     - sign-off passed
     - not read
     - not read
     - not read
     - stopped to take the next three commits into the release
   * - slice-11
     - tbu_slice
     - ``300b557``, from synthesis, at most 5 fF on each input
     - GDS; sign-off timing only
     - +4.7 sign-off
     - 0
     - +4.7 sign-off
     - not read
     - not read
     - not read
     - largest input load 2.6 fF (15.7 fF before)
   * - close-6
     - tbu_slice
     - ``961730a``, make signoff on a clean checkout (stopped after the slice's timing)
     - GDS; slice sign-off, FAIL
     - -4.2 sign-off
     - -0.005 sign-off
     - passed
     - not read
     - not read
     - not read
     - ``fsl_landed`` into ``u_bufctl.landed_q``, 2 endpoints; slice-11 had met at 6 threads, and the flow differs by thread count
   * - release-4
     - tbu_slice
     - ``dd0b348``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - 0.00 flow at placement, -18.37 flow final (``lvl_data`` outputs in the router's timer), +5.5 sign-off
     - 0 sign-off
     - +3.47 flow, +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis)
     - 10,043
   * - release-4
     - tbu
     - ``dd0b348``, make signoff on a clean checkout, views of release-4's slice
     - GDS; whole sign-off run, SIGNOFF PASS
     - +0.60 flow, +1.26 sign-off, -1.60 flat (sign-off's wires)
     - 0 flow, 0 sign-off
     - +6.81 flow, +5.79 sign-off, +6.41 flat
     - 
     - 0 router
     - 61,991 spine (synthesis); hold cells 4.42%
     - 15,430
   * - budget-1
     - tbu
     - working tree as ``d64b9d6``, top from release-4's netlist and slice, stages and ECO against the slice's budget model, ECO balance aimed at sign-off
     - GDS
     - +7.33 flow (budget model)
     - 0 flow
     - +3.83 flow
     - 135 (global route, left to the router)
     - 0 router
     - hold cells 5.52%
     - 146,480 design
   * - strip-1
     - tbu
     - working tree, budget-1 with a clock head of its own for the frame-store read strip, unbuffered from the root
     - ECO, stopped (RSZ-3017)
     - -
     - -
     - -
     - not read
     - not read
     - strip 128 ps late at FF once routed (222 ps of wire)
     - not read
   * - strip-2
     - tbu
     - working tree, as strip-1 with the strip's head beside the root
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - strip only 2.3 ps ahead at FF, aim 25
     - -
   * - strip-3
     - tbu
     - working tree, as strip-1 with a buffered feed from the root to the strip
     - GDS
     - -9.71 flow
     - -0.02 flow
     - +4.01 flow
     - 205
     - 0 router
     - strip 22.4 ps ahead at FF routed; balance +5.0 / +11.9 ps after the ECO
     - 146,332 design
   * - strip-4
     - tbu
     - working tree, as strip-3 with the write and request stages in the strip
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - strip of 683 sinks only 8.9 ps ahead at FF
     - -
   * - holdcells-1
     - tbu
     - working tree, budget-1 with HB3 and HB4 barred and SLVT port hold cells
     - GDS
     - +2.94 flow
     - 0 flow
     - +4.25 flow
     - 115
     - 0 router
     - hold cells 4.39%
     - 146,338 design
   * - trim-1
     - tbu
     - working tree, budget-1's routed layout, ECO taking out surplus hold cells on late paths
     - GDS
     - +6.90 flow
     - 0 flow
     - +3.92 flow
     - 135
     - 0 router
     - 54 hold cells faster, 8 taken out
     - 146,479 design
   * - budget-2
     - tbu
     - working tree as ``c98cdb9`` at 8 threads: budget-1's placement and tree (the thread count changed neither), the ECO with the hold mend's fix
     - GDS
     - +14.32 flow
     - 0 flow
     - +5.39 flow
     - 153
     - 0 router
     - 
     - 146,488 design
   * - budget-3
     - tbu
     - ``bd01f7d`` flow at 8 threads, the budget model counting from the slice's middle mean and following the load on outputs; its final layout is release-5's, bit for bit
     - GDS
     - +0.66 flow (budget model)
     - 0 flow
     - +5.78 flow
     - left to the router
     - 0 router
     - hold cells 5.84%
     - 146,518 design
   * - budget-4
     - tbu
     - ``d830cb0`` flow from the tree on budget-1's placement, which the first model made, so it differs from release-5 upstream of the tree
     - GDS
     - +9.78 flow (budget model)
     - 0 flow
     - +6.80 flow
     - left to the router
     - 0 router
     - hold cells 5.61%
     - 146,563 design
   * - release-5
     - tbu_slice
     - ``bd01f7d``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - -18.37 flow final (``lvl_data`` outputs in the router's timer), +5.5 sign-off
     - 0 sign-off
     - +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis)
     - 10,043
   * - release-5
     - tbu
     - ``bd01f7d``, make signoff on a clean checkout, views of release-5's slice
     - GDS; whole sign-off run, SIGNOFF PASS
     - +0.66 flow (budget model), +0.70 sign-off, +4.43 flat (sign-off's wires)
     - 0 flow, 0 sign-off
     - +3.49 sign-off, -0.32 flat
     - 
     - 0 router
     - 61,991 spine (synthesis); hold cells 5.84%; balance +6.4 / +4.5 ps
     - 15,571
   * - final-eco-1
     - tbu
     - ``e546f85`` last ECO round on release-5's routed top, sign-off's extraction
     - routed (no finish); sign-off's extraction and top timing, flat timing
     - +4.6 sign-off, +5.49 flat
     - 0 sign-off
     - +5.8 sign-off, +2.80 flat
     - 
     - 0 router
     - balance +3.0 / +3.2 ps (was +6.4 / +4.5)
     - not read
   * - final-eco-2
     - tbu
     - ``e546f85`` working tree, last ECO round on release-4's routed top, so it differs from release-5 upstream of the tree
     - routed (no finish); sign-off's extraction and top timing, flat timing
     - +6.0 sign-off, +5.49 flat
     - 0 sign-off
     - +5.4 sign-off, +4.88 flat
     - 
     - 0 router
     - balance +0.8 / +0.6 ps (was -2.7 / -4.0)
     - not read
   * - release-6
     - tbu_slice
     - ``c7fb57b``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - -18.37 flow final (``lvl_data`` outputs in the router's timer), +5.5 sign-off
     - 0 sign-off
     - +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis)
     - 10,043
   * - release-6
     - tbu
     - ``c7fb57b``, make signoff on a clean checkout, views of release-6's slice, last ECO round on sign-off's extraction
     - GDS; whole sign-off run, SIGNOFF PASS; every project check passes
     - +6.23 sign-off, +5.49 flat (sign-off's wires)
     - 0 sign-off
     - +4.47 sign-off, +2.71 flat
     - 
     - 0 router
     - 61,991 spine (synthesis); hold cells 5.86%; balance +2.6 / +2.8 ps
     - 15,573
   * - spine-fix-1
     - tbu
     - ``e9a3464`` working tree (the spine repair, trims BUFx4f to BUFx24), views of release-6's slice
     - GDS; no sign-off
     - -10.46 placement, +6.11 flow final
     - 0 flow final
     - +4.36 flow final
     - 
     - 0 router
     - 68,264 spine (synthesis); hold cells 5.73% (lists and delay cells); balance -4.9 / -4.7 ps on sign-off's wires
     - 16,403
   * - spine-fix-2
     - tbu
     - spine-fix-1 with BUFx4 among the trim cells (``d47a918``), from the clock tree on
     - GDS; no sign-off
     - -10.46 placement, +1.57 flow final
     - 0 flow final
     - +5.23 flow final
     - 
     - 0 router
     - balance -1.8 / -2.4 ps on sign-off's wires
     - not read
   * - release-7
     - tbu_slice
     - ``d47a918``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - -18.37 flow final (``lvl_data`` outputs and ``run_out[3]`` in the router's timer), +5.5 sign-off
     - 0 sign-off
     - +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis); hold cells 4.09% (lists and delay cells)
     - 10,043
   * - release-7
     - tbu
     - ``d47a918``, make signoff on a clean checkout, views of release-7's slice, last ECO round on sign-off's extraction; final DEF that of spine-fix-2
     - GDS; whole sign-off run, SIGNOFF PASS; every project check passes
     - -10.46 placement, +1.57 flow final, +5.3 sign-off, +2.53 flat (sign-off's wires)
     - 0 sign-off
     - +5.6 sign-off, +3.65 flat
     - 
     - 0 router
     - 68,260 spine (synthesis); hold cells 6.18% (lists and delay cells); balance -2.0 / -2.5 ps
     - 16,414
   * - write-check-1
     - tbu
     - ``053056d`` (the parameter-write check), clean build of both levels, slice as release-7's
     - GDS; sign-off's slack only, passes; flat hold fails
     - 0.00 placement, -10.72 global route, -1.02 flow final, +3.0 sign-off, +2.87 flat (sign-off's wires)
     - -0.07 global route, 0 sign-off
     - +4.1 sign-off, -0.13 flat
     - 124 gcell edges over adjusted capacity at global route, all with free tracks
     - 0 router
     - 69,329 spine (synthesis, flow's count); balance +1.9 / +1.2 ps
     - not read
   * - write-check-2
     - tbu
     - write-check-1's routed top with the cone step of the last ECO round (``1819651``), from that round on
     - GDS; flat timing passes
     - -1.52 flow final, +2.56 flat (sign-off's wires)
     - 
     - +1.73 flat
     - 
     - 0 router
     - balance +1.8 / +1.2 ps in the round's view
     - not read
   * - release-8
     - tbu_slice
     - ``4f97238``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - -18.37 flow final (``lvl_data`` outputs and ``run_out[3]`` in the router's timer), +5.5 sign-off
     - 0 sign-off
     - +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis); hold cells 4.09% (lists and delay cells)
     - 10,043
   * - release-8
     - tbu
     - ``4f97238``, make signoff on a clean checkout; final DEF that of write-check-2
     - GDS; whole sign-off run, SIGNOFF FAIL (gatesim, one bench test's expectation); every project check passes
     - 0.00 placement, -1.52 flow final, +1.7 sign-off, +2.56 flat (sign-off's wires)
     - 0 sign-off
     - +4.3 sign-off, +1.73 flat
     - 
     - 0 router
     - 69,325 spine (synthesis); hold cells 5.86% (lists and delay cells); balance +1.7 / +1.1 ps
     - 16,570
   * - release-9a
     - tbu
     - ``dd93e96``, make signoff on a clean checkout; stopped after lvs of the top's sign-off
     - gatesim 24 of 24 items pass, check fails on the stale open item
     - 
     - 
     - 
     - 
     - 
     - layouts those of release-8
     - not read
   * - release-9
     - tbu_slice
     - ``b7e3015``, make signoff on a clean checkout
     - GDS; whole sign-off run, SIGNOFF PASS
     - -18.37 flow final, +5.5 sign-off
     - 0 sign-off
     - +2.4 sign-off
     - 
     - 0 router
     - 58,542 (synthesis); final DEF that of release-8
     - 10,043
   * - release-9
     - tbu
     - ``b7e3015``, make signoff on a clean checkout; final DEF that of release-8
     - GDS; whole sign-off run, SIGNOFF PASS; every project check passes
     - -1.52 flow final, +1.7 sign-off, +2.56 flat (sign-off's wires)
     - 0 sign-off
     - +4.3 sign-off, +1.73 flat
     - 
     - 0 router
     - 69,325 spine (synthesis); hold cells 5.86%; balance +1.7 / +1.1 ps
     - 16,570

Records: ``sizing.rst`` (first synthesis and the choice of LANES),
``slice-2.rst`` (slice placement timing), ``slice-route-1.rst`` (the
first attempt to route the slice), ``slice-3.rst`` (lane timing cuts), ``slice-floorplan-1.rst`` (SRAM columns
with wire-only channels), ``slice-4.rst`` (the first routed slice and its
sign-off run), ``top-route-1.rst`` (the H-tree and the first route of the
top), ``top-route-2.rst`` (reset bound and spine strip), ``top-route-3.rst``
(the top routed clean), ``slice-5.rst`` (the slice on its frozen outline),
``top-route-4.rst`` (the frozen top, its ECO stage and its first whole
sign-off run), ``top-route-5.rst`` (the grid drawn again for the slices'
current, runs 5 to 11), ``top-htree.rst`` (the trunk and H, and the integration trials), ``release-1.rst`` (the closing run of release 1.0), ``top-portref.rst`` (where the port budgets count from, and the ECO after it), ``release-2.rst`` (the closing run of release 1.1), ``top-busrepair.rst`` (the setup repair of the buses into the slices at global route), ``top-fsports.rst`` (register slices on the frame-store ports and their strip), ``slice-6.rst`` (the slice on its own port budgets), ``release-3.rst`` (the closing run of release 1.2), ``clock-balance.rst`` (the spine's tree against the slices', and the slice budgets derived from it), ``release-4.rst`` (the closing run of release 1.3), ``budget-model.rst`` (the top repaired against the slice's budgets, and the frame-store input windows), ``release-5.rst`` (the closing run of release 1.4), ``final-eco.rst`` (the last ECO round on sign-off's extraction, tried on release-5's and release-4's layouts), ``release-6.rst`` (the closing run of release 1.5), ``spine-fix.rst`` (the spine repair's first layouts and the trim cells), ``release-7.rst`` (the closing run of release 1.6), ``write-check.rst`` (the parameter-write check and its layouts), ``release-8.rst`` (the closing run of release 1.7), ``dontuse.rst`` (don't-use cells in the final
layouts), ``mutants.rst`` (surviving mutants).

Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and keeping only the faults that a case
could show (R1 to R13). A second review of the plan added the cases D1 to D5,
the protocol models added M1 and M2, the top bench B1, and the top's first
whole sign-off run S1. After the first full pass, R14 changed the clock tree
and R15 the planned sizes, and the changed clock plan had a review of its
own, by working the same kind of cases (C1 to C6). The register slices
on the frame-store ports changed the block's boundary after RTL freeze, and
that change had a review of its own as well (P1 to P6), and so did the
clock balance by trim buffers and the minimum delays derived from it (K1 to
K8), and the budget model that the top now repairs against, with the
ECO's aim at sign-off's balance (L1 to L6), the last ECO round on
sign-off's extraction (E1 to E5), the spine repair of the parameter-set
status and the output flags (F1 and F2), and the check of parameter writes
that mends F1 (G1 to G6). The table keeps
each failing case, its
severity, what we changed (or why nothing), and the test or run that covers
it. ``bench:NAME`` is the top bench's run ``+test=NAME`` (``tb/tbu_tb.sv``);
slice bench runs (``tb/tbu_slice_tb.sv``) are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a one-tile prefetch at 8 lanes and 64 cycles of read latency,
       the second half of tile k's rows lands while tile k is being
       evaluated from the same slot, so one pair owes 144 accesses in 72
       cycles and a tile takes 164 cycles (78% of peak).
     - high
     - Headers hint the next two tiles, so the fetch of k+2 starts with tile
       k. The fetch has priority at the pair arbiter, then evaluation, then
       writeback. See D1 for the pair mapping.
     - Murphi slot pipeline model; ``bench:workload`` (``coef_gps``)
   * - R2
     - Level banks split by tile parity: tile k's writeback and tile k+2's
       evaluation use the same single-port SRAM for eight cycles a tile, and
       more with output backpressure.
     - medium
     - Rows interleave across the two SRAMs of a bank; writeback reads the
       other parity with a one-row skid.
     - ``bench:backpressure``; slice bench run ``test=backpressure``
   * - R3
     - A credit for every outstanding line at 64 cycles of latency needs 18
       lines a slice, 36,864 flops in all, more than the spine.
     - medium
     - Requests paced at one line per four cycles per slice, a two-line
       buffer per slice, ``fs_rd_ready`` low only while the head line's slice
       is full (since the frame-store ports got register slices, only while a
       second line waits behind it, see P3).
     - spine cell count at first synthesis (``runs/sizing.rst``);
       ``bench:latency_jump``
   * - R4
     - "Nearest 70,000 cells" could pick 6 lanes (35.4 G, below the goal), and
       at 7 lanes the gearbox cycle breaks a 16-cycle latency split.
     - high
     - ``LANES`` is 7 or 8 only; the latency split is 14 cycles nominal.
     - cell counts per ``LANES`` in ``runs/sizing.rst``; every slice bench
       run asserts the 16-cycle bound and prints ``refresh_latency_cycles``
   * - R5
     - A still picture closes no run at step 0, and unequal horizontal bands
       leave slices with no tile at some steps, so the merge waits forever.
     - high
     - Vertical bands, skip markers, exactly one segment and one refresh
       entry a slice a step (EMPTY where nothing closes), picture end closed
       by the slice at position 3.
     - ``bench:all_temporal``, ``bench:unequal_bands``; slice bench runs
       ``case=all_temporal`` and ``test=unequal_bands``
   * - R6
     - A core reset clears the core end of the register handshake while a
       write is in flight, so the write is lost but ends OKAY, or an ERROR
       write is done later; ``hresetn`` alone makes a phantom access.
     - high
     - Both ends of the handshake are reset by ``hresetn`` only; the core end
       answers with an error bit while the core is in reset; minimum reset
       lengths stated.
     - ``bench:reset_crossing``
   * - R7
     - A core reset with 64 lines outstanding: the first tile after reset takes
       the old lines as its own, and a cut writeback leaves a half-new tile.
     - high
     - Read tags carry an epoch, stale lines are dropped, ingress discards
       until a tile's first beat, ``ec_lvl_last`` delimits tiles, forced
       refresh after a core reset (see D2).
     - ``bench:core_reset``, ``bench:fetch_reset``; slice bench run
       ``test=reset_mid``
   * - R8
     - A parameter write during a picture lets the rest of the picture use the
       next picture's step.
     - medium
     - Two parameter sets per channel, selected by picture parity; SET_FREE
       status.
     - ``bench:param_switch``
   * - R9
     - The SRAM pins lie on one long edge, 588 um in all, which a 150 x 140 um
       slice cannot face to logic; rotating them runs their M4 stripes along
       the M5 straps.
     - high
     - Unrotated macros in columns with pin edges facing logic; outline derived
       from that arrangement.
     - first routing attempt (``runs/slice-route-1.rst``), which showed the
       facing pairs overflow their channel mouths; the seven-column floorplan
       with wire-only channels (``runs/slice-floorplan-1.rst``) routed, and
       the slice passes sign-off on it (``runs/slice-4.rst``) and on the
       outline frozen for 62% (``runs/slice-5.rst``);
       ``scripts/check_floorplan.tcl`` in CI
   * - R10
     - ``cells = 140000`` lets a slice of 150,000 cells pass the size check,
       though the machine cannot sign it off.
     - medium
     - None: the locked count is a ceiling. The working target of 70,000 sets
       ``LANES``.
     - cell counts at first synthesis (``runs/sizing.rst``)
   * - R11
     - A 1.5% top share of the IR drop is out of reach at 3.9 W/mm2 with
       point feeds 40 um apart.
     - high
     - Split 1% slice and 2% top; pad-sized feed points on M9 at most 35 um
       apart per rail; M6/M7 straps over the slices for about 110 mA a rail.
       The routed slice draws 191 mA a rail, and the first grid gave 4.6%;
       the grid over the slices was drawn again for that current
       (specification, Power grid).
     - ``ir`` of the routed slice against its 1% (``runs/slice-5.rst``) and
       of the routed top against its 2% (``runs/top-route-4.rst``, then
       ``runs/top-route-5.rst``); ``scripts/ir_split.py`` holds their sum to
       3% per rail
   * - R12
     - A clock gate without the reset in its enable keeps its flops' power-up
       state through a synchronous reset; a one-tile band can be fetched again
       before the window that starts at evaluation; ``rfr_`` had no ready.
     - medium
     - Clock gates take the reset into their enable; the stale window starts
       at the fetch; ``rfr_`` has valid and ready, and ingress stops before the
       refresh-flag queue fills.
     - four-state reset check (``make reset-x``); ``bench:one_tile``; slice
       bench run ``test=one_tile``
   * - R13
     - The throughput goal left out the padding of edge tiles (2160 and 1080
       are not multiples of 32).
     - medium
     - The goal is 36.10 G coefficients/s on 12,240 padded tiles a picture.
     - ``bench:workload`` (``coef_gps``)
   * - D1
     - All TUs temporal, input always valid, 64 cycles of latency: with tile k
       in pair k mod 3, evaluation of tile 4 and writeback of tile 1 start
       together on pair 1 and alternate for 128 cycles each, and every tile
       then takes 256 cycles (23.6 G).
     - high
     - Each tile is spread over all three pairs (address 128 slot + row, pair
       address mod 3, row address div 3), so the three streams fall on
       different pairs.
     - Murphi slot pipeline model; ``bench:all_temporal`` bounds every
       tile's level output to its 167-cycle budget; ``bench:workload``
   * - D2
     - A core reset in picture 7 while half of tile T is written: picture 8
       starts and the forced refresh ends, but T is fetched half new and
       coded against it, and the decoder's picture stays wrong.
     - high
     - Force refresh for every port and channel until the second
       first-of-picture entry after the reset, so the picture in progress and
       the first whole picture after the reset are refreshed in every band.
       Counting per port keeps the result independent of port skew.
     - ``bench:core_reset`` (a first-of-picture tile discarded while
       aligning must not count)
   * - D3
     - After a core reset port 0 restarts at step 100 and port 1, cut in the
       middle of step 100, at step 101; the ring, merge and refresh coder then
       combine bands of different steps forever.
     - high
     - A 6-bit step number in every header; after a core reset each port
       discards tiles until all four show the same step.
     - ``bench:core_reset``
   * - D4
     - ``hresetn`` rises and the master issues a NONSEQ write in the first
       ``hclk`` cycle; a slave held by its release synchronizer misses the
       address phase, and the write disappears with OKAY.
     - medium
     - ``hresetn`` is synchronous to ``hclk`` (AHB-Lite), and the AHB slave is
       reset by it directly; only the core end uses a synchronizer.
     - ``bench:hreset``, with a fabric model that drives ``ahb_hready``
   * - D5
     - ``hresetn`` falls in the setup window of a core edge; an asynchronously
       asserted reset reaches synchronous-reset flops of the running core
       domain and can leave a register half written.
     - medium
     - Both edges of both resets are synchronized into ``clk_core``; the
       request toggle has three synchronizer flops, so the reset arrives
       first; held address and data are not reset.
     - sign-off ``crossings`` (reset scheme); ``bench:reset_crossing``
   * - M1
     - (protocol model) The exchange leaves reset before a slice still in its
       old state, accepts that slice's fetch on the new epoch, and delivers
       rows to a slice with no fetch outstanding.
     - high
     - The exchange's slice side takes the slices' delayed reset, and the
       epoch advances at its release.
     - Murphi message model (``make model-faults``:
       ``messages_reset_skew``); ``bench:fetch_reset`` cannot reach it at the
       minimum reset length, so only the model covers it
   * - M2
     - (protocol model) Tiles discarded while the ports align after a reset
       advance the forced refresh, so a channel leaves it one picture early.
     - high
     - Only entries passed to a slice count.
     - Murphi message model (``messages_force_on_discard``);
       ``bench:core_reset``
   * - B1
     - (top bench) ``hresetn`` alone cleared the read epoch, so lines that the
       core still waited for were dropped and the unit stalled.
     - high
     - ``hresetn`` alone keeps the epoch; only a unit reset clears it.
     - ``bench:hreset``
   * - S1
     - (sign-off) Synthesis mapped the test-mode bypass around the core
       reset's synchronizer to an OA222 with a consensus term, so with
       ``test_mode`` at 0 ``rst_core_n`` still reached about 3,500 flops and
       clock-gate enables past the two flops, and the crossing check took
       each as an unsynchronized first stage.
     - medium
     - The synchronizers have no test-mode path. Every functional flop has a
       synchronous reset or none, so scan sets the reset through the
       synchronizer's own flops. This changes the plan, which had
       ``test_mode`` bypass them.
     - sign-off ``crossings`` at the top (``runs/top-route-4.rst``);
       ``make reset-x``; ``make scan-shift-top``
   * - R14
     - (first full pass) The root stands about 100 um east of the middle of
       the tap columns because of the notch, and the tree balanced the short
       east side with extra wire, so each tap had about 150 ps of tree that
       no other tap shared. With 5% OCV, slice 1's late arrival less slice
       3's early one, with the root's output credited, was 15.3 ps on the
       routed top, against 15 ps.
     - high
     - A shared trunk from the root to the point midway between the tap
       columns, then one symmetric H driven as one net. The tap spread is
       measured as the largest late-at-one less early-at-another over all
       tap pairs, with the common path credited back.
     - ``scripts/clock_tree.tcl`` (fails at 15.3 ps on top-route-11, passes
       at 5.1 ps on top-htree-3 and 5.2 ps in the closing run release-1);
       ``make signoff``
   * - R15
     - (first synthesis) The planned sizes (70,000 a slice, 30,000 for the
       spine) were not what the full RTL gives: about 60,000 a slice at 8
       lanes and 60,000 for the spine, whose registers alone are about
       25,000.
     - medium
     - Planned sizes corrected to 60,000 and 60,000, the locked ceilings set
       to twice them. Neither level padded or cut.
     - cell counts at first synthesis (``runs/sizing.rst``) and in each
       sign-off run
   * - C1
     - (clock review) The H is balanced on the placement estimate, which
       cannot see the routed wires. With about 45 ps past the center, a
       one-sided detour of about 70 um of double-width M6 would take the
       spread past 15 ps, and nothing before sign-off would show it.
     - medium
     - No change to the order of routing. The spread is measured on the
       routed, extracted layout of both levels and fails above 15 ps. Driving
       the whole H from the center as one net, with no arm buffers, brought
       the routed spread to 5.1 ps, against 7.7 ps with an arm buffer in each
       tap column (runs top-htree-3 and top-htree-2).
     - ``scripts/clock_tree.tcl`` on every routed top
   * - C2
     - (clock review) With 5% derates, 200 ps of unshared tree gives at
       least 20 ps, so the 15.3 ps reported for the old tree means either a
       shorter unshared path or a measurement without the net derate.
     - medium
     - The measurement derates cells and nets and credits the last shared
       pin. On top-route-11 the late-early difference of the worst pair
       exceeded the root's by 15.3 ps, so the unshared part was about 150 ps,
       not 200.
       The script prints each pair's arrivals and credit.
     - ``scripts/clock_tree.tcl`` output on top-route-11
   * - C3
     - (clock review) Flops are clocked about 480 ps after the port edge. If
       port budgets counted from the port's edge, a notch output would miss
       by about 84 ps before clock-to-output.
     - medium
     - No change: the constraints count port delays from the mean clock
       arrival at the port registers once the tree is built (Clocks, resets
       and modes), and the integration notes give the insertion delay.
     - sign-off ``budgets`` at the top
   * - C4
     - (clock review) A BUFx4 delay stage on the trunk drives about 100 um
       of wire at 64 ps with a 74 ps slew, so the spine can be matched only
       to about 20 ps, and the stage lies where spine and slice flops part.
     - low
     - No change. The stage lies on the path that all four taps share, so
       it moves no tap against another. The granularity is real: in
       close-trial-5 and release-1 the spine's tree came 34.2 ps behind the
       slices on the estimate, one BUFx4 stage took it to 30.6 ps ahead,
       and once routed the two were about 5 ps apart. A finer step is open.
     - ``cts:`` lines of the tree step's log in each run
   * - C5
     - (clock review) Skew across the hierarchy is not defined with OCV;
       counting it adds about 33 ps between spine and slice flops.
     - low
     - Skew is defined on late arrivals (Clock structure). Paths between the
       spine and the slices carry their OCV in their own timing, which flat
       timing checks.
     - ``make clock-tree``, ``make flat-timing``
   * - C6
     - (clock review) A shift clock entering through a mux after the root
       would be unshared between spine and slices.
     - low
     - No change: both modes use the one ``clk_core`` port and tree, with no
       clock mux.
     - sign-off ``slack`` in the shift mode
   * - P1
     - (port review) The four-bit epoch can wrap. The frame store holds its
       returns while ``fs_rd_ready`` is 0, so with 64 reads outstanding and
       sixteen minimum-length core resets three cycles apart (304 cycles in
       all), 49 lines from before the first reset arrive with the current
       epoch and would be taken as current rows.
     - medium
     - The exchange counts the reads outstanding at the port handshakes
       through a core reset and drops exactly that many returns after it, the
       epoch staying as a cross-check. The interface states the count and its
       bound (255).
     - ``bench:fs_reset_storm``, ``bench:fs_read_reset``
   * - P2
     - (port review) "Stopped ahead of a reset" named a period that the reset
       rules do not define, so a checker could not tell whether
       ``fs_rd_ready`` may be 0 in the two cycles before the ports stop.
     - low
     - The phrase is gone. The ports follow the core reset rules (quiet from
       the third edge after ``rst_core_n`` is sampled low), and the interface
       gives the edge at which ``fs_rd_ready`` may rise after the release.
     - ``bench:fs_port_reset``; the reset check of every bench run
   * - P3
     - (port review) With a registered ready, ``fs_rd_ready`` stays 0 for one
       cycle after the held line has moved on, while its slice's buffer holds
       only one line, so "0 only while the head line's slice is full" was
       broken once every four cycles under a burst to one slice.
     - low
     - The interface states the exact rule: 0 in a cycle only if, in the
       cycle before, two lines waited and the older one's buffer was full and
       not unpacking that line's last row.
     - cycle model of the port in the bench, judged every cycle of every
       run; ``bench:fs_toggle``
   * - P4
     - (port review) The far agent's ready reaches more than the output
       registers' load enable (the skid entry's valid, the unit's ready, the
       landed report), and the plan said both that synthesis gates every
       enable of 16 bits or more and that these registers keep a
       multiplexer.
     - low
     - The specification lists every endpoint of the ready and states the
       exception in its clock-gating paragraph; the top's synthesis settings
       keep the write and request output registers ungated.
     - sign-off ``slack`` on the ``fs_wr_ready`` and ``fs_rdreq_ready``
       paths; ``make flat-timing``
   * - P5
     - (port review) The plan did not say what a core reset does to a line
       held in a port register: a write line kept through the reset would be
       written afterwards and its landed report could free a slot of a new
       tile. Outputs were unknown after power-up without being declared so.
     - low
     - The interface states that a core reset clears every port register's
       valid at the third edge, that a discarded line makes no landed report,
       and that address, tag and data are undefined while valid is 0
       (``fs_wr_last`` is 0).
     - ``bench:fs_port_reset``; ``make reset-x``
   * - P6
     - (port review) "When a tile's last line is accepted" now has two
       meanings. If the slice were told when the line enters the register
       slice and ``fs_wr_ready`` then stayed low, the tile could be fetched
       again before its last line reached the frame store.
     - low
     - The specification says the handshake on ``fs_wr_*``, as the interface
       did.
     - ``bench:fs_write_hold`` (last line held on the port while the next
       picture wants the tile)
   * - K1
     - (balance review) The 20 ps margin on the slice's max shares came from
       release-2, whose spine sat 4.9 ps before the slices. A top that passes
       the balance check at +5 ps moves every input's spine side by up to
       9.9 ps, and with the 15 ps of tap spread that is more than 20. Run
       balance-4 passed every clock check with ``ing_param`` in R0 at
       365.2 ps against its 365 ps share.
     - high
     - Closed in release 1.4. The top's repairs had timed a crossing by the
       slice's view, not by the share, so a spine side wandered by tens of ps
       between builds (``fsl_rd_data`` in MX: 502.1 ps in balance-4, 562.0 ps
       in balance-3). The top's stages and ECO now repair against a budget
       model of the slice (specification, How the top keeps the budgets), and
       the hand-off report fails on any share that is over.
     - hand-off timing report, runs budget-1 to budget-3 and release-5
       (``runs/budget-model.rst``)
   * - K2
     - (balance review) The hand-off report held ``fsl_fetch_tile`` at FF to
       its SS bound of 55 ps, while the slice is signed off to 35 ps at FF, so
       a spine need of 40 ps at FF would show +15 ps and miss by 5.
     - medium
     - Closed in release 1.4: each corner's slice session reads the
       constraints at its own corner, and the report compares each corner's
       hold side with that corner's bound and fails on a row over it.
     - hand-off timing report
   * - K3
     - (balance review) The report counted a slice's mean from the slice's own
       session, whose clock pin has its own driver, while the H-tree brings
       about 79 ps of slew to a tap at SS, which moves every flop of the
       slice. Input hold sides read that much too easy, and output setup
       sides too.
     - medium
     - The report adds to each tap the change of the view's clock tree path
       between the two slews (12.5 to 12.9 ps at SS, 6.7 to 7.1 ps at FF).
     - hand-off timing report
   * - K4
     - (balance review) Flat timing counts the top's port budgets from the
       mean over both levels, 0.626 times the gap away from the spine's mean.
       A gap of +5 ps at FF passes the balance check and costs every top
       input 3.1 ps of hold flat.
     - medium
     - The limit stays at 5 ps, as asked. The top's ECO keeps 4 ps of hold
       in hand and mends the ends that its repairs leave, and flat timing
       fails on what is left.
     - ``make flat-timing``
   * - K5
     - (balance review) ``ing_data`` keeps a minimum input delay of 0 though
       its spine side lies within the 20 ps margin of the mean edge.
     - low
     - The minimum input delay stays 0: a negative one asks the slice for
       hold cells on the pins whose setup it needs most (``ing_data`` has
       about 10 ps left in the slice). Since release 1.4 the top repairs
       against the bound with 16 ps of hold in hand (its 6 ps margin and the
       10 ps at the slices' clock pins), and every group's hold side keeps the
       20 ps margin (``ing_data``: 4.8 ps in release-4, 30.0 ps in budget-1).
     - hand-off timing report
   * - K6
     - (balance review) The specification said a trim moves the gap at FF by
       about 0.63 times what it moves it at SS. The ECO's pick in balance-3
       moved it by +3.6 ps at SS and +0.8 ps at FF.
     - low
     - The specification gives the measured spread and says that the pick is
       made at both corners at once, so the ratio need not be known.
     - ``make clock-tree`` at both corners
   * - K7
     - (balance review) The specification's budget table gave ``lvl_ready``
       445 ps where the constraints have 440 ps, and the rows' cap as 58.8 ps
       where the sign-off configuration's 8.6% of the period is 58.3 ps.
     - low
     - Corrected.
     - none (documents)
   * - K8
     - (balance review) "The flow's final figure is a bound on the safe side"
       holds for setup only: the router's extraction reads hold up to 1.4 ps
       better than sign-off's (slice-6), and flat hold runs on the router's
       wires.
     - low
     - The specification says so, and the top's ECO keeps 4 ps of hold in
       hand.
     - ``make flat-timing``, sign-off ``slack``
   * - L1
     - (budget model review) The model took the slice's mean as its late mean
       over the late derate, 235.6 ps at SS, where the mean midway between
       early and late is 227.9 ps (early arrivals are not the late ones
       scaled by the derates) and the hand-off report counted 231.1 ps at no
       slew. On ``fsl_rd_data[0]`` the model's setup row read -82.7 ps where
       the report's mean gives -78.2 ps, so a top that met the model with
       under 6.5 ps of slack would fail the hand-off.
     - medium
     - The view's clock file gives the middle mean and the model counts from
       it. The report counts the slice's own mean from the arrival at its
       clock pin's loads, leaving out the slice session's driving cell
       (3.5 ps), and the two agree within 0.4 ps.
     - budget view log, hand-off timing report (``runs/release-5.rst``)
   * - L2
     - (budget model review) An output's budget rows were flat in the load,
       though the slice is signed off at 4 fF and the top loads its outputs
       more: ``fsl_fetch_tile[11]`` drives 23.6 fF, where a rebuilt slice
       that just met its budget at 4 fF would be 21.4 ps later than the
       model showed.
     - medium
     - Each output row grows with the load as the view's row does, from
       4 fF. Input rows do not follow the data slew, which the specification
       says; the view's own rows stay where they are harder.
     - budget view, hand-off timing report
   * - L3
     - (budget model review) The specification said the timer and the report
       differ by a few ps either way. On outputs the timer launches from the
       tap's late (setup) or early (hold) arrival, 13 ps at SS harder than the
       report's mean arrival.
     - low
     - Corrected in the specification (How the top keeps the budgets).
     - none (documents)
   * - L4
     - (budget model review) The ECO's trial removal of surplus hold cells
       moved only instance pins to the input net, so a hold cell that drives
       a port (``hold42871`` drives ``scan_out[34]``) would leave the port
       undriven.
     - low
     - The removal was not kept: run trim-1 showed no gain. No stage takes
       cells out.
     - run trim-1 (``runs/budget-model.rst``)
   * - L5
     - (budget model review) The trial removal predicted the hold slack that
       would remain and never timed the result, and a removed buffer hands
       its load to a weak driver (26 ps slower for an HB1 into 10 fF).
     - low
     - Not kept, as L4.
     - run trim-1
   * - L6
     - (budget model review) The ECO's balance offset (3.6 ps at SS, 4.1 ps
       at FF) comes from one run, release-4, with other trim cells; a pick
       that moves the gap differently at the two corners lands elsewhere.
     - low
     - Not fixed in this release, and the finding held: after the aimed
       pick release-5's sign-off extraction read +6.4 ps at SS and +4.5 ps
       at FF, 2.3 and 1.9 ps above the ECO's view where release-4 had read
       below it, so the SS gap fails the 5 ps limit (open item). The next
       step picks the trims after the ECO's last route, on sign-off's
       extraction.
     - ``make clock-tree`` in ``make signoff`` (``runs/release-5.rst``)
   * - E1
     - (last-round review) The second round changed the trims for any gain of
       1 ps and routed them again with nothing reading the result. At +4.2 ps
       with a pair expecting +3.1 ps, a route that moves the gap by 2 ps, as
       the first round's did, gives +5.1 ps, where keeping the trims passed.
     - high
     - The second round keeps the trims while the larger gap lies within
       3 ps (the limit less that 2 ps), changes them otherwise only for a
       gain of 1 ps, and where it changes anything a third extraction reads
       the result. ``make clock-tree`` judges it in ``make signoff``.
     - runs final-eco-1 and final-eco-2 (``runs/final-eco.rst``), release-6
   * - E2
     - (last-round review) The specification's 4 ps on each side of a
       frame-store input rested on a reference move of at most 1 ps beyond
       the gap's share, where release-5's own figures show 1.13 ps at FF
       (3.81 ps of flat hold lost at a gap of 4.5 ps). At the 5 ps limit
       that is 4.1 ps, so a bit with 4.0 ps fails flat.
     - medium
     - The specification asks 4.5 ps at the top's sign-off. The second
       round sets again every input that it reads under 6 ps, which allows
       for the 1.5 ps by which its view can read better than sign-off.
     - ``make flat-timing`` (its window lines), ``runs/release-6.rst``
   * - E3
     - (last-round review) The specification said the slice outputs' hold
       sides keep the repairs' 6 ps past their bounds in every build, but the
       last round moves the spine against the slices after the last hold
       repair: final-eco-2 moved the FF gap by 4.6 ps.
     - medium
     - The specification gives the margin as 6 ps less the trims' move, and
       the hand-off report, which fails a row over its bound, gives what is
       left in each build.
     - hand-off timing report
   * - E4
     - (last-round review) Neither pass read the windows after the route of
       the cells that it changed, and the first pass's "after" figures time
       new cells on the old extraction.
     - medium
     - The second round reads the first one's route on sign-off's
       extraction and sets again the inputs under 6 ps, and a third
       extraction reads any change of the second. Flat timing prints the
       least and median window slack of the frame-store inputs.
     - round logs, ``make flat-timing``
   * - E5
     - (last-round review) The specification cited figures of runs that had
       no record.
     - low
     - ``runs/final-eco.rst`` records final-eco-1 and final-eco-2, and
       ``runs/release-6.rst`` the release.
     - none (documents)
   * - F1
     - (spine-repair review) Channel 7 in pictures of three steps, ports 1
       to 3 one step behind port 0. All four ports read picture 2's headers,
       software reads CUR_PARITY (0) and SET_FREE (1), port 0 reads picture
       3's first header and the old set 1, ports 1 to 3 read their last
       headers of picture 2, which set CUR_PARITY back to 0, and software's
       second read of CUR_PARITY sees no change and writes set 1. Ports 1 to
       3 then read the new value, so picture 3 mixes two. A write that lands
       three cycles after the leading port's read mixes a picture the same
       way. Over seeds 1 to 6, 2 to 6 of 10 three-step pictures were mixed
       when software updated at random times.
     - high
     - The register block carries out a write of set P only while the
       four ports' picture counts of the channel agree on a picture whose
       parity is not P (or the channel has read no header since a unit
       reset) and no header of the channel with parity P is between its
       grant and its table read. G1 and G4 add two more conditions. Any
       other write ends with ERROR and has no effect, so each write is used
       by every tile of the next picture of parity P or by none. The write
       lands a cycle after its check, and the check reads a registered
       vector of open sets from ingress and the header in the commit stage.
       CUR_PARITY keeps its meaning. It names the current picture whenever
       SET_FREE is 1, and a stale read now costs an ERROR, not a mixed
       picture.
     - ``bench:param_update_skew`` (40-step pictures, ports 1 to 3 two or
       three steps behind), ``bench:param_update_short`` (three-step
       pictures, random update times)
   * - F2
     - (spine-repair review) Channel 7 in one-step pictures, and port 1's
       tile of picture 3 loses beat 64. The tile takes picture 4's header as
       its beat 127, the rest of picture 4 is dropped as frame errors, and
       picture 5's header has the parity of picture 3, so port 1's picture
       count stays two behind. SET_FREE of channel 7 then reads 0 for good
       (counts 16, 14, 16, 16 eight clean pictures later). The parity rule
       before the repair read 1 again.
     - medium
     - Documented: a header that a framing error swallows does not count,
       in a one-step picture the port's count falls two behind and the
       channel's SET_FREE stays 0, and since the F1 check every write of
       its sets ends with ERROR, until the next core reset, which software
       applies when FRAME_ERRORS rises. No RTL change, since a gap of two
       pictures is also a legal skew between ports.
     - not covered (review bench only)
   * - G1
     - (write-check review) Channel 5 in one-step pictures, port 0's
       step-2 tile loses beat 60, so it takes step 3's header as its beat
       127 and port 0's count stays two pictures behind. Released to step 7
       with ports 1 to 3 at step 5, the counts read 5 5 5 5, set 0 is open,
       port 0 has already read picture 6 with the old value, and a write
       that ends OKAY gives ports 1 to 3 the new one.
     - high
     - Ingress closes every set from a beat that breaks the tile framing
       (first = 1 inside a tile, or no first between tiles) until the next
       core reset. The break is seen as ingress forwards the beat, before
       any later header reaches the counts.
     - ``bench:framing_lock``, ``bench:malformed`` (refused writes after
       framing errors)
   * - G2
     - (write-check review) A channel that stops after a picture of parity
       0 keeps set 0 closed; ``bench:malformed`` wrote set 0 of channel 14
       at rest and expected OKAY.
     - low
     - Documented. The next picture has parity 1, by the alternation rule,
       and uses the set that is open, so no update is lost. The bench
       expects ERROR there.
     - ``bench:malformed``
   * - G3
     - (write-check review) One-step pictures with port 0 a step ahead:
       the ports are never on one picture, and 0 of 58 writes ended OKAY.
     - medium
     - Documented: writes take effect only in the last S - k steps of a
       picture of S steps with the leading port k steps ahead, and a channel
       whose pictures are no longer than the skew is updated while it
       pauses. The interface's retry rule waits for CUR_PARITY to name the
       other set again with SET_FREE at 1.
     - review bench only
   * - G4
     - (write-check review) Picture 1 (parity 1) reads step 3 with one
       value, then a core reset alone opens both sets, a write of set 1 ends
       OKAY, and steps 4 and 5 read the new value.
     - medium
     - Only a unit reset opens both sets of a channel until its first
       header; after a core reset alone they stay closed until the
       channel's first header is read.
     - ``bench:param_update_reset``
   * - G5
     - (write-check review) An update of seven fields that meets the start
       of the next picture gives that picture the new values of the fields
       written before it and the old values of the rest.
     - medium
     - Documented. Each write is used by every tile of the picture or by
       none, the responses tell software which, and it writes the set again
       for the picture after next. A staged update of the whole set would be
       a new function.
     - ``bench:param_update_skew``
   * - G6
     - (write-check review) The specification's parameter-table paragraph
       left out that a channel fresh from a reset has both sets open.
     - low
     - The specification now points to the interface's rule, which gives
       every condition once.
     - none (documents)

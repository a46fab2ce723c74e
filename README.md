# TBU: temporal buffer and tile-refresh unit

The TBU decides, for every 4x4 transform unit of an LCEVC enhancement layer,
whether to code it intra or against the temporal buffer, and for every 32x32
tile whether to refresh that buffer. It serves 48 channels of 2160p60 4:2:0 in
a broadcast encoder: four identical hardened slices (`tbu_slice`, eight
quantizer lanes and ten SRAMs each) around a spine in the top (`tbu`), in
ASAP7 at 1.475 GHz.

![routed top level](doc/images/tbu_final.png)

## Status

This is release 1.7. Its design is that of commit `4f97238`, and commit
`b7e3015` built both levels in one `make signoff` from a clean checkout (run
release-9, record in `runs/release-9.rst`), which gave **SIGNOFF PASS for the
slice and the top, and every project check passed**, so the design is signed
off. Against release 1.6 (run release-7, commit `d47a918`) the register block
carries out a parameter write only where no tile of a picture can read both
the old and the new value, and answers any other write with ERROR
(`runs/write-check.rst`). The top bench holds every table write to that rule
and has four new tests for it. The last ECO round also sets the buffers inside
the cone of a frame-store input whose window is narrow, since `fs_wr_ready`,
which reaches 547 registers, missed flat hold by 0.13 ps without it. The slice
did not change, and both final layouts are those of run release-8 byte for
byte. Release-8's top sign-off had failed gate-level runs of one bench test,
whose expectation assumed a zeroed parameter table; commit `69a9436` mended
the test.

Flat timing across both levels meets setup (+2.56 ps) and hold (+1.73 ps),
both at `fs_wr_ready`, and the spine's mean flop arrival lies 1.7 ps (SS) and
1.1 ps (FF) after the slices' (limit 5 ps). `fs_wr_ready` reaches 547
registers, and its window is too narrow to keep the 4.5 ps on each side that
the specification derives for flat timing at any balance within the limit.
Sign-off's top timing reads it at +1.7 ps of setup and +4.3 ps of hold. Two
more items stay open in the flow's own reports: the routed top reads
one write-stage register 1.52 ps short on the flow's extraction, and the
routed slice its `lvl_data` outputs 18.4 ps and `run_out[3]` 0.5 ps short,
where sign-off meets them (the router's timer counts output budgets about
33 ps tighter).

Parameter writes are now checked against the pictures in flight, so every
tile of a picture uses one set whatever the picture's length and the skew
between the ports (`doc/design_review.rst`, F1). A write of a set ends with
ERROR, and changes nothing, unless every port is on one picture of the other
parity and no header of the set waits for its table read (interface,
Parameter sets). What remains is stated there: an update of several fields
that meets the next picture is split by field and the responses show where
(G5), pictures no longer than the skew leave no time for a write while the
channel runs (G3), an idle channel keeps its last picture's set closed (G2),
and after a beat that breaks the tile framing every write ends with ERROR
until the next core reset (G1, F2). The hand-off views (`make handoff`) are
collected from run release-9, and `doc/integration.rst` takes its tables from
it.

| Target | Limit | Measured (run release-9) |
|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS |
| Sustained throughput (`bench_coef_gps`) | at least 36.10 G coefficients/s | 45.16 |
| Refresh latency (`bench_max_refresh_latency_cycles`) | at most 16 cycles | 16 (14 typical) |
| Slice setup / hold, sign-off | no negative slack, SS and FF, both modes | +5.5 ps / +2.4 ps |
| Top setup / hold, sign-off | no negative slack, SS and FF, both modes | +1.7 ps / +4.3 ps (`fs_wr_ready`) |
| Flat timing across both levels | no negative slack | setup +2.56 ps at SS, hold +1.73 ps at FF (both `fs_wr_ready`) |
| Slice port budgets in all four placements | every spine side within its share and past its hold bound, SS and FF | none over; least margin +61.8 ps of setup share (`fsl_rd_data`, SS) and +24.9 ps past a hold bound (`fsl_fetch_tile`) |
| Slice static IR drop | 1% (the slice's share of 3%) | 0.76% (VDD), 0.82% (VSS) |
| Top static IR drop | 2% (the top's share of 3%) | 1.97% (VDD), 1.97% (VSS) |
| IR drop of both levels together | 3% per rail | 2.73% (VDD), 2.79% (VSS) |
| DRC, LVS, routing | clean | clean at both levels (ASAP7 deck, on 69 of the slice's 342 windows and 496 of the top's 2,478, as sign-off draws them) |
| Tap spread at SS with OCV | within 15 ps | 5.0 ps |
| Spine's mean flop arrival against the slices' | within 5 ps at SS and FF | +1.7 ps (SS), +1.1 ps (FF) |
| Insertion delay to any flop | at most 650 ps | 589.2 ps |
| Skew across the hierarchy | at most 120 ps | 50.4 ps |
| SLVT share | at most 28% of cells | 25.3% slice, 9.7% top |
| Hold buffers | under 7% of cell area | 4.09% slice, 5.86% top (every listed repair cell and every delay cell) |
| Don't-use cells in the final layouts | none | none at either level |
| Scan shift | every chain | 8 of 8 slice chains, 37 of 37 top chains |
| Four-state reset | no control output unknown | passes at both levels |
| Mutants caught | 85% (all), 70% (control) | slice 28 of 30, 20 of 20; top 30 of 30, 18 of 20 |
| Line and branch coverage | 90% | slice 100%, 100%; top 99.7%, 99.6% |
| Slice utilization at the floorplan | 62% | 60.9% |
| Cells (synthesized) | estimate of the requirements 70,000 a slice and 30,000 for the spine; planned after first synthesis 60,000 and 60,000; locked ceiling 120,000 each | slice 58,542, spine 69,325 |
| Die area | slice at most 32,668 um2, top at most 245,200 um2 | 32,668 and 245,199 um2 |

The tap spread is the late arrival at one slice's clock root less the early
arrival at another's, with the common path credited back, the largest over
all pairs. The benches' surviving mutants are listed in `runs/mutants.rst`
with the proof or evidence for each (`make proofs`).

![routed slice](doc/images/tbu_slice_final.png)

## RTL freeze

The RTL was frozen at commit `cea8cd1`. Later RTL changes need a reason from
a report, a review or a failing test. Five have been made since. Commit
`eea8a9e` removed the `flush_second` branch of slice buffer control, which no
stimulus reaches, as a kept proof shows (`make proofs`). The frame-store ports
then got register slices with a skid entry in place of the output FIFO and the
input register with a predicted ready, so that every frame-store output leaves
a flop and every input lands in one. Its reason is release 1.1's flat timing
report, where the frame-store outputs missed setup by 12.45 ps behind the
output FIFO's 180 ps multiplexer, and the review of that change
(`doc/design_review.rst`, frame-store ports). That review (P1) also showed
that the four-bit read epoch could wrap under a storm of short core resets,
so the exchange now counts the reads outstanding and drops that many returns
after a core reset. Commit `e9a3464` mended two faults of the spine against
the interface specification, each shown by a bench run that fails on the
RTL before it (`runs/spine-fix.rst`): SET_FREE compares picture counts in
place of one parity bit a port, and the frame-store write port's last flag
is 0 while its valid is 0. Commit `053056d` carries out a parameter write
only where no picture can read both the old and the new value, and answers
any other write with ERROR. Its reason is the top bench's `param_update_skew`
and `param_update_short` runs, in which the RTL before it coded one picture
of 40 steps with two states of a set and mixed 5 of 16 three-step pictures
(`runs/write-check.rst`). The outlines that 62% slice
utilization and the channels give, derived in the specification (Floorplan):

| Level | Die (um) | Area (um2) | Derived from |
|---|---|---|---|
| `tbu_slice` | 183.60 x 177.93 | 32,668 | seven SRAM columns 84 um deep set the 181.44 um core width; the frozen netlist's 9,485 um2 of cells and taps at 62% need 84.3 um of rows below the columns, so the core is 651 rows high |
| `tbu` | 585.9 x 418.5, less the notch | 226,806 | two slice rows with a 60.48 um spine strip set the height, 1.4:1 the width; the notch is 146.502 x 125.55 um (a quarter of the width, 30% of the height), channels between slices are 10.8 um |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top and slice testbenches, the four-state reset and scan-shift benches, SRAM simulation models |
| `model/` | bit-accurate reference model, case generator, Murphi protocol models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and ECO scripts and settings by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD (for
pictures), Verilator, Python 3, the installed `signoff` command, which is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, whose versions and roles are in `tools/README.rst`.
`make model` also needs Rumur (Debian package `rumur`). A whole `signoff` run
of the top holds its routed layout in one process of over 40 GB; on a 48 GB
machine run it alone and give the machine swap. With 32 GB of swap and
`SIGNOFF_TOP_JOBS=8` (the default) it took 1 h 17 min in top-route-11, 1 h 36 min in release-1 with other timing sessions beside it, 1 h 23 min alone in release-2, 1 h 17 min in release-3, 1 h 11 min in release-4, 1 h 52 min in release-5 with other runs beside it, 2 h 16 min in release-6, 2 h 5 min in release-7 and 1 h 39 min in release-8, and the whole `make signoff` took 1 h 45 min in release-3, 1 h 39 min in release-4, 2 h 30 min in release-5, 3 h 18 min in release-6, 3 h 19 min in release-7 and 2 h 48 min in release-8 and 2 h 52 min in release-9, whose top flow also runs sign-off's extraction of each level (`--only parasitics`, about 6 minutes a round at the top).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it (`.ci/run`; about 43 minutes on 15 cores, `runs/ci-time.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff` run of each, and the project's own checks; every check runs even after one fails, and the last line names each failure |
| `make handoff HANDOFF_SLICE_RUN=NAME HANDOFF_TOP_RUN=NAME` | after `make signoff`, collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), budgets, the H-tree script, a one-page timing report, the pin and `hclk` tables of the integration notes and a manifest in `build/handoff`, and times the top's own LEF and Liberty in a one-instance wrapper |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model-test` | self-tests of the reference model |
| `make model` | Murphi models of the slot protocol (about 2 minutes, outside CI) |
| `make proofs` | formal proofs of the hint queue and of three surviving mutants, each also run on a faulty copy that must fail (outside CI) |
| `make place-slice`, `make final-slice` | the slice through placement, or to GDS |
| `make place-top`, `make final-top` | the top through placement, or to GDS with its ECO stages |
| `make eco-final-top` | the last ECO round: sign-off's extraction of the routed slice and top, the clock trims and the frame-store input windows set on it, read back on a second extraction |
| `make slice-budget-views` | the budget models of the slice at SS and FF that the top's stages repair against |
| `make check-floorplan` | floorplan rules on both placed levels |
| `make check-dont-use` | no don't-use cell in either final layout |
| `make checks` | four-state reset, SLVT share, hold-buffer area, utilization, scan shift |
| `make clock-tree`, `make flat-timing` | tap spread, insertion delay, skew and the spine's balance against the slices (within 5 ps at SS and FF) across the levels; flat timing of both levels (`FLAT_PARASITICS=signoff` reads sign-off's extraction, as `make signoff` does) |
| `make equiv` | equivalence of each level's last netlist with the RTL |

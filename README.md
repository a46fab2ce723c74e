# TBU: temporal buffer and tile-refresh unit

The TBU decides, for every 4x4 transform unit of an LCEVC enhancement layer,
whether to code it intra or against the temporal buffer, and for every 32x32
tile whether to refresh that buffer. It serves 48 channels of 2160p60 4:2:0 in
a broadcast encoder: four identical hardened slices (`tbu_slice`, eight
quantizer lanes and ten SRAMs each) around a spine in the top (`tbu`), in
ASAP7 at 1.475 GHz.

![routed top level](doc/images/tbu_final.png)

## Status

The slice is signed off: the routed `tbu_slice` of commit `ae53526` gives
SIGNOFF PASS in a whole `signoff` run (run slice-4, excerpt in
`runs/signoff-tbu_slice.txt`). The top of commit `d427a0f` is routed to GDS
with no router violation and meets its clock-structure targets (run
top-route-3), but misses setup by 36 ps on one input path and has not had a
whole `signoff` run, so the unit as a whole is not signed off. Both benches
pass with mutants and coverage. Each figure names the run that made it;
`runs/runs.rst` gives each run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (`bench_coef_gps`) | at least 36.10 G coefficients/s | 45.16 | top bench, `68650c4` |
| Refresh latency (`bench_max_refresh_latency_cycles`) | at most 16 cycles | 15 over all runs, 14 nominal | slice-4 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS | slice-4 |
| Slice setup / hold, sign-off | no negative slack, SS and FF, both modes | +19.5 ps / +5.8 ps | slice-4 |
| Slice static IR drop | 1% (the slice's share of 3%) | 0.58% | slice-4 |
| Slice utilization at the floorplan | 62% | 59.6%, open | slice-4 |
| SLVT share | at most 28% of cells | 11.9% slice, 13.4% top | slice-3, top-route-3 |
| Hold buffers | under 7% of cell area | 3.35% slice, 5.53% top | slice-4, top-route-3 |
| Tap spread at SS | within 15 ps | 1.6 ps (late arrivals, 5% derate) | top-route-3 |
| Insertion delay to any flop | at most 650 ps | 516.4 ps | top-route-3 |
| Skew across the hierarchy | at most 120 ps | 40.8 ps | top-route-3 |
| Flat timing across both levels | no negative slack | hold +5.7 ps at FF; setup -36.0 ps at SS, open | top-route-3 |
| Top setup, sign-off | no negative slack | -35.0 ps (`fs_wr_ready` to a clock-gate enable), open | top-route-3 |
| Top routing and clocks, sign-off | pass | routing 6 of 6, clocks 16 of 16 (partial run) | top-route-3 |
| Top static IR drop, DRC, LVS, whole sign-off | 2%, clean, SIGNOFF PASS | not run | |
| Slice cells | about 70,000 (working target) | 60,609 synthesized | slice-4 |
| Spine cells | about 30,000 (plan), 60,000 locked | 60,343 synthesized, open | top-1 |

What is open stands in `signoff/pending`, one row an item, with its figure.
The benches' surviving mutants (slice 3 of 30 and 1 of 20 in control, top
1 of 30 and 1 of 20) are listed in `runs/mutants.rst` as known weaknesses.

![routed slice](doc/images/tbu_slice_final.png)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top and slice testbenches, the four-state reset and scan-shift benches, SRAM simulation models |
| `model/` | bit-accurate reference model, case generator, Murphi protocol models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock-tree and routing scripts and settings by level |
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
`make model` also needs Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, as CI runs it (`.ci/run`; about 31 minutes on 15 cores) |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff` run of each, and the project's own checks |
| `make handoff` | collects the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model-test` | self-tests of the reference model |
| `make model` | Murphi models of the slot protocol (about 2 minutes, outside CI) |
| `make place-slice`, `make final-slice` | the slice through placement, or to GDS |
| `make place-top`, `make final-top` | the top through placement, or to GDS |
| `make check-floorplan` | floorplan rules on both placed levels |
| `make checks` | four-state reset, SLVT share, hold-buffer area, utilization, scan shift |
| `make clock-tree`, `make flat-timing` | tap spread, insertion delay and skew across the levels; flat timing of both levels |
| `make equiv` | equivalence of both placed netlists with the RTL |

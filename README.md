# TBU: temporal buffer and tile-refresh unit

The TBU decides, for every 4x4 transform unit of an LCEVC enhancement layer,
whether to code it intra or against the temporal buffer, and for every 32x32
tile whether to refresh that buffer. It serves 48 channels of 2160p60 4:2:0 in
a broadcast encoder. It is four identical hardened slices (`tbu_slice`) around
a spine in the top (`tbu`), with ten SRAMs a slice, in ASAP7 at 1.475 GHz.

![placed slice](doc/images/tbu_slice_place.png)

## Status

Figures are from commit `FIGURES_COMMIT`. Nothing is signed off yet: the flow
reaches placement at both levels, and routing, clock trees, scan stitching and
the full sign-off run are the next work.

| Target | Limit | Measured | Run |
|---|---|---|---|

What is open stands in `signoff/pending`, one row an item, with its figure.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top and slice testbenches, SRAM simulation models |
| `model/` | bit-accurate reference model, case generator, Murphi protocol models |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement scripts and settings by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, review table, protocol models |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform, Verilator,
Python 3, the installed `signoff` command (the project's sign-off), and the
team's synthesis, layout, simulation and equivalence tools, whose versions and
roles are in `tools/README.rst`. `make model` also needs Rumur.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make model` | Murphi models of the slot protocol (about 2 minutes) |
| `make place-slice`, `make place-top` | the flow of each level through placement |
| `make equiv-slice`, `make equiv-top` | equivalence of the placed netlist with the RTL |

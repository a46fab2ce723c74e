# Synthesis of one level to a flat gate netlist at the slow corner

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(NUM_CORES)

# Libraries
# The first library sets the units (ps, fF), so the macros' views, which are in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Cells
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the floorplan swaps for SDFH.
# Flops and clock gates stay LVT. Async-reset flops and stock scan cells are left to the scan step.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*
  DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL ICG*DC_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Sources
set options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# Registers
# The sign-off RTL check pairs registers by name and value, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gating
# Gates go only to enables of 16 bits or more, which keeps the gated branches of the clock tree
# few: at four bits the slice got 1286 gates for 8705 bits, at sixteen 566 gates for 8578 bits.
set gating_options {}
if {[info exists ::env(SYNTH_UNGATED)]} {
  lappend gating_options -except $::env(SYNTH_UNGATED)
}
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16 {*}$gating_options

# Threshold mix
# SLVT may make up at most 28% of the cells. At the default price of leakage the slice took 37%,
# so an SLVT cell is priced 40% over its LVT twin, which gives 15%.
set_layout_estimate -figures {leak_price 0.4}

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set synth_options {}
if {[info exists ::env(SYNTH_STAGES)]} {
  lappend synth_options -stages $::env(SYNTH_STAGES)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$synth_options

if {[info exists ::env(SYNTH_HINTS)]} {
  write_hints $::env(SYNTH_HINTS)
}

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $netlist

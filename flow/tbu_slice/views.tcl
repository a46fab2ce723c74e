# Slice abstract and timing view for one corner, from the routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(SLICE_VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# One corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DIR)/6_final.odb

# The constraints come without set_driving_cell, which would otherwise count the port driver
# into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_DIR)/6_final.spef

# The top supplies the source latency of its own tree, so the model holds the slice's alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tbu_slice_$corner -cell_name tbu_slice $views/tbu_slice_$corner.lib
source flow/tbu_slice/clock_mean.tcl
write_clock_mean $views/tbu_slice_$corner.clock $corner

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tbu_slice.lef
}

# The slice's mean flop arrival on sign-off's extraction of its routed layout, one corner a session

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set_clock_latency -source 0 [all_clocks]
source flow/tbu_slice/clock_mean.tcl
write_clock_mean $::env(CLOCK_FILE) $::env(VIEW_CORNER)

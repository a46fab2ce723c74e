# Cells of the repair at global route, for the hold-buffer share

# The stage repairs setup and hold in one call, so the list holds the setup repair's cells too,
# and the share that counts them is an upper bound on the hold cells' share.
source flow/hold_cells.tcl
set ::grt_repairs 0
rename repair_timing_helper stage_repair_timing_helper
proc repair_timing_helper {args} {
  hold_cells_begin
  stage_repair_timing_helper {*}$args
  incr ::grt_repairs
  hold_cells_end $::env(RESULTS_DIR) grt_repair_$::grt_repairs "setup and hold repair at global route"
}

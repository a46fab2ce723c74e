# Timing ECO on the routed top: setup at SS and hold at FF from extracted parasitics

# The routed wires move setup and hold by some picoseconds against the estimates that the
# repairs after the clock tree and global route worked from. This stage repairs the last misses
# with the extracted wires of each corner, places the new cells between the old ones, and routes
# only the nets that the repair touched.
set top_dir $::env(TOP_DIR)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $top_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/tbu/layer_rc.tcl

define_process_corner -ext_model_index 0 X

proc extract_both {path} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  read_spef -corner slow $path
  read_spef -corner fast $path
}

extract_both $top_dir/eco_before.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
# Fillers make way for the new cells and come back after legalization. Cells that the repair
# left as they were are locked for the legalization, so only new and resized cells move.
remove_fillers
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, moved or grew a new cell lose their detailed wires
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, wires of $touched nets taken up"
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

extract_both $top_dir/eco_after.spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $top_dir/5_route.odb

# ECO on the routed top: setup at SS, hold at FF and slew, from extracted parasitics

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
set_dont_use $::env(DONT_USE_CELLS)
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
# Fillers make way for the new cells and come back after legalization. Cells that a repair
# left as they were are locked for the legalization, so only new and resized cells move.
set block [ord::get_db_block]

proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc unchanged {inst masters_before} {
  set name [$inst getName]
  expr {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]}
}

# Legalizes what a repair added or resized, takes up the wires of the nets on those cells, and
# routes them again
proc place_and_route_changes {block masters_before label} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst $masters_before] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst $masters_before]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $label: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, wires of $touched nets taken up"
  global_route -end_incremental

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Setup and hold
remove_fillers
set masters_before [cell_masters $block]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
place_and_route_changes $block $masters_before timing

extract_both $top_dir/eco_after.spef
puts "eco: after timing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew of the scan enable
# The functional constraints hold scan_en at 0, and the repairs see no slew on a constant net,
# so a BUFx2 left by a timing repair drove 34 SE pins, 49 fF, and sign-off read 321 ps there
# against the scan flops' 320 ps. Here scan_en is let go, the nets into SE pins that come within
# the margin of a slew limit get their drivers sized or buffered, and only those nets are routed
# again. Every other net is held, since a repair of all nets here buffered three bus nets into
# the slices and lost 130 ps. It runs last, so that no timing repair moves those wires later.
remove_fillers
set masters_before [cell_masters $block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set enable 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      set enable 1
      break
    }
  }
  if {!$enable} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
foreach net $held {
  $net setDoNotTouch 0
}
place_and_route_changes $block $masters_before slew

extract_both $top_dir/eco_after.spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $top_dir/5_route.odb

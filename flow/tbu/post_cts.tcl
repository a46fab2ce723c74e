# After the clock tree: spine latency against the slices, H-tree routing rule, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/tbu/clock_arrivals.tcl

# Clock balance
# The spine's mean flop arrival is matched to the slices' at SS and FF, late arrivals as the flat
# clock report reads them. A slice's mean is its tap's arrival plus its own mean from its routed
# timing (the .clock file of each corner's view), at the slew that reaches the tap.
set views $::env(SLICE_VIEWS)
set scenes {slow fast}
foreach scene $scenes {
  dict set figures $scene [slice_clock_file $views $scene]
  dict set tables $scene [slice_tree_table $views/tbu_slice_$scene.lib max_clock_tree_path]
}
lassign [clock_sinks] spine_pins taps

# The estimate's error is the routed layout's gap less the gap estimated here, per corner
# (ps, measured in run balance-1, see the specification's Clock structure).
set route_error [dict create {*}$::env(CLOCK_BALANCE_ROUTE_ERROR)]

# The flow sources this file inside a procedure, so what the procedures below share is global.
foreach name {spine_pins taps figures tables scenes route_error} {
  set ::$name [set $name]
}

proc expected_gaps {} {
  global spine_pins taps figures tables scenes route_error
  set gaps {}
  foreach scene $scenes {
    lassign [balance_means $spine_pins $taps [dict get $figures $scene] [dict get $tables $scene] $scene] spine slices
    dict set gaps $scene [expr {$spine - $slices + [dict get $route_error $scene]}]
    puts [format "cts: %s, spine mean %.1f ps, slices' mean %.1f ps, routed gap expected %+.1f ps" $scene \
      $spine $slices [dict get $gaps $scene]]
  }
  return $gaps
}

# One clock buffer after a driver, driving all of its loads, or the given ones
proc clock_stage {block master name driver {loads {}}} {
  set net [[$driver findITerm Y] getNet]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  set stage [odb::dbInst_create $block $master $name]
  $stage setLocation {*}[$driver getLocation]
  $stage setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block ${name}_out]
  $stage_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $stage_net
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $stage_net
  return $stage
}

# Trims
# Two trim buffers set the balance in steps of a few ps: one on the trunk after the root, ahead
# of the center, delays the slices, and one after the spine's head delays the spine. Each can
# take any cell of CLOCK_TRIM_CELLS. Each cell's effect on the gap is read at the cells that the
# trim drives, at both corners, and the pair of cells that leaves the larger of the two expected
# gaps smallest is kept. Where no pair comes within CLOCK_BALANCE_STEP, a further stage goes
# ahead of the trim on the early side and the cells are read again. Stages and trims sit on shared
# paths only: the trunk carries all four taps, and the head all of the spine.
set head [$block findInst spine_clock_head]
set root [$block findInst htree_root]
set center [$block findInst htree_center]
set held {htree_center htree_root_out}
foreach name $held {
  unset_dont_touch $name
}
set base_master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BASE)]
set stage_master [[ord::get_db] findMaster $::env(HTREE_DELAY_CELL)]
set trim_masters {}
foreach name $::env(CLOCK_TRIM_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  lappend trim_masters $name
}
set slice_trim [clock_stage $block $base_master htree_trim $root [list [$center findITerm A]]]
set spine_trim [clock_stage $block $base_master spine_trim $head]
set stages {}
estimate_parasitics -placement

# A stage that left the balance no better is taken out again.
proc remove_stage {block stage} {
  set net [[$stage findITerm Y] getNet]
  set input_net [[$stage findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

if {[lsearch -exact $trim_masters $::env(CLOCK_TRIM_BASE)] < 0} {
  error "CLOCK_TRIM_BASE is none of CLOCK_TRIM_CELLS"
}
set limit $::env(CLOCK_BALANCE_STEP)
set kept {}
for {set round 1} {$round <= 8} {incr round} {
  set gaps [expected_gaps]
  set best [best_trims $gaps $slice_trim $spine_trim $trim_masters $scenes]
  lassign $best worst slice_master spine_master result sum
  puts [format "cts: round %d, %d stages, trims %s on the trunk and %s on the spine, gaps expected %+.1f ps at SS and %+.1f at FF" \
    $round [llength $stages] $slice_master $spine_master [dict get $result slow] [dict get $result fast]]
  if {[llength $kept] > 0 && $worst >= [lindex $kept 0]} {
    set stage [lindex $stages end]
    puts "cts: [$stage getName] taken out again"
    remove_stage $block $stage
    set stages [lrange $stages 0 end-1]
    lassign $kept worst slice_master spine_master
    replace_cell [get_cells htree_trim] $slice_master
    replace_cell [get_cells spine_trim] $spine_master
    estimate_parasitics -placement
    break
  }
  replace_cell [get_cells htree_trim] $slice_master
  replace_cell [get_cells spine_trim] $spine_master
  set kept [list $worst $slice_master $spine_master]
  if {$worst <= $limit} {
    break
  }

  # A stage ahead of the trim on the early side
  set count [expr {[llength $stages] + 1}]
  set trim [expr {$sum > 0 ? $slice_trim : $spine_trim}]
  set name [expr {$sum > 0 ? "htree_delay_$count" : "spine_delay_$count"}]
  set driver ""
  foreach iterm [[[$trim findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set stage [clock_stage $block $stage_master $name $driver [list [$trim findITerm A]]]
  lappend stages $stage
  puts "cts: [$stage getName] added"
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
set gaps [expected_gaps]
foreach name $held {
  set_dont_touch $name
}
foreach stage [concat $stages [list $slice_trim $spine_trim]] {
  $stage setPlacementStatus FIRM
  set_dont_touch [$stage getName]
  set_dont_touch [[[$stage findITerm Y] getNet] getName]
}

# H-tree routing rule
# Only the H-tree's nets take double width and double spacing. The upper half of the spine's tree
# keeps the tree builder's own wider spacing, because the spine strip already overflows at global
# route and a wider rule on the tree's 1,400 or so trunk nets there would add to that.
foreach net [$block getNets] {
  if {[string match htree_* [$net getName]]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# Constraints by the built tree
# Port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/tbu/slice_hold.tcl
estimate_parasitics -placement

# Setup, then hold
source flow/tbu/port_buffers.tcl
# The setup repair adds some hold cells of its own, so its cells are listed too.
source flow/hold_cells.tcl
hold_cells_begin
repair_timing_helper -setup
hold_cells_end $::env(RESULTS_DIR) cts_setup "setup repair after the clock tree, with the hold cells that it adds"
hold_cells_begin
source flow/tbu/port_hold.tcl
hold_cells_end $::env(RESULTS_DIR) cts_port_hold "delay cells after the frame-store input port buffers"
hold_cells_begin
repair_timing_helper -hold
hold_cells_end $::env(RESULTS_DIR) cts_hold "hold repair after the clock tree"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

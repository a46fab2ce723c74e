# After the clock tree: spine latency against the slices, H-tree routing rule, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/tbu/clock_arrivals.tcl

# Mean flop arrival of the slices and of the spine
# The slow view gives the earliest and latest flop of the slice behind its pin, derates included,
# and the slice's mean is taken midway between them.
set slice_lib ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *tbu_slice_slow.lib $lib]} {
    set slice_lib $lib
  }
}
if {$slice_lib eq ""} {
  error "no slow view of tbu_slice among the libraries"
}
set earliest_table [slice_tree_table $slice_lib min_clock_tree_path]
set latest_table [slice_tree_table $slice_lib max_clock_tree_path]
set taps {}
set spine_pins {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    lappend taps $pin
  } else {
    lappend spine_pins $pin
  }
}
if {[llength $taps] != 4} {
  error "expected 4 slice clock pins, found [llength $taps]"
}

proc slice_mean {taps earliest_table latest_table} {
  set sum 0.0
  foreach pin $taps {
    set slew [get_property $pin slew_max_rise]
    set insertion [expr {([table_at $earliest_table $slew] + [table_at $latest_table $slew]) / 2.0}]
    set sum [expr {$sum + [slow_arrival $pin] + $insertion}]
  }
  expr {$sum / [llength $taps]}
}

proc spine_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# One delay stage after a buffer, driving all of its loads, or the given ones
proc delay_stage {block master name driver {loads {}}} {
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

# Spine latency
# Delay stages go after the spine's head while the spine runs early, or after the H-tree root,
# on the trunk ahead of the center, while the slices do. A stage is kept only if it brings the two means
# closer.
set stage_master [[ord::get_db] findMaster $::env(HTREE_DELAY_CELL)]
set head [$block findInst spine_clock_head]
set root [$block findInst htree_root]
set trunk_loads [list [[$block findInst htree_center] findITerm A]]
set gap [expr {[spine_mean $spine_pins] - [slice_mean $taps $earliest_table $latest_table]}]
puts [format "cts: spine mean flop arrival %+.1f ps from the slices' at SS" $gap]
set held {htree_center htree_root_out}
foreach name $held {
  unset_dont_touch $name
}
set stages {}
for {set count 1} {$count <= 10} {incr count} {
  if {$gap < 0} {
    set driver [expr {[llength $stages] ? [lindex $stages end] : $head}]
    set stage [delay_stage $block $stage_master spine_delay_$count $driver]
  } else {
    set driver [expr {[llength $stages] ? [lindex $stages end] : $root}]
    set loads [expr {[llength $stages] ? {} : $trunk_loads}]
    set stage [delay_stage $block $stage_master htree_delay_$count $driver $loads]
  }
  detailed_placement
  estimate_parasitics -placement
  set new_gap [expr {[spine_mean $spine_pins] - [slice_mean $taps $earliest_table $latest_table]}]
  if {abs($new_gap) >= abs($gap)} {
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
    estimate_parasitics -placement
    break
  }
  lappend stages $stage
  set gap $new_gap
  puts [format "cts: %s added, spine %+.1f ps from the slices" [$stage getName] $gap]
}
foreach name $held {
  set_dont_touch $name
}
foreach stage $stages {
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
estimate_parasitics -placement

# Setup, then hold
source flow/tbu/port_buffers.tcl
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

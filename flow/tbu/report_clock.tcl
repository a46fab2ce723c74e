# Clock arrivals across both levels and slack of one stage of the top

set stage $::env(TOP_STAGE)
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_DIR)/$stage.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file exists $::env(TOP_DIR)/$stage.spef]} {
  read_spef -corner slow $::env(TOP_DIR)/$stage.spef
  read_spef -corner fast $::env(TOP_DIR)/$stage.spef
  puts "parasitics: extracted ($stage.spef)"
} elseif {[string match 6_* $stage]} {
  error "no $stage.spef"
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
  puts "parasitics: global route estimate"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# Constraints after the wires, since the port budgets count from the register nearest the mean
# clock arrival when they are read
set ::clock_tree_built 1
read_sdc constraints/tbu_func.sdc
set_propagated_clock [all_clocks]
puts "port budgets from [get_full_name [lindex $core 3]]"
source flow/tbu/clock_arrivals.tcl

# Slack over both corners
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Endpoints below zero, for the flow-slack check
source flow/negative_endpoints.tcl

# Taps
# Arrivals at SS with the 5% derates. The spread with OCV is the latest late arrival less the
# earliest early one, with the common path up to the H-tree center's output credited back.
set slice_lib ""
foreach lib $::env(TOP_SLOW_LIBS) {
  if {[string match *tbu_slice_slow.lib $lib]} {
    set slice_lib $lib
  }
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
# Every tap hangs on the H-tree center's output, the last pin that all four share.
lassign [slow_window [get_pins htree_center/Y]] common_early common_late
puts [format "%-28s %8s %8s %6s %9s %9s" tap early late slew earliest latest]
set tap_early {}
set tap_late {}
set slice_early {}
set slice_late {}
set slice_mid {}
foreach pin [lsort -dictionary -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $taps] {
  lassign [slow_window $pin] early late
  set slew [get_property $pin slew_max_rise]
  set earliest [expr {$early + [table_at $earliest_table $slew]}]
  set latest [expr {$late + [table_at $latest_table $slew]}]
  lappend tap_early $early
  lappend tap_late $late
  lappend slice_early $earliest
  lappend slice_late $latest
  lappend slice_mid [expr {($earliest + $latest) / 2.0}]
  puts [format "%-28s %8.2f %8.2f %6.2f %9.2f %9.2f" [get_full_name $pin] $early $late $slew $earliest $latest]
}
set min_late [tcl::mathfunc::min {*}$tap_late]
set max_late [tcl::mathfunc::max {*}$tap_late]
set min_early [tcl::mathfunc::min {*}$tap_early]
puts [format "tap spread, late arrivals: %.2f ps" [expr {$max_late - $min_late}]]
puts [format "tap spread with OCV: %.2f ps (%.2f less %.2f of common path)" \
  [expr {$max_late - $min_early - ($common_late - $common_early)}] [expr {$max_late - $min_early}] \
  [expr {$common_late - $common_early}]]

# Flops of both levels
# A slice's flops are its tap arrival plus the view's earliest and latest clock tree path.
set spine_early {}
set spine_late {}
set spine_sum 0.0
foreach pin $spine_pins {
  lassign [slow_window $pin] early late
  lappend spine_early $early
  lappend spine_late $late
  set spine_sum [expr {$spine_sum + ($early + $late) / 2.0}]
}
set spine_mean [expr {$spine_sum / [llength $spine_pins]}]
set slice_mean [expr {[tcl::mathop::+ {*}$slice_mid] / 4.0}]
set all_early [concat $spine_early $slice_early]
set all_late [concat $spine_late $slice_late]
puts [format "spine flops: %d, early %.2f to %.2f, late %.2f to %.2f, mean midway %.2f ps" [llength $spine_pins] \
  [tcl::mathfunc::min {*}$spine_early] [tcl::mathfunc::max {*}$spine_early] \
  [tcl::mathfunc::min {*}$spine_late] [tcl::mathfunc::max {*}$spine_late] $spine_mean]
puts [format "slice flops: early from %.2f, late to %.2f, mean midway %.2f ps" \
  [tcl::mathfunc::min {*}$slice_early] [tcl::mathfunc::max {*}$slice_late] $slice_mean]
puts [format "insertion to the slowest flop: %.2f ps (spine %.2f, slices %.2f)" \
  [tcl::mathfunc::max {*}$all_late] [tcl::mathfunc::max {*}$spine_late] [tcl::mathfunc::max {*}$slice_late]]
# The specification's skew counts late arrivals only and is measured by scripts/clock_tree.tcl.
# This is the full window that OCV opens over the flops of both levels.
puts [format "flop spread with OCV, both levels: %.2f ps (latest late less earliest early, no common path credited)" \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_early]}]]
puts [format "spine mean less slice mean: %+.2f ps" [expr {$spine_mean - $slice_mean}]]

report_clock_skew
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast

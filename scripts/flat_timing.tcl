# Setup (slow corner) or hold (fast corner) across both levels, flat

source scripts/flat_timing_load.tcl

set corner $::env(FLAT_CORNER)
switch $corner {
  slow { set check setup; set delay max }
  fast { set check hold; set delay min }
  default {
    puts "flat_timing    FAIL  corner $corner is neither slow nor fast"
    exit 1
  }
}

set failures 0
proc verdict {name slack text} {
  global failures
  if {$slack >= 0} {
    puts [format "%-24s PASS  %9.2f ps  %s" $name $slack $text]
  } else {
    puts [format "%-24s FAIL  %9.2f ps  %s" $name $slack $text]
    incr failures
  }
}

# Worst path of a group, with its end points. A group with no constrained path means that
# its pins were not found, so it fails.
set worst_paths {}
proc group {name args} {
  global delay worst_paths failures
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts [format "%-24s FAIL  no constrained path" $name]
    incr failures
    return
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  verdict $name [get_property $end slack] "$from -> $to"
  lappend worst_paths $name $args
}

# Boundary pins and spine registers
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  lappend slice_inputs {*}[get_pins $slice/* -filter "direction == input"]
  lappend slice_outputs {*}[get_pins $slice/* -filter "direction == output"]
}
set spine_registers [get_cells -filter "is_sequential == true" *]

puts "flat $check at the $corner corner, ps"

# Whole design
with_output_to_variable text [list report_tns -$delay -digits 2]
if {![regexp "tns $delay (-?\[0-9.\]+)" $text -> tns]} {
  puts "flat_timing    FAIL  no total negative slack in: $text"
  exit 1
}
group ${check}_worst
puts [format "%-24s       %9.2f ps" ${check}_tns $tns]

# Across the levels
group ${check}_slice_to_slice -through $slice_outputs -through $slice_inputs
group ${check}_spine_to_slice -from $spine_registers -through $slice_inputs
group ${check}_slice_to_spine -through $slice_outputs -to $spine_registers

# Run-state link at both ends of each slice
foreach slice $slices {
  set index [lsearch -exact $slices $slice]
  group ${check}_run_state_in_$index -through [get_pins $slice/run_in*]
  group ${check}_run_state_out_$index -through [get_pins $slice/run_out*]
}

# Frame-store input windows
# The least and the median over the ports of each group, each port's slack being that of its worst
# path. A port with no timed path fails.
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set store_data [get_ports {fs_rd_data[*]}]
set store_other [delete_from_list [get_ports fs_* -filter "direction == input"] $store_data]
foreach {name ports} [list fs_rd_data $store_data fs_other_inputs $store_other] {
  if {[llength $ports] == 0} {
    puts [format "%-24s FAIL  no ports" ${check}_window_$name]
    incr failures
    continue
  }
  set values {}
  foreach port $ports {
    set slack [get_property $port slack_$delay]
    if {$slack eq "" || abs($slack) > 1e20} {
      puts [format "%-24s FAIL  no timed path from %s" ${check}_window_$name [get_full_name $port]]
      incr failures
      continue
    }
    lappend values $slack
  }
  if {[llength $values] > 0} {
    puts [format "%-30s %9.2f ps  least, median %.2f ps over %d ports" ${check}_window_$name \
      [tcl::mathfunc::min {*}$values] [median $values] [llength $values]]
  }
}

# Paths
set paths $::env(FLAT_PATHS)
close [open $paths w]
foreach {name arguments} $worst_paths {
  set stream [open $paths a]
  puts $stream "$name\n"
  close $stream
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap} \
    -digits 2 {*}$arguments >> $paths
}
report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -format end -digits 2 >> $paths
puts "paths in $paths"

exit [expr {$failures > 0}]

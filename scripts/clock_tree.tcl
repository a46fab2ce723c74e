# Clock taps, insertion delay and skew of clk_core across both levels, flat, at one corner

source scripts/flat_timing_load.tcl

set corner $::env(FLAT_CORNER)
set tap_limit $::env(CLOCK_TAP_SPREAD_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set tap_checked [expr {$corner eq "slow"}]

set failures 0
proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts [format "%-14s PASS  %s" $name $text]
  } else {
    puts [format "%-14s FAIL  %s" $name $text]
    incr failures
  }
}

# Every figure is the late arrival of the rising clk_core edge, with the constraints' derate on
# late delays. A pin that the edge does not reach is a fault, not a gap in the figures.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "clock_tree     FAIL  no rising clk_core arrival at [get_full_name $pin]"
    exit 1
  }
  return $late
}

proc level_of {name} {
  global slices
  foreach slice $slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return spine
}

puts "clk_core at the $corner corner: late arrivals in ps, from the clk_core port"

# Taps
# The flat timing graph has no point on a slice's boundary, so the tap is read at the loads of
# the slice's clk_core pin, its clock root. The wire between pin and root is the same in every
# copy, so the spread is that of the pins.
set taps {}
foreach slice $slices {
  set loads [get_pins -of_objects [get_nets $slice/clk_core] -filter "direction == input"]
  if {[llength $loads] == 0} {
    puts "clock_tree     FAIL  nothing inside $slice on its clk_core pin"
    exit 1
  }
  set tap -1e9
  foreach load $loads {
    set arrival [late_arrival $load]
    if {$arrival > $tap} {
      set tap $arrival
      set root [get_full_name $load]
    }
  }
  dict set taps $slice $tap
  puts [format "tap            %-24s %8.1f  at %s" $slice $tap $root]
}
set tap_values [lsort -real [dict values $taps]]
set tap_spread [expr {[lindex $tap_values end] - [lindex $tap_values 0]}]
set text [format "%.1f ps, %.1f to %.1f" $tap_spread [lindex $tap_values 0] [lindex $tap_values end]]
if {$tap_checked} {
  verdict tap_spread [expr {$tap_spread <= $tap_limit}] "$text (limit $tap_limit)"
} else {
  puts [format "%-14s       %s (the limit holds at the slow corner)" tap_spread $text]
}

# Register clock pins
# Clock gates and the SRAMs are no flops: the gates are the tree's own cells, and the SRAMs are
# listed apart.
set flops {}
set srams {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    continue
  }
  set arrival [late_arrival $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    dict lappend srams [level_of $name] $arrival
  } else {
    dict lappend flops [level_of $name] [list $arrival $name]
  }
}
if {[dict size $flops] != [llength $slices] + 1} {
  puts "clock_tree     FAIL  flops found in [dict keys $flops] only"
  exit 1
}

# Each level
# A slice's own latency is its flop arrival less its tap.
set all_flops {}
foreach level [concat spine $slices] {
  set times [lsort -real [lmap item [dict get $flops $level] {lindex $item 0}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "level          %-24s %6d flops  min %7.1f  mean %7.1f  max %7.1f" $level \
    [llength $times] [lindex $times 0] $mean [lindex $times end]]
  if {$level ne "spine"} {
    set tap [dict get $taps $level]
    append line [format "  own latency %.1f to %.1f" [expr {[lindex $times 0] - $tap}] \
      [expr {[lindex $times end] - $tap}]]
  }
  puts $line
  lappend all_flops {*}[dict get $flops $level]
}
dict for {level times} $srams {
  set times [lsort -real $times]
  puts [format "srams          %-24s %6d pins   min %7.1f  max %7.1f (no limit)" $level \
    [llength $times] [lindex $times 0] [lindex $times end]]
}

# Insertion delay and skew over both levels
set all_flops [lsort -real -index 0 $all_flops]
lassign [lindex $all_flops 0] earliest earliest_pin
lassign [lindex $all_flops end] latest latest_pin
verdict insertion_max [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s (limit %s)" $latest $latest_pin $insertion_limit]
verdict skew [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps, %.1f at %s to %.1f (limit %s)" [expr {$latest - $earliest}] $earliest \
    $earliest_pin $latest $skew_limit]

exit [expr {$failures > 0}]

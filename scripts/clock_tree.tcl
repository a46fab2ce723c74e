# Clock taps, insertion delay and skew of clk_core across both levels, flat, at one corner

source scripts/flat_timing_load.tcl

set corner $::env(FLAT_CORNER)
set tap_limit $::env(CLOCK_TAP_SPREAD_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set balance_limit $::env(CLOCK_BALANCE_LIMIT)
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
set tap_pins {}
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
  dict set tap_pins $slice $root
  puts [format "tap            %-24s %8.1f  at %s" $slice $tap $root]
}
set tap_values [lsort -real [dict values $taps]]
set late_spread [expr {[lindex $tap_values end] - [lindex $tap_values 0]}]
puts [format "%-14s       %.1f ps, %.1f to %.1f (late arrivals only, for information)" tap_late \
  $late_spread [lindex $tap_values 0] [lindex $tap_values end]]

# Tap spread with OCV, as a path from one slice to another sees it
# For each ordered pair of taps, the late arrival at the first less the early arrival at the
# second, with the common path credited back: the late less the early arrival at the last pin
# that both taps' clock paths share.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "clock_tree     FAIL  no rising clk_core arrival at [get_full_name $pin]"
    exit 1
  }
  list $early $late
}

proc clock_path_pins {pin} {
  set names {}
  foreach fanin [get_fanin -to $pin -flat] {
    if {[catch {get_property $fanin is_hierarchical} hierarchical]} {
      set hierarchical 0
    }
    if {!$hierarchical} {
      lappend names [get_full_name $fanin]
    }
  }
  return $names
}

set pair_worst -1e9
foreach first $slices {
  set first_pin [get_pins [dict get $tap_pins $first]]
  set first_path [clock_path_pins $first_pin]
  lassign [arrivals $first_pin] first_early first_late
  foreach second $slices {
    if {$first eq $second} {
      continue
    }
    set second_pin [get_pins [dict get $tap_pins $second]]
    lassign [arrivals $second_pin] second_early second_late
    set common {}
    foreach name [clock_path_pins $second_pin] {
      if {[lsearch -exact $first_path $name] >= 0} {
        lappend common $name
      }
    }
    if {[llength $common] == 0} {
      puts "clock_tree     FAIL  no common clock path between $first and $second"
      exit 1
    }
    set credit_pin ""
    set credit_late -1e9
    foreach name $common {
      set object [get_pins -quiet $name]
      if {[llength $object] == 0} {
        set object [get_ports $name]
      }
      lassign [arrivals $object] early late
      if {$late > $credit_late} {
        set credit_late $late
        set credit [expr {$late - $early}]
        set credit_pin $name
      }
    }
    set spread [expr {$first_late - $second_early - $credit}]
    puts [format "tap pair       %-10s late %7.1f  %-10s early %7.1f  credit %5.1f at %-24s %6.1f" \
      $first $first_late $second $second_early $credit $credit_pin $spread]
    if {$spread > $pair_worst} {
      set pair_worst $spread
      set pair_text "$first late to $second early"
    }
  }
}
set text [format "%.1f ps, %s" $pair_worst $pair_text]
if {$tap_checked} {
  verdict tap_spread [expr {$pair_worst <= $tap_limit}] "$text (limit $tap_limit)"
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

# Balance
# The spine's flops against the slices' flops, mean late arrivals, at this corner
set spine_times [lmap item [dict get $flops spine] {lindex $item 0}]
set slice_times {}
foreach slice $slices {
  lappend slice_times {*}[lmap item [dict get $flops $slice] {lindex $item 0}]
}
set spine_mean [expr {[tcl::mathop::+ {*}$spine_times] / [llength $spine_times]}]
set slice_mean [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]
set gap [expr {$spine_mean - $slice_mean}]
verdict balance [expr {abs($gap) <= $balance_limit}] \
  [format "spine mean %.1f ps, slices' mean %.1f ps, spine less slices %+.1f ps (limit %s either way)" \
    $spine_mean $slice_mean $gap $balance_limit]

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

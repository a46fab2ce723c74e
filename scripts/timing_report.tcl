# Slack figures of one level, mode and corner for the hand-off timing report

set level $::env(REPORT_LEVEL)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set sdc $::env(REPORT_SDC)

# The slice's constraints take their corner from sign-off's role or else from SLICE_CORNER, and
# a session that read another corner's minimum delays would compare hold against the wrong bound.
if {$level eq "tbu_slice"} {
  if {[info exists ::env(SIGNOFF_ROLE)] || ![info exists ::env(SLICE_CORNER)] || $::env(SLICE_CORNER) ne $corner} {
    puts "timing_report FAIL  the slice's constraints must be read at the $corner corner (SLICE_CORNER, no SIGNOFF_ROLE)"
    exit 1
  }
}

# Design
switch $level {
  tbu_slice - tbu {
    foreach lib $::env(REPORT_LIBS) {
      read_liberty $lib
    }
    read_db $::env(REPORT_DB)
    read_spef $::env(REPORT_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  }
  flat {
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_SDC) $sdc
    source scripts/flat_timing_load.tcl
  }
  default {
    puts "timing_report FAIL  unknown level $level"
    exit 1
  }
}

set out [open $::env(REPORT_OUT) w]
puts $out "session\t$level\t$mode\t$corner\t$sdc"

# Worst path of a group, written as one line. A group without a constrained path is a fault:
# its pins were not found.
proc worst {name delay args} {
  global out
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    puts "timing_report FAIL  $name: no constrained path"
    exit 1
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "timing_report FAIL  $name: slack '$slack'"
    exit 1
  }
  puts $out [format "path\t%s\t%s\t%.2f\t%s\t%s" $name $delay $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

proc both {name args} {
  worst $name max {*}$args
  worst $name min {*}$args
}

proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "timing_report FAIL  no pin matches $pattern"
    exit 1
  }
  return $pins
}

# Whole level
both worst

# Top and flat, functional mode: ring, frame-store buses and the slice crossings
set slices {}
if {$level ne "tbu_slice" && $mode eq "func"} {
  foreach index {0 1 2 3} {
    lappend slices "gen_slice\\\[$index\\\].u_slice"
  }

  # Run-state ring
  # 1 to 2 and 3 to 0 pass through a spine flop, so a hop is every path out of the sending
  # slice's run_out and every path into the receiving slice's run_in.
  foreach from {0 1 2 3} {
    set to [expr {($from + 1) % 4}]
    set sender [pins_of [lindex $slices $from]/run_out*]
    set receiver [pins_of [lindex $slices $to]/run_in*]
    both ring_${from}_$to -through $sender
    both ring_${from}_${to}_in -through $receiver
  }

  # Frame-store buses, port to exchange and exchange to slices
  both fs_rd_data_port -from [get_ports fs_rd_data*]
  both fs_wr_data_port -to [get_ports fs_wr_data*]
  set row_pins {}
  set write_pins {}
  foreach slice $slices {
    lappend row_pins {*}[pins_of $slice/fsl_rd_data*]
    lappend write_pins {*}[pins_of $slice/fsl_wr_data*]
  }
  both fs_rd_data_slices -through $row_pins
  both fs_wr_data_slices -through $write_pins

  # Crossings of each slice, the same budgets in four orientations
  set spine_registers [get_cells -filter "is_sequential == true" *]
  foreach slice $slices index {0 1 2 3} {
    set inputs [get_pins $slice/* -filter "direction == input"]
    set outputs [get_pins $slice/* -filter "direction == output"]
    both slice_in_$index -from $spine_registers -through $inputs
    both slice_out_$index -through $outputs -to $spine_registers
  }
}

# Slice port budgets against the top
# The slice's budgets count from the mean clock arrival at its own flops. At the top that is the
# tap at the slice's clk_core pin plus the slice's own mean from that pin, which its own session
# writes. The session's driving cell delays the pin's loads, and the tap's arrival at the top
# already holds what drives the pin, so the mean is counted from the arrival at those loads.
if {$level eq "tbu_slice" && $mode eq "func"} {
  set mean [mean_clock_arrival clk_core]
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "timing_report FAIL  no mean clock arrival: '$mean'"
    exit 1
  }
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"] {
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "timing_report FAIL  no clk_core arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {[llength $arrivals] == 0} {
    puts "timing_report FAIL  no load on the clk_core port"
    exit 1
  }
  set pin_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "own_pin\t%.2f" $pin_arrival]
  puts $out [format "own_mean\t%.2f" [expr {$mean - $pin_arrival}]]

  # The slew at the clock pin, which the top's taps differ from
  set slews {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]] -filter "direction == input"] {
    lappend slews [get_property $pin slew_max_rise]
  }
  if {[llength $slews] == 0} {
    puts "timing_report FAIL  no load on the clk_core port"
    exit 1
  }
  puts $out [format "own_slew\t%.2f" [tcl::mathfunc::max {*}$slews]]
}
# Each slice pin's spine side: the latest setup arrival and earliest hold arrival at an input, the
# earliest setup and latest hold required time at an output. Both required times come with the
# spine's clock uncertainty, since it is charged at the spine flop.
if {$level eq "tbu" && $mode eq "func"} {
  # The slice view's latest clock tree path against the slew at the pin, without derates
  source flow/tbu/clock_arrivals.tcl
  set view ""
  foreach lib $::env(REPORT_LIBS) {
    if {[string match *tbu_slice_*.lib $lib]} {
      set view $lib
    }
  }
  if {$view eq ""} {
    puts "timing_report FAIL  no slice view among the libraries"
    exit 1
  }
  lassign [slice_tree_table $view max_clock_tree_path] index values
  puts $out "slice_tree\t[join $index ,]\t[join $values ,]"
  foreach slice $slices index {0 1 2 3} {
    with_output_to_variable text [list report_arrival [get_pins $slice/clk_core]]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts "timing_report FAIL  no clk_core arrival at $slice"
      exit 1
    }
    puts $out [format "slice_tap\t%d\t%.2f" $index [expr {($early + $late) / 2.0}]]
    puts $out [format "slice_tap_slew\t%d\t%.2f" $index [get_property [get_pins $slice/clk_core] slew_max_rise]]

    set timed 0
    foreach pin [get_pins $slice/* -filter "direction != internal"] {
      set name [get_property $pin name]
      if {$name eq "clk_core" || [string match scan_* $name] || $name eq "test_mode"} {
        continue
      }
      set direction [get_property $pin direction]
      set setup {}
      set hold {}
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
          lappend setup [expr {$direction eq "input" ? $arrival : $arrival + $slack}]
        }
        set arrival [get_property $pin arrival_min_$edge]
        set slack [get_property $pin slack_min_$edge]
        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
          lappend hold [expr {$direction eq "input" ? $arrival : $arrival - $slack}]
        }
      }
      set setup_bound [expr {$direction eq "input" ? "max" : "min"}]
      set hold_bound [expr {$direction eq "input" ? "min" : "max"}]
      set setup_time -
      set hold_time -
      if {[llength $setup] > 0} {
        set setup_time [format %.2f [tcl::mathfunc::$setup_bound {*}$setup]]
      }
      if {[llength $hold] > 0} {
        set hold_time [format %.2f [tcl::mathfunc::$hold_bound {*}$hold]]
      }
      if {$setup_time ne "-"} {
        incr timed
      }
      puts $out "slice_pin\t$index\t$name\t$direction\t$setup_time\t$hold_time"
    }
    if {$timed == 0} {
      puts "timing_report FAIL  no timed port of $slice"
      exit 1
    }
  }
}

# Ring hops from slice to slice: the latest pin-to-pin time of each hop that does not pass a spine
# flop. Both of its ends are slice budgets, so the two together must cover it.
if {$level eq "tbu" && $mode eq "func"} {
  foreach from {0 1 2 3} {
    set to [expr {($from + 1) % 4}]
    set sender [pins_of [lindex $slices $from]/run_out*]
    set receiver [pins_of [lindex $slices $to]/run_in*]
    set latest -
    foreach path [find_timing_paths -through $sender -through $receiver -path_delay max \
                    -group_path_count [llength $receiver] -endpoint_path_count 1] {
      set times {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin in $sender || $pin in $receiver} {
          lappend times [get_property $point arrival]
        }
      }
      if {[llength $times] != 2} {
        puts "timing_report FAIL  ring hop $from to $to: path with [llength $times] slice pins"
        exit 1
      }
      set wire [expr {[lindex $times 1] - [lindex $times 0]}]
      if {$latest eq "-" || $wire > $latest} {
        set latest $wire
      }
    }
    if {$latest ne "-"} {
      set latest [format %.2f $latest]
    }
    puts $out "ring_wire\t$from\t$to\t$latest"
  }
}

# Constraints as read, for the budget tables
if {[info exists ::env(REPORT_WRITE_SDC)]} {
  write_sdc -no_timestamp $::env(REPORT_WRITE_SDC)
}

close $out
puts "timing_report: $level $mode $corner written to $::env(REPORT_OUT)"

# Clock arrivals at the slow corner, and the slice's own insertion from its slow view

# Rising-edge arrival at a pin, midway between early and late, at the slow corner
proc slow_window {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc slow_arrival {pin} {
  lassign [slow_window $pin] early late
  expr {($early + $late) / 2.0}
}

# Rising-edge table of a clock tree path of the slice's clk_core pin, as {index values}
proc slice_tree_table {lib_file type} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
    error "no index of the clock tree path tables in $lib_file"
  }
  set pin [string first {pin("clk_core")} $text]
  set at [string first "timing_type : $type;" $text $pin]
  if {$pin < 0 || $at < 0 || ![regexp -start $at {cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
    error "no $type of clk_core in $lib_file"
  }
  list [split $index ,] [split $values ,]
}

proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Late rising-edge arrival at a pin in one scene (slow or fast), derates included
proc late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_core arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

# The slice's own clock arrivals from its clk_core pin, written with its view of a corner, as a
# dict of flops, min, mean and max
proc slice_clock_file {views corner} {
  set path $views/tbu_slice_$corner.clock
  if {![file exists $path]} {
    error "no $path: the slice's views predate their clock files"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set figures {}
  foreach key {flops min mean max} {
    if {![regexp -line "^$key (\\S+)\$" $text -> value]} {
      error "no $key in $path"
    }
    dict set figures $key $value
  }
  return $figures
}

# Late rising-edge slew at a pin in one scene, from its worst path with the clock expanded
proc late_slew {pin scene} {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_checks -through $pin -path_delay max -scenes $scene \
    -fields slew -format full_clock_expanded -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\^\s+(\S+)\s} $line -> slew found] && $found eq $name} {
      return $slew
    }
  }
  error "no rising slew at $name in $scene"
}

# A slice's own mean flop arrival at the slew that reaches its pin. The view's session drove the
# pin with no slew. The slew moves every flop by the same amount, the change of the view's
# latest clock tree path, which is scaled by the ratio of the session's latest flop to that path
# at no slew, since the view's table leaves out the late derate.
proc slice_own_mean {figures table slew} {
  set at_zero [table_at $table 0.0]
  set scale [expr {[dict get $figures max] / $at_zero}]
  expr {[dict get $figures mean] + ([table_at $table $slew] - $at_zero) * $scale}
}

# Spine and slice flop clock pins of clk_core: {spine_pins taps}. Clock gates are no flops.
proc clock_sinks {} {
  set taps {}
  set spine_pins {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      lappend taps $pin
    } elseif {![get_property $cell is_clock_gate]} {
      lappend spine_pins $pin
    }
  }
  if {[llength $taps] != 4} {
    error "expected 4 slice clock pins, found [llength $taps]"
  }
  list $spine_pins $taps
}

# Mean late arrival of the spine's flops and of the slices' flops in one scene. A slice's mean
# is its tap's arrival plus its own mean at the tap's slew.
proc balance_means {spine_pins taps figures table scene} {
  set spine 0.0
  foreach pin $spine_pins {
    set spine [expr {$spine + [late_arrival $pin $scene]}]
  }
  set slices 0.0
  foreach pin $taps {
    set own [slice_own_mean $figures $table [late_slew $pin $scene]]
    set slices [expr {$slices + [late_arrival $pin $scene] + $own}]
  }
  list [expr {$spine / [llength $spine_pins]}] [expr {$slices / [llength $taps]}]
}

# Mean late arrival, per scene, at the outputs of the cells that a clock trim drives (or at the
# slice pins)
proc trim_probe {trim scenes} {
  set pins {}
  foreach iterm [[[$trim findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    } else {
      lappend pins [get_pins [$inst getName]/Y]
    }
  }
  set arrivals {}
  foreach scene $scenes {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [late_arrival $pin $scene]}]
    }
    dict set arrivals $scene [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}

# The gap (spine less slices) that each cell on one trim gives, per scene, read past both trims,
# as {master {scene ps}}. The trim keeps its cell.
proc trim_effects {trim masters slice_trim spine_trim scenes} {
  set name [$trim getName]
  set base [[$trim getMaster] getName]
  set effects {}
  foreach master $masters {
    replace_cell [get_cells $name] $master
    set slices [trim_probe $slice_trim $scenes]
    set spine [trim_probe $spine_trim $scenes]
    foreach scene $scenes {
      dict set effects $master $scene [expr {[dict get $spine $scene] - [dict get $slices $scene]}]
    }
  }
  replace_cell [get_cells $name] $base
  return $effects
}

# The pair of trim cells whose larger expected gap over the scenes is smallest, from the gaps with
# the present cells: {worst slice_master spine_master {scene gap} sum of gaps}
proc best_trims {gaps slice_trim spine_trim masters scenes} {
  set slice_effects [trim_effects $slice_trim $masters $slice_trim $spine_trim $scenes]
  set spine_effects [trim_effects $spine_trim $masters $slice_trim $spine_trim $scenes]
  set now_slice [dict get $slice_effects [[$slice_trim getMaster] getName]]
  set now_spine [dict get $spine_effects [[$spine_trim getMaster] getName]]
  set best {}
  foreach slice_master $masters {
    foreach spine_master $masters {
      set worst 0.0
      set sum 0.0
      set result {}
      foreach scene $scenes {
        set gap [expr {[dict get $gaps $scene] \
          + [dict get $slice_effects $slice_master $scene] - [dict get $now_slice $scene] \
          + [dict get $spine_effects $spine_master $scene] - [dict get $now_spine $scene]}]
        dict set result $scene $gap
        set worst [expr {max($worst, abs($gap))}]
        set sum [expr {$sum + $gap}]
      }
      if {[llength $best] == 0 || $worst < [lindex $best 0]} {
        set best [list $worst $slice_master $spine_master $result $sum]
      }
    }
  }
  return $best
}

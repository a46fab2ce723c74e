# Budget model of the slice for the top's repairs, one corner

# The top repairs against the slice's view, which only says how much of each crossing the slice
# itself uses. The model takes each port arc of the view and makes it at least as hard as the
# slice's budgets: an input must arrive within the spine's share and stay until its minimum delay,
# and an output may come as late as its share allows and change as early as its minimum delay
# allows. Both count from the slice's mean flop arrival, its tap plus its own mean. Sign-off and
# the hand-off keep reading the real views.
set view_file $::env(BUDGET_VIEW)
set clock_file $::env(BUDGET_CLOCK)
set sdc_file $::env(BUDGET_SDC)
set corner $::env(BUDGET_CORNER)
set out_file $::env(BUDGET_OUT)

# Constraints as the slice reads them at this corner
# A child interpreter evaluates the slice's SDC with the commands that it uses stubbed out. Any
# other command is an error, so a new kind of constraint can't pass unseen.
set sdc [interp create]
$sdc eval {
  set delays {}
  set figures {}
  proc option {words name} {
    set at [lsearch -exact $words $name]
    if {$at < 0} {
      return ""
    }
    lindex $words [expr {$at + 1}]
  }
  proc create_clock {args} {
    dict set ::figures period [option $args -period]
  }
  proc set_clock_uncertainty {args} {
    foreach check {setup hold} {
      if {[lsearch -exact $args -$check] >= 0} {
        dict set ::figures uncertainty_$check [option $args -$check]
      }
    }
  }
  proc set_timing_derate {args} {
    if {[llength $args] == 2} {
      dict set ::figures derate[lindex $args 0] [lindex $args 1]
    }
  }
  proc get_ports {patterns} { list ports $patterns }
  proc get_clocks {name} { return $name }
  proc get_lib_cells {pattern} { return $pattern }
  proc all_inputs {args} { list inputs [expr {"-no_clocks" in $args}] }
  proc all_outputs {} { list outputs 0 }
  proc set_load {value objects} {
    dict set ::figures load $value
  }
  foreach command {set_case_analysis set_driving_cell set_max_capacitance set_max_transition} {
    proc $command {args} {}
  }
  proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} {
      error "budget view: unexpected source $path"
    }
    proc at_mean_arrival {clock} { list -clock $clock }
  }
  proc port_delay {kind words} {
    set bounds {}
    set value ""
    set objects ""
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -max - -min { lappend bounds [string range $word 1 end] }
        -clock - -reference_pin { incr i }
        default {
          if {[string is double -strict $word]} {
            set value $word
          } else {
            set objects $word
          }
        }
      }
    }
    if {$value eq "" || $objects eq ""} {
      error "budget view: can't read set_${kind}_delay $words"
    }
    if {[llength $bounds] == 0} {
      set bounds {max min}
    }
    lappend ::delays [list $kind $bounds $value $objects]
  }
  proc set_input_delay {args} { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
}
$sdc eval [list unset -nocomplain ::env(SIGNOFF_ROLE)]
$sdc eval [list set ::env(SLICE_CORNER) $corner]
set stream [open $sdc_file]
$sdc eval [read $stream]
close $stream
set delays [$sdc eval {set delays}]
set figures [$sdc eval {set figures}]
foreach key {period uncertainty_setup uncertainty_hold derate-late derate-early load} {
  if {![dict exists $figures $key]} {
    error "budget view: no $key in $sdc_file"
  }
}
set period [dict get $figures period]
set setup_uncertainty [dict get $figures uncertainty_setup]
set hold_uncertainty [dict get $figures uncertainty_hold]
set late [dict get $figures derate-late]
set early [dict get $figures derate-early]
set output_load [dict get $figures load]

# The view and its pins
set stream [open $view_file]
set text [read $stream]
close $stream
set templates {}
set loads {}
foreach {all name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
  if {[regexp {index_1\("([^"]*)"\)} $body -> index]} {
    dict set templates $name [split $index ,]
  }
  if {[regexp {variable_2 : total_output_net_capacitance;} $body] && [regexp {index_2\("([^"]*)"\)} $body -> index]} {
    dict set loads $name [split $index ,]
  }
}
set pins {}
foreach {all name direction} [regexp -all -inline {\mpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);} $text] {
  dict set pins $name $direction
}
set clock_pins {}
foreach {all name} [regexp -all -inline {\mpin\("([^"]+)"\)\s*\{[^\}]*?clock\s*:\s*true;} $text] {
  lappend clock_pins $name
}
if {$clock_pins ne "clk_core"} {
  error "budget view: expected the one clock pin clk_core in $view_file, found '$clock_pins'"
}

# Budgets of each pin, the last constraint on a port winning, as in the timer
proc matches {object name direction} {
  lassign $object kind patterns
  switch $kind {
    inputs { expr {$direction eq "input" && !($patterns && $name eq "clk_core")} }
    outputs { expr {$direction eq "output"} }
    ports {
      foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
          return 1
        }
      }
      return 0
    }
  }
}
set budgets {}
foreach entry $delays {
  lassign $entry kind bounds value object
  dict for {name direction} $pins {
    if {$direction eq $kind && [matches $object $name $direction]} {
      foreach bound $bounds {
        dict set budgets $name $bound $value
      }
    }
  }
}

# The slice's mean flop arrival against the slew at its clock pin
# The clock file holds the mean midway between early and late flop arrivals at no slew, which the
# budgets count from. A slew at the pin moves every flop by the change of the view's clock tree path.
set stream [open $clock_file]
set clock_text [read $stream]
close $stream
if {![regexp -line {^middle (\S+)$} $clock_text -> mean_at_zero]} {
  error "budget view: no middle mean in $clock_file"
}
if {![regexp {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
        $text -> tree_template tree_values]} {
  error "budget view: no max_clock_tree_path of clk_core in $view_file"
}
set tree_index [dict get $templates $tree_template]
set tree_values [split $tree_values ,]
proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
proc mean_at {slew} {
  global mean_at_zero tree_index tree_values
  expr {$mean_at_zero + [interpolate $tree_index $tree_values $slew] \
    - [interpolate $tree_index $tree_values 0.0]}
}

# Budget value of an arc at a clock slew. An input's setup arc puts the latest arrival at the
# mean plus the share, and its hold arc the earliest at the mean plus the minimum delay. An
# output's late delay reaches the mean plus the period less the share (the output's max delay and
# the setup uncertainty), and its early delay the mean plus its minimum delay negated and the hold
# uncertainty. The timer derates delays but not checks.
proc budget_at {pin arc slew} {
  global budgets period setup_uncertainty hold_uncertainty late early
  set mean [mean_at $slew]
  set max [dict get $budgets $pin max]
  set min [dict get $budgets $pin min]
  switch $arc {
    setup { expr {$period - $setup_uncertainty - $mean - $max} }
    hold { expr {$mean + $min - $hold_uncertainty} }
    late { expr {($mean + $period - $max - $setup_uncertainty) / $late} }
    early { expr {($mean - $min + $hold_uncertainty) / $early} }
  }
}

# One table of a timing group, each row at one clock slew
# An output's budget holds at the load that the slice is signed off with, and a heavier load at
# the top slows the pin as it does the view, so each row of an output's budget grows with the load
# as the view's row does.
proc bound_table {pin arc template rows} {
  global templates loads output_load tightened
  set slews [dict get $templates $template]
  if {[llength $rows] != [llength $slews]} {
    error "budget view: $pin $arc table of [llength $rows] rows against [llength $slews] slews"
  }
  set load_index {}
  if {$arc in {late early}} {
    if {![dict exists $loads $template]} {
      error "budget view: $pin $arc table $template has no load index"
    }
    set load_index [dict get $loads $template]
  }
  set result {}
  foreach row $rows slew $slews {
    set budget [budget_at $pin $arc $slew]
    set row [split $row ,]
    set at_load 0.0
    if {[llength $load_index] > 0} {
      set at_load [interpolate $load_index $row $output_load]
    }
    set values {}
    foreach value $row load [expr {[llength $load_index] > 0 ? $load_index : [lrepeat [llength $row] 0]}] {
      set bound $budget
      if {[llength $load_index] > 0} {
        set bound [expr {$budget + $value - $at_load}]
      }
      set bounded [expr {$arc eq "early" ? min($value, $bound) : max($value, $bound)}]
      if {$bounded != $value} {
        dict incr tightened $pin
      }
      lappend values [format %.2f $bounded]
    }
    lappend result "\"[join $values ,]\""
  }
  join $result ",\\\n "
}

proc bound_group {pin direction group} {
  if {![regexp {timing_type : (\w+);} $group -> type]} {
    error "budget view: timing group of $pin without a type"
  }
  set arc [dict get {input,setup_rising setup input,hold_rising hold output,rising_edge late} $direction,$type]
  if {$arc eq "late" && [string match {*sdf_cond*} $group]} {
    set arc early
  }
  set tables {rise_constraint fall_constraint}
  if {$direction eq "output"} {
    set tables {cell_rise cell_fall}
  }
  set result ""
  set at 0
  while {[regexp -start $at -indices {(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);} $group span name template rows]} {
    set kind [string range $group {*}$name]
    append result [string range $group $at [expr {[lindex $span 0] - 1}]]
    set whole [string range $group {*}$span]
    if {$kind in $tables} {
      set rows [regexp -all -inline {"[^"]*"} [string range $group {*}$rows]]
      set rows [lmap row $rows {string trim $row \"}]
      set whole "$kind\([string range $group {*}$template]) \{\n values([bound_table $pin $arc [string range $group {*}$template] $rows]);"
    }
    append result $whole
    set at [expr {[lindex $span 1] + 1}]
  }
  append result [string range $group $at end]
}

# Every timing group of a budgeted pin, bounded; scan and test pins keep the view's arcs
set tightened {}
set result ""
set at 0
set budgeted 0
while {[regexp -start $at -indices {\mpin\("([^"]+)"\)\s*\{} $text span name]} {
  set pin [string range $text {*}$name]
  set end [lindex $span 1]
  set depth 1
  set i [expr {$end + 1}]
  while {$depth > 0} {
    set open [string first "\{" $text $i]
    set close [string first "\}" $text $i]
    if {$close < 0} {
      error "budget view: pin $pin does not end"
    }
    if {$open >= 0 && $open < $close} {
      incr depth
      set i [expr {$open + 1}]
    } else {
      incr depth -1
      set i [expr {$close + 1}]
    }
  }
  set body [string range $text [lindex $span 0] [expr {$i - 1}]]
  append result [string range $text $at [expr {[lindex $span 0] - 1}]]
  set direction [dict get $pins $pin]
  if {$pin eq "clk_core" || [string match scan_* $pin] || $pin eq "test_mode"} {
    append result $body
  } else {
    if {![dict exists $budgets $pin max] || ![dict exists $budgets $pin min]} {
      error "budget view: no max and min delay for $pin in $sdc_file"
    }
    incr budgeted
    set bounded ""
    set from 0
    while {[regexp -start $from -indices {timing\(\)\s*\{} $body group_span]} {
      set depth 1
      set j [expr {[lindex $group_span 1] + 1}]
      while {$depth > 0} {
        set open [string first "\{" $body $j]
        set close [string first "\}" $body $j]
        if {$open >= 0 && $open < $close} {
          incr depth
          set j [expr {$open + 1}]
        } else {
          incr depth -1
          set j [expr {$close + 1}]
        }
      }
      append bounded [string range $body $from [expr {[lindex $group_span 0] - 1}]]
      append bounded [bound_group $pin $direction [string range $body [lindex $group_span 0] [expr {$j - 1}]]]
      set from $j
    }
    append result $bounded [string range $body $from end]
  }
  set at $i
}
append result [string range $text $at end]
if {$budgeted == 0} {
  error "budget view: no budgeted pin in $view_file"
}

# The model keeps the cell's name, so that it stands in for the view unchanged.
regsub {library \(\w+\)} $result "library (tbu_slice_budget_$corner)" result
regsub {^/\*[^\n]*\*/\n} $result "" result
set result "/* Budget model of tbu_slice at the $corner corner, generated by flow/tbu/budget_view.tcl\n   from [file tail $view_file], [file tail $clock_file] and [file tail $sdc_file]. */\n$result"
file mkdir [file dirname $out_file]
set stream [open $out_file w]
puts -nonewline $stream $result
close $stream
puts [format "budget view: %s, %d pins budgeted, %d tightened (%d table entries), mean %.1f ps at no slew, outputs at %g fF" \
  $corner $budgeted [dict size $tightened] [tcl::mathop::+ 0 {*}[dict values $tightened]] $mean_at_zero $output_load]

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

# Mean flop clock arrival of the slice from its clk_core pin, for the top's clock balance

# Late arrivals, as the flat clock report reads them, with the source latency at 0. Clock gates
# and the SRAMs are left out, as there. The mean midway between early and late arrivals, which the
# port budgets count from, goes beside it: early arrivals are not the late ones scaled by the
# derates, since the two take different slews.
proc write_clock_mean {path corner} {
  set times {}
  set middles {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk_core arrival at [get_full_name $pin]"
    }
    lappend times $late
    lappend middles [expr {($early + $late) / 2.0}]
  }
  if {[llength $times] == 0} {
    error "no flops on clk_core"
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set stream [open $path w]
  puts $stream "# tbu_slice clk_core, $corner corner: late flop arrivals from the clk_core pin (ps)"
  puts $stream [format "flops %d" [llength $times]]
  puts $stream [format "min %.3f" [lindex $times 0]]
  puts $stream [format "mean %.3f" $mean]
  puts $stream [format "max %.3f" [lindex $times end]]
  puts $stream [format "middle %.3f" [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
  close $stream
  puts [format "clock mean: %d flops, %.1f to %.1f ps, mean %.1f ps at %s" [llength $times] \
    [lindex $times 0] [lindex $times end] $mean $corner]
}

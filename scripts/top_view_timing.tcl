# Worst slack of each interface of the top's Liberty view at one corner, in a one-instance wrapper

set corner $::env(VIEW_CORNER)
set out_file $::env(VIEW_TIMING_OUT)
set signoff_corner [dict get {slow SS fast FF} $corner]

proc fail {text} {
  puts "top_view_timing FAIL  $text"
  exit 1
}

# Mean clock arrivals at the top's registers
# Sign-off measures them on the whole top, in ns, and the wrapper's chip clocks arrive that late.
set stream [open $::env(VIEW_SIGNOFF_REPORT)]
set report [read $stream]
close $stream
foreach clock {clk_core hclk} {
  set figure clock_arrival_${clock}_func_${signoff_corner}_ns
  if {![regexp "\"$figure\":\\s*(\[-+0-9.eE\]+)" $report -> value] || ![string is double -strict $value]
      || $value <= 0} {
    fail "no figure $figure in $::env(VIEW_SIGNOFF_REPORT)"
  }
  set chip_arrival($clock) [expr {$value * 1000.0}]
}

# Views
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_VERILOG)
link_design tbu_wrapper

set instance [get_cells u_tbu]
set cell [get_property $instance ref_name]
set library [get_name [get_property [get_lib_cells -of_objects $instance] library]]
if {$cell ne "tbu" || $library ne "tbu_$corner"} {
  fail "u_tbu is $cell of library $library, not tbu of tbu_$corner"
}
set unlinked 0
foreach pin [get_pins u_tbu/*] {
  if {[get_property $pin lib_pin_name] eq ""} {
    incr unlinked
  }
}
set pins [llength [get_pins u_tbu/*]]
if {$pins != [llength [get_ports *]] || $unlinked > 0} {
  fail "u_tbu has $pins pins for [llength [get_ports *]] ports, $unlinked without a Liberty pin"
}

read_sdc $::env(VIEW_SDC)
set_propagated_clock [get_clocks {clk_core hclk}]

# Worst path of one interface, direction and check
proc worst {group direction delay} {
  set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
  if {[llength $ports] == 0} {
    fail "no $direction port ${group}_*"
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack $through $ports]
  if {[llength $ends] == 0} {
    fail "${group}_* $direction $delay: no constrained path"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "${group}_* $direction $delay: slack '$slack'"
  }
  list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set out [open $out_file w]
puts $out "session\tview\t$corner\t$library"
puts $out [format "chip_arrival\tclk_core\t%.2f" $chip_arrival(clk_core)]
puts $out [format "chip_arrival\thclk\t%.2f" $chip_arrival(hclk)]
foreach group {ing ec fs ahb} {
  foreach direction {input output} {
    foreach {check delay} {setup max hold min} {
      lassign [worst $group $direction $delay] slack start end
      puts $out [format "group\t%s\t%s\t%s\t%.2f\t%s\t%s" $group $direction $check $slack $start $end]
    }
  }
}
close $out

report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay min -group_path_count 4 -format end
puts "top_view_timing: $corner written to $out_file"

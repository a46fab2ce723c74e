# hclk arrivals at the registers of the routed top, one corner, the slices by their views

set corner $::env(HCLK_CORNER)

foreach lib $::env(HCLK_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DIR)/6_final.odb
read_spef $::env(TOP_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/tbu_func.sdc
set_propagated_clock [all_clocks]

# Late arrivals of the rising edge with the constraints' derates. Clock gates belong to the tree
# and are left out.
set arrivals {}
foreach pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(hclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "hclk_arrivals FAIL  no rising hclk arrival at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals $late
}
if {[llength $arrivals] == 0} {
  puts "hclk_arrivals FAIL  no register on hclk"
  exit 1
}

set out [open $::env(HCLK_OUT) w]
puts $out [format "hclk\t%s\t%d\t%.3f\t%.3f\t%.3f" $corner [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
close $out
puts "hclk_arrivals: [llength $arrivals] registers at the $corner corner, $::env(HCLK_OUT)"

# Hold in hand at the slices' inputs, for the repairs only

# The repairs meet each slice's view, whose hold need at an input is what the slice can take, and
# that can lie before the slice's mean edge. The slice's minimum input delays promise only data that
# changes no earlier than their bound past the mean edge, so the slices' clock pins get
# TOP_SLICE_HOLD_MARGIN ps more hold uncertainty than the constraints' 8 ps while the flow repairs.
# Sign-off and the reports read the constraints alone.
set slice_clock_pins {}
foreach cell [get_cells -filter "ref_name == tbu_slice" *] {
  lappend slice_clock_pins [get_pins [get_full_name $cell]/clk_core]
}
if {[llength $slice_clock_pins] != 4} {
  error "expected 4 slice clock pins, found [llength $slice_clock_pins]"
}
set_clock_uncertainty -hold [expr {8 + $::env(TOP_SLICE_HOLD_MARGIN)}] $slice_clock_pins

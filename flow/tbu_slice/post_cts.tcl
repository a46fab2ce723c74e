# After the clock tree: constraints by the built tree, repair and clock routing rules

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Constraints by the built tree
# Port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold
repair_timing_helper -setup
repair_timing_helper -hold

# Hold cells
# Hold repair names its buffers hold<N>, in setup repair too, and nothing else takes that name.
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "cts: %d hold cells, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

detailed_placement
check_placement -verbose

# Clock trunks
# Nets that drive only other clock buffers route at double width and double spacing. The leaf
# nets keep the default rule, because with it on every clock net the global router dropped the
# rule again from 579 leaf nets in the crowded channels.
create_ndr -name clock_double -width *2 -spacing *2
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_double -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks clock trunk nets at double width and spacing"
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

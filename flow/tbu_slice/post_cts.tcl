# After the clock tree: constraints by the built tree, repair and clock routing rules

set block [ord::get_db_block]

# Constraints by the built tree
# Port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Level registers
# The level registers and their skid copies take lvl_ready into their enable. They are left
# ungated (SLICE_UNGATED), so the tree reaches them about 13 ps before the slice's mean, and with
# the 20 ps of OCV between the reference register and them, lvl_ready's share met by +4.4 ps in
# release-3 and missed by 10.7 ps in a rebuild of the same RTL. One buffer ahead of them on each of
# their leaf nets brings them to the mean. Their own outputs had 38 ps of setup to spare in
# sign-off.
set skew_loads {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  foreach pattern $::env(SLICE_SKEW_REGISTERS) {
    if {[string match $pattern [get_full_name $cell]]} {
      dict lappend skew_loads [get_full_name [get_nets -of_objects $pin]] $pin
      break
    }
  }
}
set count 0
dict for {net pins} $skew_loads {
  insert_buffer -net $net -load_pins $pins -buffer_cell $::env(SLICE_SKEW_CELL) \
    -buffer_name level_clock_$count -net_name level_clock_net_$count
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  set_dont_touch [get_cells -of_objects $driver]
  incr count
}
estimate_parasitics -placement
puts "cts: [tcl::mathop::+ {*}[lmap {net pins} $skew_loads {llength $pins}]] level registers on $count leaf nets behind $::env(SLICE_SKEW_CELL)"

# Setup, then hold
# The setup repair adds some hold cells of its own, so its cells are listed too.
source flow/hold_cells.tcl
hold_cells_begin
repair_timing_helper -setup
hold_cells_end $::env(RESULTS_DIR) cts_setup "setup repair after the clock tree, with the hold cells that it adds"
hold_cells_begin
repair_timing_helper -hold
hold_cells_end $::env(RESULTS_DIR) cts_hold "hold repair after the clock tree"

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

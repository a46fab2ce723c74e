# Both levels linked flat at one corner, with each level's parasitics and the top's functional constraints

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tbu

# Slice instances
# The slice's netlist is linked under every instance, so a slice left as a black box is a fault.
set slices {}
foreach cell [get_cells -filter "ref_name == tbu_slice" *] {
  if {[get_property $cell is_hierarchical]} {
    lappend slices [get_full_name $cell]
  }
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  puts "flat design FAIL  [llength $slices] slices linked to their netlist, 4 expected"
  exit 1
}

# Parasitics
foreach spef $::env(FLAT_TOP_SPEF) {
  read_spef $spef
}
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Every net with a load must take its parasitics from one of the files. The drivers that the
# report may list are outputs on no net or on a net without loads, and tie cells, whose nets
# hold a constant.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pattern [string map {"\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"} $name]
  set driver [get_pins -quiet $pattern]
  if {$driver eq ""} {
    set driver [get_ports -quiet $pattern]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "flat design FAIL  [llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  exit 1
}

# Constraints
# The SRAM views are typical only, so inside the slices their delays take the 10% derate that
# the slice's own constraints give them.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]
puts "flat design: [llength $slices] slices ($slices), corner $::env(FLAT_CORNER)"

# Clock tree, slack and cell mix of one stage of the slice at one corner

set corner $::env(SLICE_CORNER)
set stage $::env(SLICE_STAGE)
foreach lib $::env(SLICE_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_DIR)/$stage.odb

# Parasitics, then constraints
# The wires are loaded before the constraints, so that the port budgets count from a register at
# the mean arrival, as in sign-off. Read after them, they left the budgets on a register whose late
# arrival was 8 ps past the mean's. They are loaded again for the constraints' set_load.
set spef $::env(SLICE_DIR)/6_final.spef
if {$stage eq "6_final" && ![file exists $spef]} {
  error "no 6_final.spef"
}
proc load_parasitics {stage spef} {
  if {$stage eq "6_final"} {
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics $stage $spef
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
load_parasitics $stage $spef
if {$stage eq "6_final"} {
  puts "parasitics: extracted (6_final.spef)"
} else {
  puts "parasitics: placement estimate"
}
puts "corner: $corner"

# Slack
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# Endpoints below zero, for the flow-slack check
source flow/negative_endpoints.tcl

# Clock arrival at flops and SRAMs
# The early and late arrivals of the rising edge at every register clock pin, each taken midway.
set block [ord::get_db_block]
set flop_times {}
set sram_times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name [$inst getName]/clk
  } elseif {[string match SDFH* [$master getName]]} {
    set pin_name [$inst getName]/CLK
  } else {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin_name"
  }
  set time [expr {($early + $late) / 2.0}]
  if {[$master isBlock]} {
    lappend sram_times $time
  } else {
    lappend flop_times $time
  }
}
proc summary {label times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps  spread %5.1f ps" $label \
    [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
summary flops $flop_times
summary srams $sram_times
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Cell mix
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc cell_area {master dbu} {
  expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}
}
set cell_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + [cell_area $master $dbu]}]
  incr cells
  if {[string match *_SL $name]} {
    incr fast_cells
  }
}
puts [format "cells      %d, %.1f um2" $cells $cell_area]
puts [format "SLVT cells %d, %.1f%% of cells" $fast_cells [expr {100.0 * $fast_cells / $cells}]]

# Hold cells
# Each repair that adds hold cells lists them (hold_cells/), the repair at global route with the
# setup cells of the same call. The lists name the instances, since the name hold<N> is neither
# every hold cell's nor theirs alone.
foreach path [lsort [glob -nocomplain $::env(SLICE_DIR)/hold_cells/*.txt]] {
  set handle [open $path]
  set lines [lrange [split [read -nonewline $handle] "\n"] 1 end]
  close $handle
  set present 0
  set area 0.0
  foreach line $lines {
    set inst [$block findInst [lindex [split $line " "] 0]]
    if {$inst eq "NULL"} continue
    incr present
    set area [expr {$area + [cell_area [$inst getMaster] $dbu]}]
  }
  puts [format "hold list  %s, %d of %d cells in the layout, %.1f um2, %.2f%% of cell area" \
    [file rootname [file tail $path]] $present [llength $lines] $area [expr {100.0 * $area / $cell_area}]]
}

# Ports
# Worst setup and hold slack of each port or bus against the port budgets, with the worst path's
# inner end. The scan and test pins are left out, since functional mode does not use them.
set buses {}
foreach port [get_ports * -filter "direction == input || direction == output"] {
  set name [get_full_name $port]
  set bus [regsub {\[[0-9]+\]$} $name ""]
  if {$bus eq "clk_core" || [string match scan_* $bus] || $bus eq "test_mode"} {
    continue
  }
  dict lappend buses $bus $port
}
foreach bus [lsort [dict keys $buses]] {
  set ports [dict get $buses $bus]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set line [format "port %-16s %-6s %4d" $bus $direction [llength $ports]]
  foreach delay {max min} {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      append line [format "  %s %8s %-40s" $delay - "no constrained path"]
      continue
    }
    set inner [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    append line [format "  %s %+8.2f %-40s" $delay [get_property $path slack] [get_full_name $inner]]
  }
  puts $line
}

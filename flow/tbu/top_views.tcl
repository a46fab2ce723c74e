# Abstract and timing view of the routed top for one corner, the slices by their views of that corner

set views $::env(TOP_VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# One corner a session
# With several corners loaded, the fast view would get the slow corner's delays.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DIR)/6_final.odb

read_spef $::env(TOP_DIR)/6_final.spef

# The constraints come without set_driving_cell, which would otherwise count the port driver
# into every arc of the model. They follow the wires, because the port budgets count from the
# register nearest the mean clock arrival when they are read.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The chip's tree supplies the source latency, so the model holds the top's own tree alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tbu_$corner -cell_name tbu $views/tbu_$corner.lib

# Abstract, once
# The abstract blocks each occupied layer with the die's bounding box, which would take in the
# notch. Those boxes are written again as the die polygon, so the notch stays free for the chip.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tbu.lef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    foreach value $point {
      lappend outline [format %g [expr {$value / double($dbu)}]]
    }
  }

  set stream [open $views/tbu.lef]
  set text [read $stream]
  close $stream
  set pattern "RECT +[join [lmap value $box {format %g $value}] { +}] +;"
  set count [regsub -all $pattern $text "POLYGON $outline ;" text]
  if {$count == 0} {
    puts "top_views: no obstruction the size of the die in the abstract"
    exit 1
  }
  set stream [open $views/tbu.lef w]
  puts -nonewline $stream $text
  close $stream
  puts "top_views: $count die-sized obstructions written as the die polygon"
}

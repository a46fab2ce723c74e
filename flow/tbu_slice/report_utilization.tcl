# Utilization: standard cells over the rows that macros and halos leave free

read_db $::env(SLICE_DIR)/$::env(SLICE_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] / $dbu * [$box getDY] / $dbu}]
}

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die            %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "core area      %.0f um2" [expr {[$core dx] / $dbu * [$core dy] / $dbu}]]
puts [format "macro area     %.0f um2" $macro_area]
puts [format "row area       %.0f um2" $row_area]
puts [format "cells          %d, %.0f um2, taps %.0f um2" $cells $cell_area $tap_area]
puts [format "utilization    %.1f%% of the rows" [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]

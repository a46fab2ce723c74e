# ECO edits: legalize and route again what a repair changed

# Fillers make way for the new cells and come back after legalization. Cells that a repair
# left as they were are locked for the legalization, so only new and resized cells move.
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc unchanged {inst masters_before} {
  set name [$inst getName]
  expr {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]}
}

# Legalizes what a repair added or resized, takes up the wires of the nets on those cells, and
# routes them again
proc place_and_route_changes {block masters_before label {drc_report 5_eco_drc.rpt}} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst $masters_before] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach inst [$block getInsts] {
    if {[unchanged $inst $masters_before]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "eco: $label: [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells added, wires of $touched nets taken up"
  global_route -end_incremental

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  detailed_route -output_drc $::env(REPORTS_DIR)/$drc_report -droute_end_iter 64 -verbose 1
}

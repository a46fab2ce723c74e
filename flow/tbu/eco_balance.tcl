# Clock balance on the extracted wires

# The trims that the post-tree step chose on the placement estimate take their cells again here,
# from the extracted wires of both corners, where the estimate's error is gone. Only the two
# trims' cells change, so the rest of the tree and its wires stay as routed, and the repairs
# below time the new balance. The trims may move in the legalization that follows.
source flow/tbu/clock_arrivals.tcl

set balance_scenes {slow fast}
set balance_views $::env(SLICE_VIEWS)
foreach scene $balance_scenes {
  dict set balance_figures $scene [slice_clock_file $balance_views $scene]
  dict set balance_tables $scene [slice_tree_table $balance_views/tbu_slice_$scene.lib max_clock_tree_path]
}
lassign [clock_sinks] balance_spine_pins balance_taps

proc routed_gaps {spine_pins taps figures tables scenes label} {
  set gaps {}
  foreach scene $scenes {
    lassign [balance_means $spine_pins $taps [dict get $figures $scene] [dict get $tables $scene] $scene] spine slices
    dict set gaps $scene [expr {$spine - $slices}]
    puts [format "eco: balance %s, %s, spine mean %.1f ps, slices' mean %.1f ps, spine less slices %+.1f ps" \
      $label $scene $spine $slices [dict get $gaps $scene]]
  }
  return $gaps
}

set slice_trim [$block findInst htree_trim]
set spine_trim [$block findInst spine_trim]
if {$slice_trim eq "NULL" || $spine_trim eq "NULL"} {
  error "no clock trims in the routed database"
}
foreach trim [list $slice_trim $spine_trim] {
  unset_dont_touch [$trim getName]
}
set gaps [routed_gaps $balance_spine_pins $balance_taps $balance_figures $balance_tables $balance_scenes before]

# Sign-off extracts the final wires on its own and reads the spine's mean earlier than this view
# does, by the offset of each corner (ECO_BALANCE_OFFSET), so the trims aim at that gap here.
set offset [dict create {*}$::env(ECO_BALANCE_OFFSET)]
set aims {}
foreach scene $balance_scenes {
  dict set aims $scene [expr {[dict get $gaps $scene] - [dict get $offset $scene]}]
}
set best [best_trims $aims $slice_trim $spine_trim $::env(CLOCK_TRIM_CELLS) $balance_scenes]
lassign $best worst slice_master spine_master
puts "eco: balance, trims [[$slice_trim getMaster] getName] to $slice_master on the trunk, [[$spine_trim getMaster] getName] to $spine_master on the spine"
replace_cell [get_cells htree_trim] $slice_master
replace_cell [get_cells spine_trim] $spine_master
set gaps [routed_gaps $balance_spine_pins $balance_taps $balance_figures $balance_tables $balance_scenes after]
foreach scene $balance_scenes {
  puts [format "eco: balance, %s, expected at sign-off %+.1f ps" $scene \
    [expr {[dict get $gaps $scene] - [dict get $offset $scene]}]]
}
foreach trim [list $slice_trim $spine_trim] {
  set_dont_touch [$trim getName]
  $trim setPlacementStatus PLACED
}

# Clock balance on the extracted wires

# The trims that the post-tree step chose on the placement estimate take their cells again here,
# from the extracted wires of both corners, where the estimate's error is gone. Only the two
# trims' cells change, so the rest of the tree and its wires stay as routed, and the timing after
# this reads the new balance. The trims may move in the legalization that follows. The ECO picks
# them once on its own extraction, so that its repairs time a balance near the final one, and the
# last round picks them again on sign-off's extraction (eco_final.tcl).
source flow/tbu/clock_arrivals.tcl

if {![info exists balance_prefix]} {
  set balance_prefix eco
}

# The slices' own mean arrivals come from their views' sessions on the flow's extraction, or from
# balance_clock_dir where the caller has them on sign-off's.
set balance_scenes {slow fast}
set balance_views $::env(SLICE_VIEWS)
if {![info exists balance_clock_dir]} {
  set balance_clock_dir $balance_views
}
foreach scene $balance_scenes {
  dict set balance_figures $scene [slice_clock_file $balance_clock_dir $scene]
  dict set balance_tables $scene [slice_tree_table $balance_views/tbu_slice_$scene.lib max_clock_tree_path]
}
lassign [clock_sinks] balance_spine_pins balance_taps

proc routed_gaps {spine_pins taps figures tables scenes label} {
  global balance_prefix
  set gaps {}
  foreach scene $scenes {
    lassign [balance_means $spine_pins $taps [dict get $figures $scene] [dict get $tables $scene] $scene] spine slices
    dict set gaps $scene [expr {$spine - $slices}]
    puts [format "%s: balance %s, %s, spine mean %.1f ps, slices' mean %.1f ps, spine less slices %+.1f ps" \
      $balance_prefix $label $scene $spine $slices [dict get $gaps $scene]]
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

# The trims aim at no gap, the middle of the band, at both corners together. A caller may keep the
# present cells while the larger gap lies within balance_band, or while the pick would narrow it by
# less than balance_min_gain (ps).
set best [best_trims $gaps $slice_trim $spine_trim $::env(CLOCK_TRIM_CELLS) $balance_scenes]
lassign $best worst slice_master spine_master
set present [tcl::mathfunc::max {*}[lmap scene $balance_scenes {expr {abs([dict get $gaps $scene])}}]]
foreach name {balance_band balance_min_gain} {
  if {![info exists $name]} {
    set $name 0.0
  }
}
if {$present <= $balance_band || $present - $worst < $balance_min_gain} {
  puts [format "%s: balance, the best pair (%s, %s) would leave %.1f ps against %.1f ps now, kept (band %.1f ps, gain %.1f ps)" \
    $balance_prefix $slice_master $spine_master $worst $present $balance_band $balance_min_gain]
  set slice_master [[$slice_trim getMaster] getName]
  set spine_master [[$spine_trim getMaster] getName]
}
puts "$balance_prefix: balance, trims [[$slice_trim getMaster] getName] to $slice_master on the trunk, [[$spine_trim getMaster] getName] to $spine_master on the spine"
replace_cell [get_cells htree_trim] $slice_master
replace_cell [get_cells spine_trim] $spine_master
set gaps [routed_gaps $balance_spine_pins $balance_taps $balance_figures $balance_tables $balance_scenes after]
foreach trim [list $slice_trim $spine_trim] {
  set_dont_touch [$trim getName]
  $trim setPlacementStatus PLACED
}

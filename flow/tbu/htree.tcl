# Before the clock tree: H-tree to the four slice clock pins, and the head of the spine's tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $::env(HTREE_CELL)]
if {$tree_master eq "NULL"} {
  error "no cell $::env(HTREE_CELL)"
}

proc clock_buffer {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {block name driver loads} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

source flow/tbu/clock_arrivals.tcl

proc pin_xy {iterm} {
  set dbu [[$iterm getBlock] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Taps and spine sinks
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set taps {}
set spine_sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend taps $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if {[llength $taps] != 4} {
  error "expected 4 slice clock pins on clk_core, found [llength $taps]"
}

# Geometry
# The root stands on the spine axis, midway between the north and south taps, at the middle
# of the die's width. West taps share one column and east taps another.
set tap_x {}
set axis 0.0
foreach iterm $taps {
  lassign [pin_xy $iterm] x y
  lappend tap_x $x
  set axis [expr {$axis + $y / 4.0}]
}
set west_x [tcl::mathfunc::min {*}$tap_x]
set east_x [tcl::mathfunc::max {*}$tap_x]
set west_taps {}
set east_taps {}
foreach iterm $taps x $tap_x {
  if {abs($x - $west_x) < 1.0} {
    lappend west_taps $iterm
  } elseif {abs($x - $east_x) < 1.0} {
    lappend east_taps $iterm
  } else {
    error "slice clock pin [[$iterm getInst] getName] is in neither tap column"
  }
}
if {[llength $west_taps] != 2 || [llength $east_taps] != 2} {
  error "taps do not pair up: [llength $west_taps] west, [llength $east_taps] east"
}
set root_x [expr {[[$block getDieArea] xMax] / double($dbu) / 2.0}]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
puts [format "htree: root %.2f %.2f, tap columns %.2f and %.2f" $root_x $axis $west_x $east_x]

foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Feed from the pin to the root
# Stages are at most 100 um apart on the axis, the length of one branch stage.
set stage_length 100.0
set feed_stages [expr {int(ceil(($root_x - $port_x) / $stage_length))}]
set feed_buffers {}
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  set x [expr {$stage == 0 ? $port_x + 2.0 : $port_x + $stage * ($root_x - $port_x) / $feed_stages}]
  lappend feed_buffers [clock_buffer $block $tree_master htree_feed_$stage $x $axis]
}
set root [clock_buffer $block $tree_master htree_root $root_x $axis]
set head [clock_buffer $block $tree_master spine_clock_head $root_x $axis]
[[lindex $feed_buffers 0] findITerm A] connect $port_net
set tree_nets {}
foreach driver $feed_buffers load [concat [lrange $feed_buffers 1 end] [list $root]] {
  lappend tree_nets [clock_net $block [$driver getName]_out $driver [list [$load findITerm A]]]
}

# Branches
# Both sides have two stages. The west side reaches its column halfway, and the east side first
# runs past its column by as much wire as the west side needs, then back to it.
set west_inner [clock_buffer $block $tree_master htree_west_1 [expr {($root_x + $west_x) / 2.0}] $axis]
set west_outer [clock_buffer $block $tree_master htree_west_2 $west_x $axis]
set east_reach [expr {($east_x - $west_x) / 2.0}]
set east_inner [clock_buffer $block $tree_master htree_east_1 [expr {$root_x + $east_reach}] $axis]
set east_outer [clock_buffer $block $tree_master htree_east_2 $east_x $axis]
lappend tree_nets [clock_net $block htree_root_out $root \
  [lmap inst [list $west_inner $east_inner $head] {$inst findITerm A}]]
lappend tree_nets [clock_net $block htree_west_1_out $west_inner [list [$west_outer findITerm A]]]
lappend tree_nets [clock_net $block htree_east_1_out $east_inner [list [$east_outer findITerm A]]]
lappend tree_nets [clock_net $block htree_west_taps $west_outer $west_taps]
lappend tree_nets [clock_net $block htree_east_taps $east_outer $east_taps]
set spine_net [clock_net $block spine_clock $head $spine_sinks]

create_ndr -name clock_double -width *2 -spacing *2
foreach net $tree_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
set tree_cells [concat $feed_buffers [list $root $head $west_inner $west_outer $east_inner $east_outer]]
detailed_placement

# Balance
# The east side's first stage moves along the axis until the east taps arrive with the west ones.
# A move of the stage changes both of its wires, so the step comes from the last two tries.
set tap_pins {}
foreach iterm [concat $west_taps $east_taps] {
  lappend tap_pins [[$iterm getInst] getName]/clk_core
}
set_propagated_clock [all_clocks]
set tries {}
for {set try 1} {$try <= 6} {incr try} {
  estimate_parasitics -placement
  set times [lmap pin $tap_pins {lindex [slow_window [get_pins $pin]] 1}]
  set west_time [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  set east_time [expr {([lindex $times 2] + [lindex $times 3]) / 2.0}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  puts [format "htree: try %d, east stage at +%.2f um, taps %s ps late, spread %.2f ps" \
    $try $east_reach [join [lmap time $times {format %.2f $time}] " "] $spread]
  set gap [expr {$west_time - $east_time}]
  if {abs($gap) < 1.0} {
    break
  }
  lappend tries [list $east_reach $gap]
  if {[llength $tries] < 2} {
    set step [expr {$gap > 0 ? 5.0 : -5.0}]
  } else {
    lassign [lindex $tries end-1] last_reach last_gap
    set slope [expr {($gap - $last_gap) / ($east_reach - $last_reach)}]
    set step [expr {abs($slope) > 1e-6 ? -$gap / $slope : ($gap > 0 ? 5.0 : -5.0)}]
  }
  set east_reach [expr {$east_reach + $step}]
  $east_inner setLocation [expr {round(($root_x + $east_reach - [$tree_master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [lindex [$east_inner getLocation] 1]
  detailed_placement
}
if {$spread > 15.0} {
  error [format "htree: tap spread %.2f ps at SS after balancing" $spread]
}

# The tree builder then builds the spine's tree below the head and leaves these cells and nets,
# and so the slices, as they are.
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $tree_nets {
  set_dont_touch [$net getName]
}
puts "htree: [llength $tree_cells] cells, [llength $spine_sinks] spine sinks below the head"

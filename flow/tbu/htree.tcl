# Before the clock tree: H-tree to the four slice clock pins, and the head of the spine's tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster $::env(HTREE_CELL)]
if {$tree_master eq "NULL"} {
  error "no cell $::env(HTREE_CELL)"
}

# Tree cells go on a legal site of the row under the point, and stay fixed there, so that the
# legalizer moves the spine's cells out of their way rather than the tree's cells.
proc legal_location {block master x y} {
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
      return [list $x [$box yMin] [$row getOrient]]
    }
  }
  error [format "no row under %.2f %.2f for a clock buffer" [expr {$x / double($dbu)}] $y]
}

proc clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  lassign [legal_location $block $master $x $y] legal_x legal_y orient
  $inst setOrient $orient
  $inst setLocation $legal_x $legal_y
  $inst setPlacementStatus FIRM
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
# of the die's width. West taps share one column and east taps another, and the H's center lies
# midway between the columns, about 100 um west of the root because of the notch.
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
set center_x [expr {($west_x + $east_x) / 2.0}]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
puts [format "htree: root %.2f %.2f, center %.2f, tap columns %.2f and %.2f" $root_x $axis $center_x $west_x $east_x]

foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Feed from the pin to the root
# Stages are at most 100 um apart on the axis.
set stage_length 100.0
set feed_stages [expr {int(ceil(($root_x - $port_x) / $stage_length))}]
set feed_buffers {}
for {set stage 0} {$stage < $feed_stages} {incr stage} {
  set x [expr {$stage == 0 ? $port_x + 2.0 : $port_x + $stage * ($root_x - $port_x) / $feed_stages}]
  lappend feed_buffers [clock_buffer $block $tree_master htree_feed_$stage $x $axis]
}
set root [clock_buffer $block $tree_master htree_root $root_x $axis]
set head_x [expr {$root_x + [$tree_master getWidth] / double($dbu) + 0.5}]
set head [clock_buffer $block $tree_master spine_clock_head $head_x $axis]
[[lindex $feed_buffers 0] findITerm A] connect $port_net
set tree_nets {}
foreach driver $feed_buffers load [concat [lrange $feed_buffers 1 end] [list $root]] {
  lappend tree_nets [clock_net $block [$driver getName]_out $driver [list [$load findITerm A]]]
}

# Trunk and H
# The trunk from the root to the center is shared by all four taps, so on-chip variation acts
# only on what lies past the center. The center drives the whole H as one net, arms and legs,
# so that past it there is wire alone and no cell.
set center [clock_buffer $block $tree_master htree_center $center_x $axis]
lappend tree_nets [clock_net $block htree_root_out $root [list [$center findITerm A] [$head findITerm A]]]
lappend tree_nets [clock_net $block htree_taps $center [concat $west_taps $east_taps]]
set spine_net [clock_net $block spine_clock $head $spine_sinks]

create_ndr -name clock_double -width *2 -spacing *2
foreach net $tree_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
set tree_cells [concat $feed_buffers [list $root $head $center]]
detailed_placement

# Tap spread with OCV
# For each pair of taps, the late arrival at one less the early arrival at the other, less the
# late-early difference at the center's output, the last pin that all taps share.
proc tap_spread {pins} {
  lassign [slow_window [get_pins htree_center/Y]] common_early common_late
  set worst 0.0
  foreach first $pins {
    foreach second $pins {
      if {$first eq $second} {
        continue
      }
      lassign [slow_window [get_pins $first]] first_early first_late
      lassign [slow_window [get_pins $second]] second_early second_late
      set spread [expr {$first_late - $second_early - ($common_late - $common_early)}]
      set worst [expr {max($worst, $spread)}]
    }
  }
  return $worst
}

# Balance
# The center moves along the axis until the east taps arrive with the west ones. A move of the
# center lengthens one arm and shortens the other, so the step comes from the last two tries.
set west_pins [lmap iterm $west_taps {format %s/clk_core [[$iterm getInst] getName]}]
set east_pins [lmap iterm $east_taps {format %s/clk_core [[$iterm getInst] getName]}]
set_propagated_clock [all_clocks]
set offset 0.0
set tries {}
for {set try 1} {$try <= 6} {incr try} {
  estimate_parasitics -placement
  set times [lmap pin [concat $west_pins $east_pins] {lindex [slow_window [get_pins $pin]] 1}]
  set west_time [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  set east_time [expr {([lindex $times 2] + [lindex $times 3]) / 2.0}]
  set spread [tap_spread [concat $west_pins $east_pins]]
  puts [format "htree: try %d, center at %+.2f um, taps %s ps late, spread with OCV %.2f ps" \
    $try $offset [join [lmap time $times {format %.2f $time}] " "] $spread]
  set gap [expr {$west_time - $east_time}]
  if {abs($gap) < 0.5} {
    break
  }
  lappend tries [list $offset $gap]
  if {[llength $tries] < 2} {
    set step [expr {$gap > 0 ? -2.0 : 2.0}]
  } else {
    lassign [lindex $tries end-1] last_offset last_gap
    set slope [expr {($gap - $last_gap) / ($offset - $last_offset)}]
    set step [expr {abs($slope) > 1e-6 ? -$gap / $slope : ($gap > 0 ? -2.0 : 2.0)}]
  }
  set offset [expr {$offset + $step}]
  lassign [legal_location $block $tree_master [expr {$center_x + $offset}] $axis] legal_x legal_y orient
  $center setLocation $legal_x $legal_y
  detailed_placement
}
if {$spread > 10.0} {
  error [format "htree: tap spread with OCV %.2f ps at SS after balancing" $spread]
}

# The tree builder then builds the spine's tree below the head and leaves these cells and nets,
# and so the slices, as they are.
foreach inst $tree_cells {
  set_dont_touch [$inst getName]
}
foreach net $tree_nets {
  set_dont_touch [$net getName]
}
puts "htree: [llength $tree_cells] cells, [llength $spine_sinks] spine sinks below the head"

# Spine scan chains, stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# First placement
# The pins are placed with the floorplan, so the stock step skips this placement. The chains
# need cell positions, so we place once here; the main placement starts again from scratch.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer stages
# Every stage of sync_2ff, sync_3ff and reset_sync but the last may drive only the next stage.
# Inside a chain its other load is an SI pin, which scan_en holds off in functional mode, but a
# scan_out port at the end of a chain would be a second load, so no chain may end on such a flop.
proc early_stage {inst} {
  regexp {\.(meta|meta_n|settle)(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]
}

# Spine scan flops by clock
set flops [dict create clk_core {} hclk {}]
set early_stages 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock', neither clk_core nor hclk"
  }
  if {[early_stage $inst]} {
    incr early_stages
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {$early_stages == 0} {
  error "no synchronizer stage found by name (meta, meta_n, settle), so the chain ends cannot be checked"
}

# Centre of a port's pin shapes (um)
proc port_centre {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no $name port"
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "$name has no pin shape"
  }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

proc chain_origin {block chains} {
  set x 0.0
  set y 0.0
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [port_centre $block $name] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
  }
  set count [expr {2 * [llength $chains]}]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Bearings from the pins
# A bearing is measured from the direction of the flops' centre, so that the cut between sectors
# never falls among the flops, whichever edge the pins are on.
proc with_bearings {flops origin} {
  lassign $origin ox oy
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  set heading [expr {atan2($sum_y / [llength $flops] - $oy, $sum_x / [llength $flops] - $ox)}]
  set pi [expr {acos(-1.0)}]
  set result {}
  foreach flop $flops {
    set bearing [expr {atan2([lindex $flop 2] - $oy, [lindex $flop 1] - $ox) - $heading}]
    if {$bearing > $pi} {
      set bearing [expr {$bearing - 2 * $pi}]
    } elseif {$bearing <= -$pi} {
      set bearing [expr {$bearing + 2 * $pi}]
    }
    lappend result [list {*}$flop $bearing]
  }
  return $result
}

# Order within a half sector
# Bands of distance from the pins, four rows deep, each crossed in turn one way and the next the
# other, outward on the way out and inward on the way back.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
set band_depth [expr {4 * $row_height}]
proc sweep {flops origin band_depth outward} {
  lassign $origin ox oy
  set bands {}
  foreach flop $flops {
    set distance [expr {hypot([lindex $flop 1] - $ox, [lindex $flop 2] - $oy)}]
    dict lappend bands [expr {int(floor($distance / $band_depth))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set clockwise [expr {!$outward}]
  foreach key $keys {
    set band [lsort -real -index 3 [dict get $bands $key]]
    if {$clockwise} {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set clockwise [expr {!$clockwise}]
  }
  return $ordered
}

# Sectors of equal flop count
# The flops are cut by bearing into two halves a chain, so chain lengths differ by one at most. A
# chain leaves its pins through one half and comes back through the other, so it starts and ends
# near them. Chains are numbered in bearing order.
proc sector_chains {block flops chains band_depth} {
  set count [llength $chains]
  if {[llength $flops] < 2 * $count} {
    error "only [llength $flops] flops for chains $chains"
  }
  set flops [lsort -real -index 3 [with_bearings $flops [chain_origin $block $chains]]]
  set total [llength $flops]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set origin [chain_origin $block [lindex $chains $index]]
    set first [expr {$index * $total / $count}]
    set middle [expr {(2 * $index + 1) * $total / (2 * $count)}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set out [sweep [lrange $flops $first [expr {$middle - 1}]] $origin $band_depth 1]
    set back [sweep [lrange $flops $middle $last] $origin $band_depth 0]
    lappend result [concat $out $back]
  }
  return $result
}

# Where a chain would end on an early synchronizer stage, the nearest flop before it that is none
# moves to the end.
proc settle_end {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![early_stage [lindex $members $index 0]]} {
      set last [lindex $members $index]
      if {$index < [llength $members] - 1} {
        puts "scan: [[lindex $last 0] getName] moved to the end, after [[lindex $members end 0] getName]"
      }
      return [concat [lreplace $members $index $index] [list $last]]
    }
  }
  error "every flop of a chain is a synchronizer stage"
}

# Chains by clock
# Four chains on clk_core and one on hclk take scan_in and scan_out 32 to 36, the slices' chains
# being stitched inside the slice. Each chain keeps to one clock, so none needs a lockup latch.
set core_chains {32 33 34 35}
set bus_chains {36}
set plan {}
foreach members [sector_chains $block [dict get $flops clk_core] $core_chains $band_depth] chain $core_chains {
  lappend plan $chain [settle_end $members]
}
foreach members [sector_chains $block [dict get $flops hclk] $bus_chains $band_depth] chain $bus_chains {
  lappend plan $chain [settle_end $members]
}

# Output nets
# A flop whose QN drives nothing gets a net of its own for the chain.
proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

# Stitching
# SDFH has QN alone, so every flop inverts the shifted bit. A chain of odd length gives
# scan_out the complement of what entered at scan_in.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain length inverting first_flop last_flop (written by flow/tbu/scan_stitch.tcl)"
foreach {chain members} $plan {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The RTL leaves the spine's scan_in ports open.
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  } elseif {[llength [$net getITerms]] > 0} {
    error "scan_in\[$chain\] drives [llength [$net getITerms]] pins already"
  }
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # The RTL ties scan_out low. Where synthesis put a port buffer behind the tie, the buffer now
  # takes the last flop, otherwise the port does.
  set port_net [$scan_out getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_pin [$driver findITerm A]
    set tie_net [$tie_pin getNet]
    $tie_pin disconnect
    $tie_pin connect $net
  } else {
    set tie_net $port_net
    if {$port_net ne "NULL"} {
      $scan_out disconnect
    }
    $scan_out connect $net
  }

  # Tie cells left without loads
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} {
        incr loads
      } elseif {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] was driven by [$inst getName], not by a tie cell"
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set length [llength $members]
  puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts [format "scan: chain %d, %d flops on %s, from %s to %s" $chain $length \
    [expr {$chain in $bus_chains ? "hclk" : "clk_core"}] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report

# Every scan flop is on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops left off the chains"
}

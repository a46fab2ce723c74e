# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8

# First placement
# The pins are placed with the floorplan, so the stock step skips this placement. The chains
# need cell positions, so we place once here; the main placement starts again from scratch.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops"
}

# Order within a stripe
# A chain climbs the left half of its stripe and comes back down the right half, so it starts and
# ends near the bottom edge, where its ports are. Each half runs back and forth across bands of
# four rows.
set band_height [expr {4 * 0.27}]
proc band_order {flops band_height upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set rightward 1
  foreach key $keys {
    set band [lsort -real -index 1 [dict get $bands $key]]
    if {!$rightward} {
      set band [lreverse $band]
    }
    lappend ordered {*}$band
    set rightward [expr {!$rightward}]
  }
  return $ordered
}

# Stripes of equal flop count, left to right, chain 0 leftmost
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set up [band_order [lrange $stripe 0 [expr {$middle - 1}]] $band_height 1]
  set down [band_order [lrange $stripe $middle end] $band_height 0]
  lappend chains [concat $up $down]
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
puts $report "# chain length inverting first_flop last_flop (written by flow/tbu_slice/scan_stitch.tcl)"
set chain 0
foreach members $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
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
        error "scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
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
  incr chain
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
puts "scan: $total flops stitched into $chain_count chains of [expr {$total / $chain_count}] or [expr {($total + $chain_count - 1) / $chain_count}]"

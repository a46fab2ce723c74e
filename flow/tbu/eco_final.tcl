# Last ECO round, on sign-off's extraction: clock trims and frame-store input windows

# Sign-off extracts the layout on its own, and its wires read the spine's mean up to 4 ps away from
# the flow's extraction (run release-5). This round reads sign-off's parasitics of the routed top,
# picks the two clock trims again, shares each frame-store input's window out between setup and
# hold, and routes only the nets on the cells that it changed. ECO_FINAL_STEPS names what it does:
# "trims windows" in the first two rounds, the second of which reads the first one's routes on
# sign-off's extraction again and changes less, and nothing for a report of the balance and the
# windows.
set top_dir $::env(TOP_DIR)
set steps $::env(ECO_FINAL_STEPS)
set round $::env(ECO_FINAL_ROUND)

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $top_dir/5_route.odb
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/tbu/layer_rc.tcl

read_spef -corner slow $::env(EXTRACTION_DIR)/SS.spef
read_spef -corner fast $::env(EXTRACTION_DIR)/FF.spef

# The port budgets' reference register is picked when the constraints are read, so they come after
# the parasitics, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set label "eco final $round"
puts "$label: port budgets from [get_full_name [lindex $core 3]]"
report_worst_slack -max
report_worst_slack -min

# Frame-store input windows
# Setup at SS and hold at FF of every path from one input port, the least of each over the port's
# registers, read from the slack at the port
proc port_window {port} {
  list [get_property $port slack_max] [get_property $port slack_min]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set window_groups [list data [get_ports {fs_rd_data[*]}] \
  other [delete_from_list [get_ports fs_* -filter "direction == input"] [get_ports {fs_rd_data[*]}]]]

proc report_windows {label groups} {
  foreach {group ports} $groups {
    set setups {}
    set holds {}
    set least {}
    set narrowest {}
    foreach port $ports {
      lassign [port_window $port] setup hold
      if {$setup eq "" || $hold eq "" || $setup > 1e20 || $hold > 1e20} {
        error "no timed path from [get_full_name $port]"
      }
      lappend setups $setup
      lappend holds $hold
      set low [expr {min($setup, $hold)}]
      if {$least eq "" || $low < [lindex $least 0]} {
        set least [list $low [get_full_name $port] $setup $hold]
      }
      if {$narrowest eq "" || $setup + $hold < [lindex $narrowest 0]} {
        set narrowest [list [expr {$setup + $hold}] [get_full_name $port]]
      }
    }
    puts [format "%s: windows %-5s %3d ports, setup least %6.2f median %6.2f, hold least %6.2f median %6.2f, narrowest side %s (setup %.2f, hold %.2f) ps" \
      $label $group [llength $ports] [tcl::mathfunc::min {*}$setups] [median $setups] \
      [tcl::mathfunc::min {*}$holds] [median $holds] [lindex $least 1] [lindex $least 2] [lindex $least 3]]
    puts [format "%s: windows %-5s narrowest window %.2f ps at %s" $label $group {*}$narrowest]
  }
}

report_windows "$label before" $window_groups

# The slices' own mean arrivals on sign-off's extraction of the slice
set balance_clock_dir $::env(BALANCE_CLOCK_DIR)

if {"trims" ni $steps} {
  source flow/tbu/clock_arrivals.tcl
  lassign [clock_sinks] spine_pins taps
  foreach scene {slow fast} {
    set figures [slice_clock_file $balance_clock_dir $scene]
    set table [slice_tree_table $::env(SLICE_VIEWS)/tbu_slice_$scene.lib max_clock_tree_path]
    lassign [balance_means $spine_pins $taps $figures $table $scene] spine slices
    puts [format "%s: balance, %s, spine mean %.1f ps, slices' mean %.1f ps, spine less slices %+.1f ps" \
      $label $scene $spine $slices [expr {$spine - $slices}]]
  }
  exit
}

source flow/tbu/eco_route.tcl
remove_fillers
set masters_before [cell_masters $block]
source flow/hold_cells.tcl
hold_cells_begin
global_route -start_incremental
foreach name {htree_trim spine_trim} {
  [$block findInst $name] setPlacementStatus PLACED
}
# In the second round the trims change only where the larger gap lies outside ECO_BALANCE_BAND and
# the pick narrows it by ECO_BALANCE_GAIN, since each change routes the trims' nets again, and that
# alone moved the gap by up to 2 ps in the first round on release-5's layout. The band is the limit
# less that 2 ps.
set balance_prefix $label
if {$round > 1} {
  set balance_band $::env(ECO_BALANCE_BAND)
  set balance_min_gain $::env(ECO_BALANCE_GAIN)
}
source flow/tbu/eco_balance.tcl
report_windows "$label after the trims" $window_groups

# Each input bit passes its port buffer and the buffers and delay cells that the repairs put after
# it. The port buffer and the delay cells take, one at a time and over two passes, whichever cell
# of their kind gives the port's narrower side the most: delay cells the fastest buffer or a hold
# buffer, the port buffer a buffer of another drive, each in either flavour, since the SLVT ones
# fill the steps between the LVT ones. Only bits whose narrower side lies under ECO_WINDOW_MARGIN
# are touched, and a cell changes only for a gain of 0.1 ps or more. The second round takes a lower
# margin, the 4.5 ps that each bit must keep at sign-off and the 1.5 ps by which this view can read
# it better, so that it touches only bits that the first round's route left short.
set delay_cells $::env(ECO_WINDOW_DELAY_CELLS)
set port_cells $::env(ECO_WINDOW_PORT_CELLS)

proc window_cells {block port delay_cells port_cells} {
  set bterm [$block findBTerm [get_full_name $port]]
  set nets [list [$bterm getNet]]
  set cells {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} continue
      if {$master in $delay_cells && ![$inst isDoNotTouch]} {
        lappend cells [list $inst $delay_cells]
      } elseif {$master in $port_cells && [$inst isDoNotTouch]} {
        lappend cells [list $inst $port_cells]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $cells
}

proc window_score {port} {
  lassign [port_window $port] setup hold
  expr {min($setup, $hold)}
}

set window_margin $::env(ECO_WINDOW_MARGIN)
set centred 0
set changed 0
foreach {group ports} $window_groups {
  foreach port $ports {
    if {[window_score $port] >= $window_margin} continue
    set cells [window_cells $block $port $delay_cells $port_cells]
    incr centred
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach entry $cells {
        lassign $entry inst choices
        set name [$inst getName]
        set held [$inst isDoNotTouch]
        if {$held} {
          unset_dont_touch $name
        }
        set kept [[$inst getMaster] getName]
        set best [window_score $port]
        foreach master $choices {
          if {$master eq $kept} continue
          replace_cell [get_cells $name] $master
          set score [window_score $port]
          if {$score >= $best + 0.1} {
            set best $score
            set kept $master
          }
        }
        if {[[$inst getMaster] getName] ne $kept} {
          replace_cell [get_cells $name] $kept
        }
        if {$held} {
          set_dont_touch $name
        }
      }
    }
    foreach entry $cells {
      set inst [lindex $entry 0]
      if {![unchanged $inst $masters_before]} {
        incr changed
      }
    }
  }
}

# A port with many registers can be bound on each side by a few of them. fs_wr_ready reaches
# 547 registers, and in run write-check-1 one of them had 0.97 ps of hold where the next had
# 2.27, and the one with the least setup sat behind a hold buffer that serves 12. Where a window
# is too narrow for the chain alone to leave the margin on both sides, the buffers and delay cells
# inside the port's cone, past that chain, take in the same way the cell that gives the port's
# narrower side the most, and the chain is set again on the wider window. The score also counts
# the least slack over all paths of the registers that the cell drives, so that no other path into
# them falls below the port's side. A cell that drives more than one input keeps at least its
# drive, so that its slew cannot grow.
set cone_drives {BUFx2 1 BUFx3 2 BUFx4f 3}

proc cone_cells {port chain} {
  set cells {}
  set names {}
  foreach entry $chain {
    lappend names [[lindex $entry 0] getName]
  }
  foreach pin [get_fanout -from $port -flat -pin_levels 100] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $names || ![regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    lappend names $name
    lappend cells [list $inst [get_fanout -from $pin -endpoints_only -flat]]
  }
  return $cells
}

proc cone_score {port ends} {
  set score [window_score $port]
  foreach pin $ends {
    set score [expr {min($score, [get_property $pin slack_max], [get_property $pin slack_min])}]
  }
  return $score
}

proc cone_choices {inst choices drives} {
  set master [[$inst getMaster] getName]
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 1} {
    return $choices
  }
  if {![regexp {^(BUFx[0-9]+f?)_} $master -> kind] || ![dict exists $drives $kind]} {
    return {}
  }
  set allowed {}
  foreach choice $choices {
    if {[regexp {^(BUFx[0-9]+f?)_} $choice -> other] && [dict exists $drives $other]
        && [dict get $drives $other] >= [dict get $drives $kind]} {
      lappend allowed $choice
    }
  }
  return $allowed
}

set cone_list [lsort -unique [concat $delay_cells $port_cells]]
set cone_changed 0
set cone_start [clock seconds]
set cone_ports 0
foreach {group ports} $window_groups {
  foreach port $ports {
    lassign [port_window $port] setup hold
    if {min($setup, $hold) >= $window_margin || $setup + $hold >= 2 * $window_margin} continue
    incr cone_ports
    set chain [window_cells $block $port $delay_cells $port_cells]
    set cells [cone_cells $port $chain]
    for {set pass 0} {$pass < 2} {incr pass} {
      foreach entry $cells {
        lassign $entry inst ends
        set name [$inst getName]
        set kept [[$inst getMaster] getName]
        set best [cone_score $port $ends]
        foreach master [cone_choices $inst $cone_list $cone_drives] {
          if {$master eq $kept} continue
          replace_cell [get_cells $name] $master
          set score [cone_score $port $ends]
          if {$score >= $best + 0.1} {
            set best $score
            set kept $master
          }
        }
        if {[[$inst getMaster] getName] ne $kept} {
          replace_cell [get_cells $name] $kept
        }
      }

      # The port-side chain again, on the widened window
      foreach entry $chain {
        lassign $entry inst choices
        set name [$inst getName]
        set held [$inst isDoNotTouch]
        if {$held} {
          unset_dont_touch $name
        }
        set kept [[$inst getMaster] getName]
        set best [window_score $port]
        foreach master $choices {
          if {$master eq $kept} continue
          replace_cell [get_cells $name] $master
          set score [window_score $port]
          if {$score >= $best + 0.1} {
            set best $score
            set kept $master
          }
        }
        if {[[$inst getMaster] getName] ne $kept} {
          replace_cell [get_cells $name] $kept
        }
        if {$held} {
          set_dont_touch $name
        }
      }
    }
    foreach entry $cells {
      if {![unchanged [lindex $entry 0] $masters_before]} {
        incr cone_changed
      }
    }
  }
}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getName] ni {htree_trim spine_trim} && ![unchanged $inst $masters_before]} {
    incr changed
  }
}
puts "$label: windows, $centred ports under $window_margin ps, $changed cells changed ($cone_changed inside the cones of $cone_ports ports narrower than [expr {2 * $window_margin}] ps, [expr {[clock seconds] - $cone_start}] s)"
report_windows "$label after the windows" $window_groups
report_worst_slack -max
report_worst_slack -min

hold_cells_end $top_dir eco_final_$round "cells that the last ECO round $round adds"

if {$changed == 0 && [unchanged $slice_trim $masters_before] && [unchanged $spine_trim $masters_before]} {
  puts "$label: nothing changed, nothing to route"
  exit
}

set drc_report 5_eco_final_${round}_drc.rpt
place_and_route_changes $block $masters_before "final $round" $drc_report
if {![file exists $::env(REPORTS_DIR)/$drc_report] || [file size $::env(REPORTS_DIR)/$drc_report] > 0} {
  error "the router left violations or wrote no report: $::env(REPORTS_DIR)/$drc_report"
}

foreach name {htree_trim spine_trim} {
  [$block findInst $name] setPlacementStatus FIRM
}
write_db $top_dir/5_route.odb
close [open $top_dir/eco_final_$round.routed w]

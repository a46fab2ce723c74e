# Floorplan rules for a placed design of either level (CHECK_LEVEL tbu_slice or tbu), or with
# CHECK_RULES=cells the cell rule alone, for a final layout

set level $::env(CHECK_LEVEL)
set design_file $::env(CHECK_DEF)
set config_text [read [open $::env(CHECK_CONFIG)]]
set rules [expr {[info exists ::env(CHECK_RULES)] ? $::env(CHECK_RULES) : "all"}]
if {$level ni {tbu tbu_slice}} {
  puts "level $level is neither tbu nor tbu_slice"
  exit 2
}
if {$rules ni {all cells}} {
  puts "CHECK_RULES is $rules, not all or cells"
  exit 2
}
if {![info exists ::env(CHECK_DONT_USE)] || [llength $::env(CHECK_DONT_USE)] == 0} {
  puts "no don't-use list in CHECK_DONT_USE"
  exit 2
}
if {![file exists $design_file]} {
  puts "no design at $design_file"
  exit 2
}

# Design
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
  set temporary [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
  set def_file [file join $temporary check_floorplan_[pid].def]
  write_def $def_file
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $design_file
  set def_file $design_file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc rule {name passed text} {
  global failures
  if {$passed} {
    puts [format "%-18s PASS  %s" $name $text]
  } else {
    puts [format "%-18s FAIL  %s" $name $text]
    incr failures
  }
}

proc config_value {name} {
  global config_text
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $config_text -> value]} {
    error "the flow settings give no $name"
  }
  string trim $value
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    return 0
  }
  return $number
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Don't-use cells
# No stage may add a cell that the flow's don't-use list names. The list also names SDF* and
# ICG* to keep repair off them, but the scan swap puts in SDFHx1 to SDFHx3 (of either threshold,
# as the flop it replaces) and synthesis maps its clock gates to ICGx1 LVT, so those pass. A
# repair that swaps one of those for another threshold is not caught here. Fill, decap and tap
# cells hold no logic and pass too: FILLERxp5 is half a site wide, not a weak drive.
set intended {SDFHx[123]_ASAP7_75t_L SDFHx[123]_ASAP7_75t_SL ICGx1_ASAP7_75t_L}
set banned [dict create]
set banned_count 0
set intended_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$master getName]
  set listed 0
  foreach pattern $::env(CHECK_DONT_USE) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} continue
  set on_purpose 0
  foreach pattern $intended {
    if {[string match $pattern $name]} {
      set on_purpose 1
    }
  }
  if {$on_purpose} {
    incr intended_count
  } else {
    dict incr banned $name
    incr banned_count
  }
}
set commonest [lrange [lsort -stride 2 -index 1 -integer -decreasing $banned] 0 9]
rule cells [expr {$banned_count == 0}] [format "%d cells of the don't-use list%s, %d scan flops and clock gates that it names put in on purpose" \
  $banned_count [expr {$banned_count ? " ([join $commonest { }])" : ""}] $intended_count]

if {$rules eq "cells"} {
  if {$def_file ne $design_file} {
    file delete $def_file
  }
  puts [expr {$failures ? "cell rule failed" : "cell rule passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# Instances by kind
# Cells that are not placed yet (a floorplan) count for utilization only.
set macros {}
set all_cells {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master getType] eq "ENDCAP"} {
    lappend all_cells $inst
    if {[$inst isPlaced]} {
      lappend cells $inst
    }
  }
}
set die [$block getDieArea]
set die_box [box_of $die]
lassign $die_box die_x0 die_y0 die_x1 die_y1

# Utilization
# Standard cells, taps included, over the rows that the macros and their halos leave.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set cell_area 0.0
foreach inst $all_cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
if {$level eq "tbu_slice"} {
  rule utilization [expr {$utilization >= 0.55 && $utilization <= 0.70}] \
    [format "%.1f%% of %.0f um2 of rows (planned 62%%, 55 to 70%% allowed through placement)" [expr {100 * $utilization}] $row_area]
} else {
  rule utilization [expr {$utilization <= 0.70}] \
    [format "%.1f%% of %.0f um2 of rows (the slices set the die, so the spine is held only to at most 70%%)" [expr {100 * $utilization}] $row_area]
}

# Keep-outs: macro halos
set halo [expr {round([lindex [config_value MACRO_PLACE_HALO] 0] * $dbu)}]
set intruders 0
foreach macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  set kept [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach inst $cells {
    if {[overlap $kept [box_of [$inst getBBox]]]} {
      incr intruders
    }
  }
}
rule halos [expr {$intruders == 0}] \
  "$intruders cells within [um $halo] um of a macro ([llength $cells] of [llength $all_cells] cells placed)"

# Keep-outs: rows narrower than 14 um
# At the top the strips at the west edge and beside the notch must be 14 um wide or hold no
# cells, so no narrow row there may hold one. Inside the slice a narrow row between SRAM
# columns may hold cells if it has a tap of its own.
set cells_by_row [dict create]
foreach inst $cells {
  dict lappend cells_by_row [[$inst getBBox] yMin] $inst
}
set narrow_rows 0
set narrow_cells 0
set untapped 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  if {[um [expr {[lindex $box 2] - [lindex $box 0]}]] >= 14.0} continue
  incr narrow_rows
  if {![dict exists $cells_by_row [lindex $box 1]]} continue
  set on_row 0
  set tapped 0
  foreach inst [dict get $cells_by_row [lindex $box 1]] {
    if {[overlap $box [box_of [$inst getBBox]]]} {
      incr on_row
      if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match TAPCELL* [[$inst getMaster] getName]]} {
        set tapped 1
      }
    }
  }
  incr narrow_cells $on_row
  if {$on_row > 0 && !$tapped} {
    incr untapped
  }
}
if {$level eq "tbu"} {
  rule strips [expr {$narrow_cells == 0}] "$narrow_cells cells on $narrow_rows rows narrower than 14 um"
} else {
  rule strips [expr {$untapped == 0}] "$narrow_cells cells on $narrow_rows rows narrower than 14 um, $untapped of those rows with cells and no tap"
}

# Keep-outs: the notch
# The notch is the part of the die's bounding box outside its polygon. Nothing may stand in it.
if {$level eq "tbu"} {
  set corner ""
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      set corner [list $x $y]
    }
  }
  if {$corner eq ""} {
    rule notch 0 "the die has no notch"
    set notch_box {}
  } else {
    lassign $corner notch_x notch_y
    set notch_box [list $notch_x $die_y0 $die_x1 $notch_y]
    set inside 0
    foreach inst [$block getInsts] {
      if {[overlap $notch_box [box_of [$inst getBBox]]]} {
        incr inside
      }
    }
    foreach row [$block getRows] {
      if {[overlap $notch_box [box_of [$row getBBox]]]} {
        incr inside
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[overlap $notch_box [box_of $shape]]} {
            incr inside
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlap $notch_box [box_of $box]]} {
            incr inside
          }
        }
      }
    }
    rule notch [expr {$inside == 0}] [format "%d cells, rows, supply shapes or pins in the notch from %.3f %.3f" \
      $inside [um $notch_x] [um $notch_y]]
  }
} else {
  rule notch 1 "not part of the slice"
}

# Slices and their quadrants (top only)
set slices {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "tbu_slice"} {
    lappend slices $macro
  }
}
if {$level eq "tbu"} {
  set slice_x0 $die_x1
  set slice_y0 $die_y1
  set slice_x1 $die_x0
  set slice_y1 $die_y0
  foreach slice $slices {
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    set slice_x0 [expr {min($slice_x0, $x0)}]
    set slice_y0 [expr {min($slice_y0, $y0)}]
    set slice_x1 [expr {max($slice_x1, $x1)}]
    set slice_y1 [expr {max($slice_y1, $y1)}]
  }
  set middle_x [expr {($slice_x0 + $slice_x1) / 2.0}]
  set middle_y [expr {($slice_y0 + $slice_y1) / 2.0}]
  set spine_bottom $die_y0
  set spine_top $die_y1
  foreach slice $slices {
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    if {$y1 < $middle_y} {
      set spine_bottom [expr {max($spine_bottom, $y1)}]
    } else {
      set spine_top [expr {min($spine_top, $y0)}]
    }
  }
  set spine_axis [expr {($spine_bottom + $spine_top) / 2.0}]
}

# Macro orientation
set wrong {}
if {$level eq "tbu_slice"} {
  foreach macro $macros {
    if {[$macro getOrient] ni {R0 MY}} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  rule orientation [expr {[llength $macros] == 10 && [llength $wrong] == 0}] \
    "[llength $macros] SRAMs (R0 or MY allowed), others: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"
} else {
  set expected {0 {north west R0} 1 {north east MY} 2 {south east R180} 3 {south west MX}}
  foreach slice $slices {
    if {![regexp {\[([0-3])\\?\]} [$slice getName] -> index]} {
      lappend wrong "[$slice getName] has no slice number"
      continue
    }
    lassign [dict get $expected $index] side_y side_x orient
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    set at_y [expr {($y0 + $y1) / 2.0 > $middle_y ? "north" : "south"}]
    set at_x [expr {($x0 + $x1) / 2.0 > $middle_x ? "east" : "west"}]
    if {$at_y ne $side_y || $at_x ne $side_x || [$slice getOrient] ne $orient} {
      lappend wrong "slice $index $at_y$at_x [$slice getOrient]"
    }
  }
  rule orientation [expr {[llength $slices] == 4 && [llength $wrong] == 0}] \
    "[llength $slices] slices (0 R0 northwest, 1 MY northeast, 2 R180 southeast, 3 MX southwest), others: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"
}

# Channels between slices (top only): at most 12 um, and free of cells
if {$level eq "tbu"} {
  set widths {}
  set channel_cells 0
  foreach slice $slices {
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    foreach other $slices {
      lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
      if {$ox0 <= $x1 || $oy0 >= $y1 || $oy1 <= $y0} continue
      set gap [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
      lappend widths [um [expr {$ox0 - $x1}]]
      foreach inst $cells {
        if {[overlap $gap [box_of [$inst getBBox]]]} {
          incr channel_cells
        }
      }
    }
  }
  set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
  rule channels [expr {[llength $widths] == 2 && $widest <= 12.0 && $channel_cells == 0}] \
    [format "%d channels between slices, widest %.2f um, %d cells in them" [llength $widths] $widest $channel_cells]
} else {
  rule channels 1 "not part of the slice"
}

# Pin sides
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  return $boxes
}
proc on_edge {box edge} {
  lassign $box layer x0 y0 x1 y1
  lassign $edge kind line low high setback
  if {$setback eq ""} {
    set setback 0
  }
  switch $kind {
    x { expr {(abs($x0 - $line) <= $setback || abs($x1 - $line) <= $setback) && $y0 >= $low && $y1 <= $high} }
    y { expr {(abs($y0 - $line) <= $setback || abs($y1 - $line) <= $setback) && $x0 >= $low && $x1 <= $high} }
  }
}
set misplaced {}
set counted 0
if {$level eq "tbu_slice"} {
  set bottom [list y $die_y0 $die_x0 $die_x1]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr counted
    foreach box [pin_boxes $bterm] {
      if {![on_edge $box $bottom]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  set clock [lindex [pin_boxes [$block findBTerm clk_core]] 0]
  set clock_x [expr {([lindex $clock 1] + [lindex $clock 3]) / 2.0}]
  set off_middle [um [expr {abs($clock_x - ($die_x0 + $die_x1) / 2.0)}]]
  rule pins [expr {[llength $misplaced] == 0 && $off_middle <= 2.0}] \
    [format "%d ports, %d off the spine-facing edge, clk_core %.2f um from its middle" $counted [llength $misplaced] $off_middle]
} else {
  # The router cannot enter a pin that touches the notch, so the notch pins may stand up to
  # 0.1 um inside the die.
  set notch_setback [expr {round(0.1 * $dbu)}]
  set edges [dict create \
    ing_ [list [list x $die_x0 $die_y0 $die_y1]] \
    fs_ [list [list y $die_y1 $notch_x $die_x1]] \
    ec_ [list [list y $notch_y $notch_x $die_x1 $notch_setback] [list x $notch_x $die_y0 $notch_y $notch_setback]] \
    ahb_ [list [list y $die_y0 $slice_x0 $slice_x1]]]
  set ingress_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set prefix [lindex [regexp -inline {^(ing_|fs_|ec_|ahb_)} $name] 0]
    if {$prefix eq ""} continue
    incr counted
    foreach box [pin_boxes $bterm] {
      set found 0
      foreach edge [dict get $edges $prefix] {
        if {[on_edge $box $edge]} {
          set found 1
        }
      }
      if {!$found} {
        lappend misplaced $name
      }
      if {$prefix eq "ing_"} {
        lappend ingress_y [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
      }
    }
  }

  # AHB pins must also lie within the channel between slices 3 and 2
  set south_channel {}
  foreach slice $slices {
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    if {$y1 > $middle_y} continue
    lappend south_channel [expr {$x0 > $middle_x ? $x0 : $x1}]
  }
  set south_channel [lsort -integer $south_channel]
  foreach bterm [$block getBTerms] {
    if {![string match ahb_* [$bterm getName]]} continue
    foreach box [pin_boxes $bterm] {
      if {[lindex $box 1] < [lindex $south_channel 0] || [lindex $box 3] > [lindex $south_channel end]} {
        lappend misplaced [$bterm getName]
      }
    }
  }
  set ingress_middle [expr {([tcl::mathfunc::min {*}$ingress_y] + [tcl::mathfunc::max {*}$ingress_y]) / 2.0}]
  set ingress_off [um [expr {abs($ingress_middle - $spine_axis)}]]
  rule pins [expr {[llength $misplaced] == 0 && $ingress_off <= 5.0}] \
    [format "%d interface ports, %d off their edge%s, ingress centred %.2f um from the spine axis" $counted \
      [llength $misplaced] [expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}] $ingress_off]

  # Each slice's ports face the spine
  set turned 0
  set slice_ports 0
  foreach slice $slices {
    lassign [box_of [$slice getBBox]] x0 y0 x1 y1
    set facing [expr {$y0 > $middle_y ? $y0 : $y1}]
    foreach iterm [$slice getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      incr slice_ports
      lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
      if {$py0 != $facing && $py1 != $facing} {
        incr turned
      }
    }
  }
  rule slice_pins [expr {$slice_ports > 0 && $turned == 0}] "$slice_ports slice ports, $turned not on the edge that faces the spine"
}

# Routing layers
# Signal routing stops at the level's top layer, and M8 and M9 hold supply only.
set top_signal [expr {$level eq "tbu" ? 7 : 5}]
set top_supply [expr {$level eq "tbu" ? 9 : 5}]
set flow_top [layer_number [config_value MAX_ROUTING_LAYER]]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach box [pin_boxes $bterm] {
    set number [layer_number [lindex $box 0]]
    if {[$bterm getSigType] in {POWER GROUND} ? $number > $top_supply : $number > $top_signal} {
      incr high_pins
    }
  }
}
set high_supply 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set number [layer_number [[$via getTopLayer] getName]]
      } else {
        set number [layer_number [[$shape getTechLayer] getName]]
      }
      if {$number > $top_supply || ![$net isSpecial]} {
        incr high_supply
      }
    }
  }
}

# Signal wires, read from the DEF's NETS section
set high_wires 0
set routed 0
set in_nets 0
set file [open $def_file]
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(M[0-9]|Pad)} $line] {
      incr routed
      if {[layer_number $layer] > $top_signal || $layer eq "Pad"} {
        incr high_wires
      }
    }
  }
}
close $file
if {$def_file ne $design_file} {
  file delete $def_file
}
rule layers [expr {$flow_top <= $top_signal && $high_pins == 0 && $high_supply == 0 && $high_wires == 0}] \
  [format "flow routes to M%d (M%d allowed), %d pins, %d supply shapes and %d of %d signal segments above their layers" \
    $flow_top $top_signal $high_pins $high_supply $high_wires $routed]

# Scan
# Every flop is a scan flop. Once chains are stitched, each is traced from its scan_in port along
# SI to its scan_out port, and at the top through the slice's own pins for that chain.
set plain 0
set scan_flops {}
foreach inst $all_cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $name]} {
    incr plain
  }
}
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SI] getNet]
  if {$net ne "NULL"} {
    incr stitched
  }
}
set expected [expr {$level eq "tbu" ? 37 : 8}]

# The next link of a chain from a net: {flop NET} with the QN net of the scan flop whose SI it
# reaches, {port NAME} at a scan_out port, {slice INSTANCE PIN} at a slice's scan_in pin, or
# nothing. Repair and the scan_en tree put buffers and inverter pairs into links, so the search
# goes through single-input buffers and inverters, nearest first.
proc chain_next {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bt [$current getBTerms] {
        if {[string match {scan_out*} [$bt getName]]} {
          return [list port [$bt getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq "tbu_slice" && [string match {scan_in*} $pin]} {
          return [list slice $inst $pin]
        }
        if {$pin eq "SI"} {
          return [list flop [[$inst findITerm QN] getNet]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINVDC)} $cell]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

proc bus_bit {name} {
  if {![regexp {\[([0-9]+)\\?\]$} $name -> bit]} {
    return -1
  }
  return $bit
}

# A chain counts when it ends at the scan_out port of its own number. At the top, a slice's chain
# must enter slice s at scan_in[i - 8s] and leave its scan_out pin of the same bit for the port.
set chains 0
set astray {}
if {$stitched > 0} {
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set chain [bus_bit [$bterm getName]]
    set net [$bterm getNet]
    set steps 0
    set end {}
    while {$net ne "NULL" && $steps <= [llength $scan_flops]} {
      set link [chain_next $net]
      if {[lindex $link 0] ne "flop"} {
        set end $link
        break
      }
      set net [lindex $link 1]
      incr steps
    }
    if {[lindex $end 0] eq "slice" && $steps == 0} {
      lassign $end -> slice pin
      if {![regexp {\[([0-3])\\?\]} [$slice getName] -> index]} {
        set index -1
      }
      set bit [bus_bit $pin]
      set out_pin [$slice findITerm "scan_out\[$bit\]"]
      if {$index < 0 || 8 * $index + $bit != $chain || $out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
        lappend astray "scan_in\[$chain\] at [$slice getName] $pin"
        continue
      }
      set end [chain_next [$out_pin getNet]]
    }
    switch [lindex $end 0] {
      port { set reached [lindex $end 1] }
      slice { set reached "[[lindex $end 1] getName] [lindex $end 2]" }
      default { set reached "no end" }
    }
    if {[lindex $end 0] eq "port" && [bus_bit [lindex $end 1]] == $chain} {
      incr chains
    } else {
      lappend astray "scan_in\[$chain\] after $steps flops at $reached"
    }
  }
  rule scan [expr {[llength $scan_flops] > 0 && $plain == 0 && $chains == $expected}] \
    [format "%d scan flops, %d plain flops, %d of %d chains traced to their own scan_out%s" \
      [llength $scan_flops] $plain $chains $expected [expr {[llength $astray] ? " ([join [lrange $astray 0 2] {, }])" : ""}]]
} else {
  rule scan [expr {[llength $scan_flops] > 0 && $plain == 0}] \
    "[llength $scan_flops] scan flops, $plain plain flops, chains not stitched yet ($expected expected)"
}

puts [expr {$failures ? "floorplan rules: $failures failed" : "floorplan rules: all passed"}]
exit [expr {$failures ? 1 : 0}]

# Slice floorplan: SRAM columns and pins, run once the rows and tracks exist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# SRAMs by role
# Buffer SRAMs are named by pair and half, level SRAMs by parity and bank.
set srams [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {[regexp {g_pair\W+(\d+)\W+g_half\W+(\d+)} $name -> pair half]} {
        dict set srams buffer$pair$half $name
      }
    }
    fakeram_256x128 {
      if {[regexp {gen_parity\W+(\d+)\W+u_(intra|temporal)} $name -> parity bank]} {
        dict set srams $bank$parity $name
      }
    }
  }
}
foreach role {buffer00 buffer01 buffer10 buffer11 buffer20 buffer21 intra0 intra1 temporal0 temporal1} {
  if {![dict exists $srams $role]} {
    error "no SRAM found for $role"
  }
}

# Outline
# Every SRAM has its signal pins on one long edge, and M1 to M4 are blocked over it, so each
# net of a channel between two columns leaves at the channel's bottom mouth on M3 or M5. The
# router keeps 75% of those tracks, about 35 a um of width once the M5 straps are taken out.
# Facing columns therefore hold SRAMs whose pins carry the same bits at the same height: the
# halves of buffer pairs 0 and 1 (405 nets: the shared 128-bit write row, two 128-bit reads,
# two addresses and their enables), and the two parities of each level bank (357 nets, with
# the bank's write data running straight across, and two bits of each 16-bit level field
# copies of the sign). Pair 2 stands at the left edge and faces the back of pair 0 alone
# (267 nets). A 15 um channel offers 546 tracks, so the busiest is 74% full.
#
# Channels are twice the 7.5 um row halo wide and hold no rows, so no logic in them brings
# its own nets to the mouth. The same halo under the columns leaves a strip of wires only
# where the channel nets fan out.
#
# Seven 16.72 um columns, four 15.012 um channels and two back-to-back gaps of 2.176 um make
# the core 181.44 um wide (3,360 sites). The columns are 84 um deep and hang from the top of
# the core, and with their halos they block the top 91.6 um of it. At RTL freeze the netlist
# has 60,609 cells, which with taps come to 9,485 um2 after the scan swap and need 15,298 um2
# of free core at 62%. That is 84.3 um across the width, so the core is 651 rows (175.77 um)
# high and the die 183.60 x 177.93 um, with 1.08 um to the die on every side.

# Columns, left to right
# A column in MY has its pins on the right, one in R0 on the left.
set columns [list \
  MY [list [dict get $srams buffer20] [dict get $srams buffer21]] \
  MY [list [dict get $srams buffer00] [dict get $srams buffer01]] \
  R0 [list [dict get $srams buffer10] [dict get $srams buffer11]] \
  MY [list [dict get $srams intra0]] \
  R0 [list [dict get $srams intra1]] \
  MY [list [dict get $srams temporal0]] \
  R0 [list [dict get $srams temporal1]]]

# Channel and gap widths
# Columns that stand back to back share what the columns and channels leave of the core
# width, so the last column ends at the right edge. A gap of two halos or more would leave
# rows between them.
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
set halo $::env(MACRO_ROWS_HALO_X)
set channel [expr {ceil(2 * $halo / 0.054 - 1e-6) * 0.054}]
set used 0.0
set channels 0
set backs 0
set previous ""
foreach {orientation names} $columns {
  set master [[$block findInst [lindex $names 0]] getMaster]
  set used [expr {$used + [$master getWidth] / double($dbu)}]
  if {$previous eq "R0" && $orientation eq "MY"} {
    incr backs
  } elseif {$previous ne ""} {
    incr channels
  }
  set previous $orientation
}
set back_gap [snap [expr {($core_right - $core_left - $used - $channels * $channel) / $backs}] 0.001]
if {$back_gap < 0 || $back_gap >= 2 * $halo} {
  error [format "back-to-back gaps of %.3f um: the core width does not fit the columns" $back_gap]
}

# Placement
# y snaps to the M4 pitch so that the SRAM pins sit on M4 tracks. Stacked SRAMs stand 0.24 um
# apart: abutted, the lowest pin of the upper one lies 0.048 um from the lower one's M4
# obstruction, and the router cannot reach it without an M4 spacing violation.
set stack_gap 0.24
set x $core_left
set previous ""
foreach {orientation names} $columns {
  if {$previous eq "R0" && $orientation eq "MY"} {
    set x [expr {$x + $back_gap}]
  } elseif {$previous ne ""} {
    set x [expr {$x + $channel}]
  }
  set y [expr {$core_top + $stack_gap}]
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    set y [snap [expr {$y - $stack_gap - [$master getHeight] / double($dbu)}] 0.048]
    place_macro -macro_name $name -location [list [format %.3f $x] $y] -orientation $orientation -exact
  }
  set x [expr {$x + [$master getWidth] / double($dbu)}]
  set previous $orientation
}
puts [format "pin channels %.3f um, back-to-back gaps %.3f um, last column %.3f um from the core edge" \
  $channel $back_gap [expr {$core_right - $x}]]

# Pins
# All ports lie on the bottom edge, which faces the spine, grouped by interface in data-flow
# order, with clk_core in the middle. Pins use free M5 tracks clear of the supply straps.
set left_groups {
  ing_valid ing_ready ing_param* ing_data*
  fsl_fetch* fsl_rd*
  rst_core_n test_mode scan_en scan_in*
}
set right_groups {
  scan_out*
  fsl_wr* fsl_landed
  lvl_*
  tsr_* rfr_*
  run_in* run_out*
  err_frame
}
proc pin_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  list $name -1
}
proc ports_in_order {block patterns} {
  set taken {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $taken $name] < 0} {
        lappend group $name
      }
    }
    set group [lsort -command {apply {{a b} {
      lassign [pin_key $a] base_a index_a
      lassign [pin_key $b] base_b index_b
      set order [string compare $base_a $base_b]
      if {$order != 0} { return $order }
      expr {$index_a - $index_b}
    }}} $group]
    lappend taken {*}$group
  }
  return $taken
}
set left_pins [ports_in_order $block $left_groups]
set right_pins [ports_in_order $block $right_groups]
set placed [expr {[llength $left_pins] + [llength $right_pins] + 1}]
if {$placed != [llength [$block getBTerms]]} {
  error "pin groups cover $placed of [llength [$block getBTerms]] ports"
}

# Free M5 tracks: offset 0.012, pitch 0.048, none within a strap pair or one track of it
set strap_pitch $::env(SLICE_STRAP_PITCH)
set strap_start [expr {$core_left + $::env(SLICE_STRAP_OFFSET) - 0.048}]
set strap_end [expr {$strap_start + 2 * $::env(SLICE_STRAP_WIDTH) + $::env(SLICE_STRAP_SPACING) + 0.096}]
set tracks {}
for {set x 0.012} {$x < $die_width - 0.5} {set x [expr {$x + 0.048}]} {
  set phase [expr {fmod($x - $core_left, $strap_pitch)}]
  set start [expr {fmod($strap_start - $core_left, $strap_pitch)}]
  set end [expr {$start + $strap_end - $strap_start}]
  if {$x > $core_left && $x < $core_right && $phase >= $start && $phase <= $end} continue
  if {$x < $core_left + 0.5} continue
  lappend tracks $x
}
set middle [expr {$die_width / 2.0}]
set center 0
foreach x $tracks {
  if {abs($x - $middle) < abs([lindex $tracks $center] - $middle)} {
    set center [lsearch -exact $tracks $x]
  }
}
set side [tcl::mathfunc::max [llength $left_pins] [llength $right_pins]]
set step [expr {min($center, [llength $tracks] - 1 - $center) / $side}]
if {$step < 2} {
  error "no room for [llength $left_pins] + [llength $right_pins] pins on the bottom edge"
}
place_pin -pin_name clk_core -layer M5 -location [list [lindex $tracks $center] 0] -force_to_die_boundary
set index $center
foreach name [lreverse $left_pins] {
  incr index -$step
  place_pin -pin_name $name -layer M5 -location [list [lindex $tracks $index] 0] -force_to_die_boundary
}
set index $center
foreach name $right_pins {
  incr index $step
  place_pin -pin_name $name -layer M5 -location [list [lindex $tracks $index] 0] -force_to_die_boundary
}
puts [format "pins: %d left and %d right of clk_core at %.3f um, every %d free M5 tracks" \
  [llength $left_pins] [llength $right_pins] [lindex $tracks $center] $step]

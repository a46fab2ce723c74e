# Slice floorplan: SRAM columns and pins, run once the rows and tracks exist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# SRAMs by master, in name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set buffer_srams [macros_of $block fakeram_256x64]
set level_srams [macros_of $block fakeram_256x128]
if {[llength $buffer_srams] != 6 || [llength $level_srams] != 4} {
  error "expected 6 fakeram_256x64 and 4 fakeram_256x128, found [llength $buffer_srams] and [llength $level_srams]"
}

# Column geometry
# Every column hangs from the top of the core, within its halo, so no row sliver is left above it.
# A column in MY has its pins on the right, one in R0 on the left. Back-to-back columns stand two
# halos apart, which leaves no row between them. Channels are whole sites wide, and y snaps to
# the M4 track pitch so that the SRAM pins sit on M4 tracks.
set sram_width 16.72
set halo $::env(MACRO_ROWS_HALO_X)
set back_gap [expr {2 * $halo}]
set buffer_channel $::env(SLICE_CHANNEL_BUFFER)
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Buffer pairs
# The two SRAMs of a pair face each other across the buffer read and writeback channel, one row
# of the column per pair.
set x_low $core_left
set x_high [expr {$core_left + [snap [expr {$sram_width + $buffer_channel}] 0.054]}]
set row 0
foreach {low high} $buffer_srams {
  set y [snap [expr {$core_top - 42.0 * ($row + 1)}] 0.048]
  place_macro -macro_name $low -location [list $x_low $y] -orientation MY -exact
  place_macro -macro_name $high -location [list $x_high $y] -orientation R0 -exact
  incr row
}

# Level banks
# One 256x128 a column. The last column ends at the right core edge, and the two lane channels
# share what is left of the width.
set level_left [expr {$x_high + $sram_width + $back_gap}]
set level_right [expr {$core_right - $sram_width}]
set lane_channel [snap [expr {($level_right - $level_left - 2 * $sram_width - $back_gap - $sram_width) / 2.0}] 0.054]
set x_positions [list \
  $level_left \
  [expr {$level_left + $sram_width + $lane_channel}] \
  [expr {$level_left + 2 * $sram_width + $lane_channel + $back_gap}] \
  $level_right]
set y [snap [expr {$core_top - 84.0}] 0.048]
foreach name $level_srams x $x_positions orientation {MY R0 MY R0} {
  place_macro -macro_name $name -location [list [snap $x 0.001] $y] -orientation $orientation -exact
}
puts "buffer channel [format %.2f $buffer_channel] um, lane channels [format %.2f $lane_channel] um"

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

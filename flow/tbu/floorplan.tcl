# Top floorplan: slices, channel keep-outs and pins, run once the rows and tracks exist

# Die size
# The slice outline is 183.60 x 177.93 um. Two slice rows take 2 x 177.93 + 2 x 1.08 um. The
# spine strip between them carries every bus between the east column and the four slices. At
# its busiest cut (x = 300 um, beside the east slices' ports) about 2,100 nets cross, while a
# strip of 30.24 um gives about 1,340 horizontal tracks on M2, M4 and M6 after the router's
# derating (44 per um). The strip is therefore 60.48 um (224 rows), which leaves room for the
# spine's own pin access on M2. The die is then 418.5 um high, and 1.4:1 makes it 585.9 um
# wide (10,810 sites of core). Two slice columns with a 10.8 um channel between them, flush with
# the west core edge, end at x = 379.08. The notch is a quarter of the width by 30% of the
# height, 146.502 x 125.55 um on the site and row grids, so its west edge at 439.398 leaves
# 57.2 um of rows east of slice 2's 2 um halo, more than the 14 um that a row needs for taps.
#
# At first synthesis the spine had 10,336 um2 of cells, 12,132 um2 once its 24,629 flops are
# scan flops, which needs 19,570 um2 of rows at 62%. The core less the slices, their halos and
# the two channels leaves over 80,000 um2, so the slices, the strip and the die's shape set its
# size, not the spine. The spine takes the strip between the slice pairs, the strip east of the
# slices and the top of the east column. The rest of the east column is left for decap cells.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  upvar dbu dbu
  expr {$value / double($dbu)}
}
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Notch corner: the one vertex of the die polygon inside its bounding box
set notch_x ""
set notch_y ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  set x [microns $x]
  set y [microns $y]
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  error "the die has no notch corner"
}

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbu_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected 4 tbu_slice instances, found [llength $slices]"
}
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

# Slice 0 northwest, 1 northeast, 2 southeast, 3 southwest. The mirrors put every slice's
# port edge on the spine and turn the pairs about its axis.
set channel $::env(TOP_SLICE_CHANNEL)
set west_x $core_left
set east_x [expr {$core_left + $slice_width + $channel}]
set south_y $core_bottom
set north_y [expr {$core_top - $slice_height}]
set places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y MY] \
  [list $east_x $south_y R180] \
  [list $west_x $south_y MX]]
# Without -exact, place_macro moves each copy by less than a track so that its M5 ports land on
# the top's tracks. Held exactly at the core edge, the west pair's ports stood half a track off
# and the router left shorts and cut spacing faults along their port edges.
foreach name $slices place $places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
set west_x [microns [lindex [[$block findInst [lindex $slices 0]] getLocation] 0]]
set east_x [microns [lindex [[$block findInst [lindex $slices 1]] getLocation] 0]]
set spine_bottom [expr {$south_y + $slice_height}]
set spine_top $north_y
set spine_axis [expr {($spine_bottom + $spine_top) / 2.0}]
set block_east [expr {$east_x + $slice_width}]

# The die above was derived for this outline. A new slice outline that no longer leaves a spine
# strip or the 14 um strip beside the notch needs the die derived again.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
if {$spine_top - $spine_bottom < 20.0} {
  error [format "spine strip of %.2f um between the slice pairs" [expr {$spine_top - $spine_bottom}]]
}
set notch_strip [expr {$notch_x - $core_left - ($block_east + $halo)}]
if {$notch_strip < 14.0} {
  error [format "strip of %.2f um beside the notch" $notch_strip]
}
puts [format "slices %.2f x %.2f um, spine strip %.2f to %.2f um, notch corner %.3f %.3f" \
  $slice_width $slice_height $spine_bottom $spine_top $notch_x $notch_y]

# Channel keep-outs
# Row pieces in a channel are under 14 um wide and get no taps, so both channels stay free of
# cells. The blockage covers the halos too.
set channel_left [expr {$west_x + $slice_width - $halo}]
set channel_right [expr {$east_x + $halo}]
create_blockage -region [list $channel_left $south_y $channel_right $spine_bottom]
create_blockage -region [list $channel_left $spine_top $channel_right [expr {$north_y + $slice_height}]]

# The tap step cuts rows at macros only, so rows beside the slices, and those within a halo
# of them at the channel's mouth, are split here, leaving none in the channels.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [microns [$box yMin]]
  set row_top [microns [$box yMax]]
  set inside_pair [expr {$row_bottom < $spine_bottom + $halo - 1e-6 || $row_top > $spine_top - $halo + 1e-6}]
  if {!$inside_pair || [microns [$box xMin]] >= $channel_left || [microns [$box xMax]] <= $channel_right} continue
  set site [$row getSite]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set name [$row getName]
  set last_x [$box xMax]
  set west_sites [expr {int(floor(($channel_left * $dbu - $origin_x) / double($spacing)))}]
  set east_origin [expr {$origin_x + int(ceil(($channel_right * $dbu - $origin_x) / double($spacing))) * $spacing}]
  set east_sites [expr {($last_x - $east_origin) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  odb::dbRow_create $block ${name}_east $site $east_origin $origin_y $orient HORIZONTAL $east_sites $spacing
  incr cut
}
puts "$cut rows cut at the channels"

# Pins
# Each group alternates between two layers, one pin every 0.064 um along the edge, so pins on
# one layer stand two tracks apart. A pin lies inside the die, against its edge.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length {M4 0.096 M5 0.096 M6 0.128 M7 0.128}
set pin_step 0.064

proc snap_to_track {value layer} {
  upvar track_offset offset track_pitch pitch
  set first [dict get $offset $layer]
  set step [dict get $pitch $layer]
  expr {$first + round(($value - $first) / $step) * $step}
}

proc ports_like {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# One row of pins from position along an edge, in direction +1 or -1. The edge is west, north or
# south of the die, or notch_north (the die above it) or notch_west (the die west of it).
# A pin that touches the notch draws a short and an end-of-line marker from the router on M4
# to M7, so notch pins stand 0.072 um inside the die.
set notch_setback 0.072

# The M7 strap pairs of the power grid (straps 0.5 um apart, the first centred 2.0 um inside the
# core) reach down to within 0.07 um of the notch pins, and an M7 pin under a strap or within
# 0.2 um of one has no access point. M7 pins on the notch's north edge skip those places. The
# grid is drawn after the pins, so the pattern is taken from the power grid's settings here.
set m7_strap $::env(TOP_M7_STRAP_WIDTH)
set strap_keepout [dict create M7 [list [expr {$core_left + 2.0 - $m7_strap / 2 - 0.2}] $::env(TOP_M7_STRAP_PITCH) \
  [expr {2 * $m7_strap + 0.5 + 0.4}]]]

proc in_keepout {along layer edge} {
  upvar strap_keepout strap_keepout
  if {$edge ne "notch_north" || ![dict exists $strap_keepout $layer]} {
    return 0
  }
  lassign [dict get $strap_keepout $layer] start pitch span
  expr {fmod($along - $start + 1000 * $pitch, $pitch) < $span}
}

proc place_pin_row {names edge line position direction layers {step ""}} {
  upvar track_offset track_offset track_pitch track_pitch pin_width pin_width pin_length pin_length pin_step pin_step
  if {$step eq ""} {
    set step $pin_step
  }
  upvar notch_setback notch_setback strap_keepout strap_keepout
  set index 0
  set skipped 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [snap_to_track [expr {$position + $direction * ($index + $skipped) * $step}] $layer]
    while {[in_keepout $along $layer $edge]} {
      incr skipped [llength $layers]
      set along [snap_to_track [expr {$position + $direction * ($index + $skipped) * $step}] $layer]
    }
    set half [expr {[dict get $pin_length $layer] / 2.0}]
    set width [dict get $pin_width $layer]
    set length [dict get $pin_length $layer]
    switch $edge {
      west { set location [list [expr {$line + $half}] $along]; set size [list $length $width] }
      notch_west { set location [list [expr {$line - $half - $notch_setback}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {$line - $half}]]; set size [list $width $length] }
      south { set location [list $along [expr {$line + $half}]]; set size [list $width $length] }
      notch_north { set location [list $along [expr {$line + $half + $notch_setback}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  return $index
}

# West: ingress about the spine axis, ports 0 and 1 (north slices) above clk_core, 2 and 3 below
proc ingress_port {block port} {
  set low [expr {160 * $port}]
  set names [list "ing_valid\[$port\]" "ing_ready\[$port\]"]
  for {set bit $low} {$bit < $low + 160} {incr bit} {
    lappend names "ing_data\[$bit\]"
  }
  return $names
}
set west_north [concat \
  [lreverse [concat [ingress_port $block 0] [ingress_port $block 1]]] \
  {rst_core_n test_mode scan_en}]
set west_south [concat [ingress_port $block 2] [ingress_port $block 3]]
set chains_north {}
set chains_south {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain < 16 || $chain >= 32} {
    lappend chains_north "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend chains_south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
lappend west_north {*}$chains_north
lappend west_south {*}$chains_south
set placed 0
place_pin -pin_name clk_core -layer M6 -location [list 0.064 [snap_to_track $spine_axis M6]] -pin_size {0.128 0.032}
incr placed
incr placed [place_pin_row $west_north west 0 [expr {$spine_axis + $pin_step}] 1 {M4 M6}]
incr placed [place_pin_row $west_south west 0 [expr {$spine_axis - $pin_step}] -1 {M4 M6}]

# North: frame store above the east column, on M5 and M7
# The pins stand two steps apart and span almost the whole column, so that the port registers
# beneath them fit in a shallow strip (post_floorplan.tcl) and the wires from the pins spread out.
set store [ports_like $block {fs_rdreq_valid fs_rdreq_ready fs_rdreq_* fs_rd_valid fs_rd_ready fs_rd_tag* fs_rd_data* \
  fs_wr_valid fs_wr_ready fs_wr_addr* fs_wr_last fs_wr_data*}]
set store_step [expr {2 * $pin_step}]
set column_middle [expr {($notch_x + $die_width) / 2.0}]
set start [expr {$column_middle - [llength $store] * $store_step / 2.0}]
if {$start < $notch_x + 1.0} {
  error "frame-store pins do not fit above the east column"
}
incr placed [place_pin_row $store north $die_height $start 1 {M5 M7} $store_step]

# Notch: levels on its north edge, the two run-length streams on its west edge next to the corner
set levels {}
for {set port 0} {$port < 4} {incr port} {
  lappend levels "ec_lvl_valid\[$port\]" "ec_lvl_ready\[$port\]" "ec_lvl_last\[$port\]"
  for {set bit [expr {112 * $port}]} {$bit < 112 * ($port + 1)} {incr bit} {
    lappend levels "ec_lvl_data\[$bit\]"
  }
}
set start [expr {$column_middle - [llength $levels] * $pin_step / 2.0}]
incr placed [place_pin_row $levels notch_north $notch_y $start 1 {M5 M7}]
set streams [ports_like $block {ec_tsr_valid ec_tsr_ready ec_tsr_data* ec_rfr_valid ec_rfr_ready ec_rfr_data*}]
incr placed [place_pin_row $streams notch_west $notch_x [expr {$notch_y - 2.0}] -1 {M4 M6}]

# South: AHB-Lite, its clock, reset and scan chain at the channel between slices 3 and 2
set bus [ports_like $block {hclk hresetn ahb_* {scan_in\[36\]} {scan_out\[36\]}}]
set channel_middle [expr {($channel_left + $channel_right) / 2.0}]
set start [expr {$channel_middle - [llength $bus] * $pin_step / 2.0}]
incr placed [place_pin_row $bus south 0 $start 1 {M5 M7}]

# Register bridge
# The AHB side of the register bridge stays in the spine strip right above the AHB pins. Its
# core end and the register block (about 9,800 flops of parameter table) do not fit there and
# are left to the placer, which puts them in the east column. Held to a region of its own in
# the middle of that column (flops only, as the netlist names no gates), the table's read mux
# came out 290 ps slower. The flops join the region's group after the scan swap, which makes
# every flop again.
set bridge_region [odb::dbRegion_create $block ahb_bridge]
$bridge_region setRegionType INCLUSIVE
odb::dbBox_create $bridge_region \
  [expr {round(($channel_middle - 10.0) * $dbu)}] [expr {round(($spine_bottom + $halo) * $dbu)}] \
  [expr {round(($channel_middle + 10.0) * $dbu)}] [expr {round(($spine_top - $halo) * $dbu)}]
odb::dbGroup_create $bridge_region ahb_bridge

if {$placed != [llength [$block getBTerms]]} {
  error "pin groups cover $placed of [llength [$block getBTerms]] ports"
}
puts "pins: [llength $west_north] + [llength $west_south] west about clk_core, [llength $store] north,\
  [llength $levels] + [llength $streams] on the notch, [llength $bus] south"

# Scan flops as in the slice, then the AHB side of the register bridge into its region

source flow/tbu_slice/scan_swap.tcl

# Clock port behind a clock pin, through the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# The bridge's flops on hclk go to the region above the AHB pins. Its core end stays free, so
# that it can sit by the register block.
set block [ord::get_db_block]
set bridge_group [$block findGroup ahb_bridge]
if {$bridge_group eq "NULL"} {
  error "no ahb_bridge group"
}
set bridge_cells 0
foreach inst [$block getInsts] {
  if {![string match {u_ahb_bridge.*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [clock_port $clock_pin] ne "hclk"} continue
  $bridge_group addInst $inst
  incr bridge_cells
}
if {$bridge_cells == 0} {
  error "no u_ahb_bridge flops on hclk"
}
puts "ahb_bridge region: $bridge_cells flops on hclk"

# Frame-store port registers
# The far agent leaves the unit 45% of the period on each frame-store port, so the registers that
# drive or take the port's pins stand in a strip right under them on the north edge: the output
# registers of the request and write ports and both entries of the read port. The skid entries of
# the two output ports take no pin and stay free. The strip spans the pins and is deep enough to
# hold its flops at a quarter of its area. The rest takes the load multiplexers, the ready's
# buffer tree, the inputs' hold buffers and the wires from the pins: at half the area, with the
# pins at one step, the router left 9,900 violations in the strip.
set dbu [$block getDbUnitsPerMicron]
set store_edges {}
foreach bterm [$block getBTerms] {
  if {![string match fs_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend store_edges [$box xMin] [$box xMax]
}
if {[llength $store_edges] == 0} {
  error "no frame-store pins"
}
set store_left [tcl::mathfunc::min {*}$store_edges]
set store_right [tcl::mathfunc::max {*}$store_edges]

set port_flops {}
set port_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_fs_exchange\.u_(request|read|write)_stage\.} $name]} continue
  if {[regexp {^u_fs_exchange\.u_(request|write)_stage\.spare_data} $name]} continue
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  lappend port_flops $inst
  set port_area [expr {$port_area + [$master getWidth] * double([$master getHeight])}]
}
if {[llength $port_flops] == 0} {
  error "no frame-store port registers"
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_width [expr {$store_right - $store_left}]
set strip_rows [expr {int(ceil($port_area / 0.25 / $strip_width / $row_height))}]
set strip_bottom [expr {[$core yMax] - $strip_rows * $row_height}]
set store_region [odb::dbRegion_create $block store_ports]
$store_region setRegionType INCLUSIVE
odb::dbBox_create $store_region $store_left $strip_bottom $store_right [$core yMax]
set store_group [odb::dbGroup_create $store_region store_ports]
foreach inst $port_flops {
  $store_group addInst $inst
}
puts [format "store_ports region: %d flops in %.2f x %.2f um under the frame-store pins" [llength $port_flops] \
  [expr {double($strip_width) / $dbu}] [expr {double([$core yMax] - $strip_bottom) / $dbu}]]

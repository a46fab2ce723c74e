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

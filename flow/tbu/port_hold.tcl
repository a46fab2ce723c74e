# Hold delay after the input port buffers

# Where a port's paths miss hold, delay cells go after the port buffer, ahead of the loads whose
# paths miss, so that they delay those paths and no other. Without them the hold repair padded the
# endpoints, where the spine's own paths into the same registers had no setup to give, and took
# its cells back (fs_rdreq_ready into the request stage, 32 endpoints at -32 ps). A load gets a
# cell only where its paths keep the setup margin at SS, and the fastest cell that closes the miss
# is taken.
set block [ord::get_db_block]
set ::hold_margin $::env(HOLD_SLACK_MARGIN)
set ::setup_margin $::env(PORT_HOLD_SETUP_MARGIN)
set ::delay_cells $::env(PORT_HOLD_CELLS)

proc take_out {block inst} {
  set net [[$inst findITerm Y] getNet]
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads on a net whose paths miss hold and can take the delay at SS
proc needy_loads {net hold_margin setup_margin} {
  set needy {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [pin_name $iterm]]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold < $hold_margin && $setup >= $setup_margin + $hold_margin - $hold} {
      lappend needy $iterm
    }
  }
  return $needy
}

proc worst_slack {iterms property} {
  set worst 1e9
  foreach iterm $iterms {
    set worst [expr {min($worst, [get_property [get_pins [pin_name $iterm]] $property])}]
  }
  return $worst
}

# Delay cells on a net ahead of its needy loads, one stage at a time. Where a load misses hold but
# its own paths leave no setup for the delay, the loads past it are tried, since a gate between the
# pin and the registers can feed both registers that miss hold and paths that bind setup.
proc delay_branch {block net buffer depth} {
  global hold_margin setup_margin delay_cells added
  for {set step 0} {$step < 6} {incr step} {
    set needy [needy_loads $net $hold_margin $setup_margin]
    if {[llength $needy] == 0} break
    set pins [lmap iterm $needy {get_pins [pin_name $iterm]}]
    set kept ""
    foreach cell $delay_cells {
      unset_dont_touch [get_cells [$buffer getName]]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $cell \
        -buffer_name port_hold_$added -net_name port_hold_net_$added
      set_dont_touch [get_cells [$buffer getName]]
      # The new cell, whatever name the insertion gave it, drives the loads.
      set inst ""
      foreach iterm [[[lindex $needy 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
      estimate_parasitics -placement
      set hold [worst_slack $needy slack_min]
      if {[worst_slack $needy slack_max] < $setup_margin} {
        take_out $block $inst
        estimate_parasitics -placement
        break
      }
      set kept $inst
      if {$hold >= $hold_margin || $cell eq [lindex $delay_cells end]} {
        break
      }
      take_out $block $inst
      estimate_parasitics -placement
      set kept ""
    }
    if {$kept eq ""} break
    incr added
    set net [[$kept findITerm Y] getNet]
  }
  if {$depth >= $::env(PORT_HOLD_DEPTH)} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[get_property [get_pins [pin_name $iterm]] slack_min] >= $hold_margin} continue
    set outputs {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs $other
      }
    }
    set master [[$iterm getInst] getMaster]
    if {[llength $outputs] != 1 || [$master isSequential] || [$master isBlock]} continue
    delay_branch $block [[lindex $outputs 0] getNet] $buffer [expr {$depth + 1}]
  }
}

set ports 0
set ::added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set buffer [port_buffer $net]
  if {$buffer eq "NULL"} continue
  set output [get_pins [$buffer getName]/Y]
  if {[get_property $output slack_min] >= $::hold_margin} continue
  incr ports
  set before [get_property $output slack_min]
  delay_branch $block [[$buffer findITerm Y] getNet] $buffer 0
  puts [format "port hold: %s, hold %.1f ps before, %.1f after, setup %.1f" [$bterm getName] $before \
    [get_property $output slack_min] [get_property $output slack_max]]
}
puts "port hold: $::added delay cells after the buffers of $ports inputs"

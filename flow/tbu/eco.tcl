# ECO on the routed top: setup at SS, hold at FF and slew, from extracted parasitics

# The routed wires move setup and hold by some picoseconds against the estimates that the
# repairs after the clock tree and global route worked from. This stage repairs the last misses
# with the extracted wires of each corner, places the new cells between the old ones, and routes
# only the nets that the repair touched.
set top_dir $::env(TOP_DIR)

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
source flow/hold_cells.tcl

define_process_corner -ext_model_index 0 X

proc extract_both {path} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $path
  read_spef -corner slow $path
  read_spef -corner fast $path
}

extract_both $top_dir/eco_before.spef

# Constraints
# The port budgets count from the register nearest the mean clock arrival, picked when the
# constraints are read. Read before the extracted wires, the pick lands on a register about
# 26 ps early, and every port path is timed 26 ps too easy for setup and as much too hard for hold.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/tbu/slice_hold.tcl
puts "eco: port budgets from [get_full_name [lindex $core 3]]"

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair
set block [ord::get_db_block]

source flow/tbu/eco_route.tcl

# Hold cells in excess
# The repairs before this stage padded the port paths for hold against budgets that counted
# from a register off the mean (see Constraints above), so some hold cells are more than the
# fast corner needs and cost setup at the slow one. Where a path misses the setup margin, each
# hold cell on it takes the fastest delay cell of its row that keeps the hold margin at its
# output, the fastest first. Only masters change, so the nets and their wires stay as they are.
proc delay_ladder {master} {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(S?L)$} $master -> size flavour]} {
    return {}
  }
  set ladder {}
  for {set step 1} {$step < $size} {incr step} {
    lappend ladder HB${step}xp67_ASAP7_75t_$flavour
  }
  return $ladder
}

proc trim_hold_cells {setup_margin hold_margin} {
  set candidates {}
  foreach cell [get_cells hold*] {
    set master [get_property $cell ref_name]
    if {[llength [delay_ladder $master]] == 0} continue
    set output [get_pins [get_full_name $cell]/Y]
    set setup [get_property $output slack_max]
    if {$setup < $setup_margin} {
      lappend candidates [list $setup $cell $master]
    }
  }
  set trimmed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate before cell master
    set output [get_pins [get_full_name $cell]/Y]
    if {[get_property $output slack_max] >= $setup_margin || [get_property $output slack_min] <= $hold_margin} continue
    foreach faster [delay_ladder $master] {
      replace_cell $cell $faster
      if {[get_property $output slack_min] >= $hold_margin} {
        incr trimmed
        break
      }
      replace_cell $cell $master
    }
  }
  puts "eco: [llength $candidates] hold cells on paths under the setup margin, $trimmed given a faster delay cell"
}

# Register flavour
# LVT registers that end a path under the setup margin take their SLVT twin where hold at the
# register's input and output keeps the margin. The repairs leave the registers' flavour as
# synthesis chose it, and the SLVT twin of the frame-store exchange's line_ready register was
# worth 5 ps of setup on release-1's layout.
proc faster_registers {setup_margin hold_margin} {
  set swapped 0
  set candidates 0
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ SDFH*_ASAP7_75t_L"] {
    set name [get_full_name $cell]
    set data [get_pins $name/D]
    if {[get_property $data slack_max] >= $setup_margin} continue
    incr candidates
    set master [get_property $cell ref_name]
    set output [get_pins $name/QN]
    set output_setup [get_property $output slack_max]
    replace_cell $cell [regsub {_L$} $master _SL]
    if {[get_property $data slack_min] >= $hold_margin && [get_property $output slack_min] >= $hold_margin
        && [get_property $output slack_max] >= min($output_setup, $setup_margin)} {
      incr swapped
    } else {
      replace_cell $cell $master
    }
  }
  puts "eco: $candidates LVT registers under the setup margin, $swapped given their SLVT twin"
}

# Clock balance, then setup and hold
remove_fillers
set masters_before [cell_masters $block]
global_route -start_incremental
source flow/tbu/eco_balance.tcl
trim_hold_cells $::env(ECO_SETUP_MARGIN) $::env(ECO_TRIM_HOLD_MARGIN)
puts "eco: after the hold cells"
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
hold_cells_begin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
hold_cells_end $top_dir eco_hold_1 "hold repair of the ECO's first round"
place_and_route_changes $block $masters_before timing

extract_both $top_dir/eco_after.spef
puts "eco: after timing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold cells in excess, again, and registers
# The repairs above time new and changed nets by estimates, and their hold repair adds cells that
# the extracted wires show are not needed. The same trim runs once more on the extracted wires,
# and the registers that still end late paths get a faster flavour.
remove_fillers
set masters_before [cell_masters $block]
global_route -start_incremental
trim_hold_cells $::env(ECO_SETUP_MARGIN) $::env(ECO_TRIM_HOLD_MARGIN)
faster_registers $::env(ECO_SETUP_MARGIN) $::env(ECO_TRIM_HOLD_MARGIN)
place_and_route_changes $block $masters_before trim

extract_both $top_dir/eco_after.spef
puts "eco: after the second trim"
report_worst_slack -max
report_worst_slack -min
report_tns

# A second round on the extracted wires
# The first round times its new and changed nets by estimates, and once they were extracted an
# end could fall a few picoseconds short of hold again (-1.66 ps at a frame-store output register
# in run fsport-9). A hold repair alone then took a frame-store input 3 ps under setup, so the
# second round repairs setup and hold as the first does, and only what it changed is routed again.
remove_fillers
set masters_before [cell_masters $block]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
hold_cells_begin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
hold_cells_end $top_dir eco_hold_2 "hold repair of the ECO's second round"
place_and_route_changes $block $masters_before second

extract_both $top_dir/eco_after.spef
puts "eco: after the second round"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold ends that the repairs left
# The hold repair leaves a few ends in every round (RSZ-0064), where its cells on the whole net
# would cost another path its setup. The frame-store ready inputs reach the enable multiplexers
# of their port registers by two branches, the ready and its complement, and the faster one missed
# hold by up to 3.2 ps at FF in run balance-3 with 20 ps of setup left on it. Each such end gets a
# delay cell on its own path, before the input pin nearest the end whose paths keep the setup
# margin, the fastest cell that closes the miss.
proc mend_hold {block hold_margin setup_margin cells} {
  set mended 0
  set left 0
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -sort_by_slack -slack_max $hold_margin] {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint slack_min] >= $hold_margin} continue
    set done 0
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] < $setup_margin} continue
      set net [get_nets -of_objects $pin]
      # Held cells and nets, such as the port buffers and their pin nets, take no delay cell.
      set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set db_net [$block findNet [get_full_name $net]]
      if {$load eq "NULL" || [$load isDoNotTouch] || $db_net eq "NULL" || [$db_net isDoNotTouch]} continue
      foreach cell $cells {
        insert_buffer -net [get_full_name $net] -load_pins [list $pin] -buffer_cell $cell \
          -buffer_name mend_hold_$mended -net_name mend_hold_net_$mended
        # The new cell, whatever name the insertion gave it, drives the pin.
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {[get_property $endpoint slack_min] >= $hold_margin && [get_property $pin slack_max] >= $setup_margin} {
          set done 1
          break
        }
        set output_net [[$inst findITerm Y] getNet]
        set input_net [[$inst findITerm A] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
      if {$done} break
    }
    if {$done} {
      incr mended
    } else {
      incr left
    }
  }
  puts "eco: hold mended at $mended ends, $left left"
}

remove_fillers
set masters_before [cell_masters $block]
global_route -start_incremental
hold_cells_begin
mend_hold $block $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(ECO_MEND_CELLS)
hold_cells_end $top_dir eco_mend_hold "delay cells on the hold ends that the repairs left"
place_and_route_changes $block $masters_before mend

extract_both $top_dir/eco_after.spef
puts "eco: after the mended ends"
report_worst_slack -max
report_worst_slack -min
report_tns

# Slew of the scan enable
# The functional constraints hold scan_en at 0, and the repairs see no slew on a constant net,
# so a BUFx2 left by a timing repair drove 34 SE pins, 49 fF, and sign-off read 321 ps there
# against the scan flops' 320 ps. Here scan_en is let go, the nets into SE pins that come within
# the margin of a slew limit get their drivers sized or buffered, and only those nets are routed
# again. Every other net is held, since a repair of all nets here buffered three bus nets into
# the slices and lost 130 ps. It runs last, so that no timing repair moves those wires later.
remove_fillers
set masters_before [cell_masters $block]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set enable 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      set enable 1
      break
    }
  }
  if {!$enable} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
foreach net $held {
  $net setDoNotTouch 0
}
place_and_route_changes $block $masters_before slew

extract_both $top_dir/eco_after.spef
puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

foreach name {htree_trim spine_trim} {
  [$block findInst $name] setPlacementStatus FIRM
}
write_db $top_dir/5_route.odb

# Port buffers: one buffer behind every data input, held through the repairs

# Setup repair takes out buffers that it finds in the way, port buffers among them, and the
# AHB write data then reached its holding flops straight from the pins. Inputs that lost their
# buffer get one again, and every input's buffer is held from here on, with the net from the pin.
# A hold delay cell that a repair left as the first load of a pin becomes the port buffer's cell,
# and hold delay then goes after the buffer: in run release-3 a weak HB1 cell took the pin of
# fs_rd_data[367], and its delay traded the port's setup against its hold. Outputs are left to
# the repairs.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match HB* $master]} {
    return $inst
  }
  return NULL
}

set added 0
set swapped 0
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set buffer [port_buffer $net]
  if {$buffer eq "NULL"} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
      -buffer_name port_buffer_$added -net_name port_net_$added]
    incr added
  } elseif {[string match HB* [[$buffer getMaster] getName]]} {
    unset_dont_touch [get_cells [$buffer getName]]
    replace_cell [get_cells [$buffer getName]] $::env(PORT_BUFFER_CELL)
    incr swapped
  }
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$net getName]]
  incr held
}
puts "port buffers: $added inputs buffered again, $swapped hold cells made port buffers, $held input buffers held"

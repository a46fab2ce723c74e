# Verilog netlist of a layout database or DEF, without cells that hold no logic

set layout $::env(NETLIST_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(NETLIST_FILE)

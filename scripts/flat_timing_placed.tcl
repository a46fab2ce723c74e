# Netlist and estimated parasitics of a placed level, for flat timing before it is routed

foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog -remove_cells $::env(PLACED_PHYSICAL_CELLS) $::env(PLACED_NETLIST)

# Netlist of a layout database, without the cells that have no logic

read_db $::env(EQUIV_DB)
write_verilog -remove_cells $::env(EQUIV_PHYSICAL_CELLS) $::env(EQUIV_NETLIST)

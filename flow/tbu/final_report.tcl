# Before the final report: layer values, then the port budgets on the extracted wires

source flow/tbu/layer_rc.tcl

# The constraints that the stock stages carry from the clock tree on name the register that was
# nearest the mean clock arrival on the placement estimate. They are read again on the extracted
# wires of each corner, so that the port budgets count from the register nearest the mean on the
# routed layout, as in sign-off (5.3 ps at the worst input in run release-3). The stock report
# extracts once more after this.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_final.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The stages' constraints carry the repairs' hold margin on the slices' clock pins, which goes first.
set ::clock_tree_built 1
unset_clock_uncertainty -hold [get_pins -of_objects [get_cells -filter "ref_name == tbu_slice" *] -filter "name == clk_core"]
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "port budgets from [get_full_name [lindex $::core 3]]"

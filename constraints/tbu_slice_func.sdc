# tbu_slice, functional mode (ps, fF)

set period 677.9

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get a 10% derate in place of the 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Test controls
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets
# Every slice port goes straight to or from a flop inside the slice, and the spine keeps its own
# flop for each slice port near the slice edge. A crossing is then one flop-to-flop path, which
# we split evenly: the top gets half the period from its flop to the slice pin (input delay) and
# from the slice pin to its flop (output delay), and the slice gets the other half for its port
# buffer and the wire to the flop. The same budgets hold in all
# four placements, mirrored ones included. The minimum delays are 0, so the slice meets hold on
# its own for data that changes right at the mean clock edge, whatever the spine path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget [expr {0.5 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

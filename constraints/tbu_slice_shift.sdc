# tbu_slice, scan shift mode (ps, fF)

set period 10000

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
# Shift with scan_en high, which opens every clock gate through its test enable. test_mode
# reaches no logic, since the reset synchronizers have no test-mode path, so the resets stay
# synchronized in shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Input load
# Each input drives a buffer beside its pin. The spine's drivers see the pin's load, which is part
# of the crossing, and a repair that had taken the buffers of some ing_param pins away left up to
# 15.7 fF of wire on them in run slice-10, which took 42 ps of the spine's share.
set_max_capacitance 5 [all_inputs -no_clocks]

# Port budgets
# The tester and the top share the shift period as at the top pins: 30% on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget [expr {0.3 * $period}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# The rows keep their functional minimum delay. Their spine registers change no earlier in shift,
# and the row flops' data pins are still timed here, while the flow repairs hold in functional
# mode only.
set_input_delay {*}$outside -min 55 [get_ports {fsl_rd_data[*]}]

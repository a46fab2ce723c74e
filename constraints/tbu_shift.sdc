# tbu top, scan shift mode (ps, fF); the four slices are hardened blocks timed by their own Liberty

set period 10000

# Clocks
# Both domains shift at 100 MHz, from their own pins.
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Shift with scan_en high, which opens every clock gate through its test enable. test_mode
# reaches no logic, since the reset synchronizers have no test-mode path, so the resets stay
# synchronized in shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]
set port_budget [expr {0.30 * $period}]

# Ports of the hclk domain: the AHB-Lite bus, hresetn and the spine's hclk chain
set bus_in [concat [get_ports ahb_* -filter "direction == input"] [get_ports {hresetn scan_in[36]}]]
set bus_out [concat [get_ports ahb_* -filter "direction == output"] [get_ports {scan_out[36]}]]
set_input_delay {*}$ahb -max $port_budget $bus_in
set_input_delay {*}$ahb -min 0 $bus_in
set_output_delay {*}$ahb -max $port_budget $bus_out
set_output_delay {*}$ahb -min 0 $bus_out

# Ports of the clk_core domain: everything else but the core reset
set core_in [delete_from_list [delete_from_list [all_inputs -no_clocks] $bus_in] [get_ports rst_core_n]]
set core_out [delete_from_list [all_outputs] $bus_out]
set_input_delay {*}$core -max $port_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $port_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# Core reset
# rst_core_n is asynchronous and reaches only the D input of u_core_reset_sync's first flop, which
# scan_en takes off the flop while shifting. As in functional mode it gets one period from the
# clk_core edge at the pin and no hold check, since the two-flop synchronizer absorbs any arrival.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# hclk and clk_core crossings
# The functional crossings still exist while shifting, so they keep the bound of one destination
# period, and hold across them is left to the synchronizers as in functional mode.
set_max_delay -ignore_clock_latency $period -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

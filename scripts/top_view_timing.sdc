# tbu_wrapper, functional mode (ps, fF): the top's functional constraints at the wrapper's ports

set core_period 677.9
set ahb_period 2000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]

# Chip side
# The port budgets count from the mean clock arrival at the block's registers, which the view hides
# in its arcs. The chip balances its tree to that mean, so its registers run on virtual clocks that
# arrive that late. The session sets chip_arrival to sign-off's means at its corner.
create_clock -name clk_core_chip -period $core_period
create_clock -name hclk_chip -period $ahb_period
set_clock_latency -source $chip_arrival(clk_core) [get_clocks clk_core_chip]
set_clock_latency -source $chip_arrival(hclk) [get_clocks hclk_chip]
set_clock_uncertainty -setup 20 [get_clocks {clk_core hclk clk_core_chip hclk_chip}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk clk_core_chip hclk_chip}]

# On-chip variation
# The view's clock-to-output arcs carry no derate, so the top's derates are set again here. Its
# setup and hold arcs hold them already, and a derate without -cell_check leaves those alone.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Coefficient ingress: 40% of the core period
set ingress_in [get_ports ing_* -filter "direction == input"]
set ingress_out [get_ports ing_* -filter "direction == output"]
set_input_delay -clock clk_core_chip -max [expr {0.40 * $core_period}] $ingress_in
set_input_delay -clock clk_core_chip -min 0 $ingress_in
set_output_delay -clock clk_core_chip -max [expr {0.40 * $core_period}] $ingress_out
set_output_delay -clock clk_core_chip -min 0 $ingress_out

# Entropy coder: 35% of the core period
set coder_in [get_ports ec_* -filter "direction == input"]
set coder_out [get_ports ec_* -filter "direction == output"]
set_input_delay -clock clk_core_chip -max [expr {0.35 * $core_period}] $coder_in
set_input_delay -clock clk_core_chip -min 0 $coder_in
set_output_delay -clock clk_core_chip -max [expr {0.35 * $core_period}] $coder_out
set_output_delay -clock clk_core_chip -min 0 $coder_out

# Frame store: 55% of the core period
set store_in [get_ports fs_* -filter "direction == input"]
set store_out [get_ports fs_* -filter "direction == output"]
set_input_delay -clock clk_core_chip -max [expr {0.55 * $core_period}] $store_in
set_input_delay -clock clk_core_chip -min 0 $store_in
set_output_delay -clock clk_core_chip -max [expr {0.55 * $core_period}] $store_out
set_output_delay -clock clk_core_chip -min 0 $store_out

# AHB-Lite: 50% of the hclk period, hresetn with the bus
set bus_in [concat [get_ports ahb_* -filter "direction == input"] [get_ports hresetn]]
set bus_out [get_ports ahb_* -filter "direction == output"]
set_input_delay -clock hclk_chip -max [expr {0.50 * $ahb_period}] $bus_in
set_input_delay -clock hclk_chip -min 0 $bus_in
set_output_delay -clock hclk_chip -max [expr {0.50 * $ahb_period}] $bus_out
set_output_delay -clock hclk_chip -min 0 $bus_out

# Scan ports: 5% of the chain's clock period
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[36]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[36]}]]
set_input_delay -clock clk_core_chip -max [expr {0.05 * $core_period}] $core_scan_in
set_input_delay -clock clk_core_chip -min 0 $core_scan_in
set_output_delay -clock clk_core_chip -max [expr {0.05 * $core_period}] $core_scan_out
set_output_delay -clock clk_core_chip -min 0 $core_scan_out
set_input_delay -clock hclk_chip -max [expr {0.05 * $ahb_period}] [get_ports {scan_in[36]}]
set_input_delay -clock hclk_chip -min 0 [get_ports {scan_in[36]}]
set_output_delay -clock hclk_chip -max [expr {0.05 * $ahb_period}] [get_ports {scan_out[36]}]
set_output_delay -clock hclk_chip -min 0 [get_ports {scan_out[36]}]

# Core reset
# As at the top, rst_core_n counts from the clk_core edge at the pin, gets one core period and no
# hold check, since it only enters a two-flop synchronizer.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# hclk and clk_core crossings
# As at the top, one destination period bounds every crossing and the synchronizers take hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {hclk hclk_chip}] -to [get_clocks {clk_core clk_core_chip}]
set_false_path -hold -from [get_clocks {hclk hclk_chip}] -to [get_clocks {clk_core clk_core_chip}]
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks {clk_core clk_core_chip}] -to [get_clocks {hclk hclk_chip}]
set_false_path -hold -from [get_clocks {clk_core clk_core_chip}] -to [get_clocks {hclk hclk_chip}]
set_max_delay -ignore_clock_latency [expr {0.50 * $ahb_period + $core_period}] -from [get_ports hresetn] -to [get_clocks clk_core]

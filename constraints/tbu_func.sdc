# tbu top, functional mode (ps, fF); the four slices are hardened blocks timed by their own Liberty

set core_period 677.9
set ahb_period 2000

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Scan shift is off in functional mode. test_mode reaches no logic, since the reset
# synchronizers have no test-mode path, and is held at its functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]

# Coefficient ingress, west edge: 40% of the core period
set ingress_in [get_ports ing_* -filter "direction == input"]
set ingress_out [get_ports ing_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# Entropy coder, notch edges: 35% of the core period
set coder_in [get_ports ec_* -filter "direction == input"]
set coder_out [get_ports ec_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.35 * $core_period}] $coder_in
set_input_delay {*}$core -min 0 $coder_in
set_output_delay {*}$core -max [expr {0.35 * $core_period}] $coder_out
set_output_delay {*}$core -min 0 $coder_out

# Frame store, north edge, a far agent: 55% of the core period
set store_in [get_ports fs_* -filter "direction == input"]
set store_out [get_ports fs_* -filter "direction == output"]
set_input_delay {*}$core -max [expr {0.55 * $core_period}] $store_in
set_input_delay {*}$core -min 0 $store_in
set_output_delay {*}$core -max [expr {0.55 * $core_period}] $store_out
set_output_delay {*}$core -min 0 $store_out

# AHB-Lite, south edge: 50% of the hclk period
# hresetn is asserted and released synchronously to hclk, so it is timed like the bus.
set bus_in [concat [get_ports ahb_* -filter "direction == input"] [get_ports hresetn]]
set bus_out [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$ahb -max [expr {0.50 * $ahb_period}] $bus_in
set_input_delay {*}$ahb -min 0 $bus_in
set_output_delay {*}$ahb -max [expr {0.50 * $ahb_period}] $bus_out
set_output_delay {*}$ahb -min 0 $bus_out

# Scan ports
# They carry test data only while shifting, so in functional mode a chain's path across the die
# to the west edge may take nearly the whole period of the chain's clock: 5% is left outside.
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[36]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[36]}]]
set_input_delay {*}$core -max [expr {0.05 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.05 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ahb -max [expr {0.05 * $ahb_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ahb -max [expr {0.05 * $ahb_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[36]}]

# Core reset
# rst_core_n is asserted asynchronously and released through u_core_reset_sync, whose first flop
# is the only one that it reaches in functional mode. Its input delay counts from the clk_core
# edge at the pin, not from the mean arrival at the registers, because the bound below ignores
# the clock latency at its end too. The path gets one core period and no hold check, since the
# two-flop synchronizer absorbs any arrival time.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# hclk and clk_core crossings
# The register bridge hands requests and acknowledges across by toggles through sync_2ff and
# sync_3ff, and hresetn enters clk_core through reset_sync. Held address and data are read only
# after the synchronized request, so one destination period bounds every crossing path, and hold
# across the crossing is left to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $ahb_period -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# hresetn reaches its clk_core synchronizer straight from the pin, half an hclk period after the
# hclk edge, so its bound is that input delay plus one core period.
set_max_delay -ignore_clock_latency [expr {0.50 * $ahb_period + $core_period}] -from [get_ports hresetn] -to [get_clocks clk_core]

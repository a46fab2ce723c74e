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
# Scan shift is off in functional mode. test_mode reaches no logic, since the reset
# synchronizers have no test-mode path, and is held at its functional value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Input load
# Each input drives a buffer beside its pin. The spine's drivers see the pin's load, which is part
# of the crossing, and a repair that had taken the buffers of some ing_param pins away left up to
# 15.7 fF of wire on them in run slice-10, which took 42 ps of the spine's share.
set_max_capacitance 5 [all_inputs -no_clocks]

# Port budgets
# A crossing is one flop-to-flop path between a spine register and a slice register. Each -max
# below is the spine's side of it, counted from the slice's mean clock arrival, and the slice gets
# the rest of the period. The budgets bound the latest spine side over the four placements with
# 20 ps to spare and are never under half the period (TBU specification, Slice port budgets).
# The minimum delays are 0, so the slice meets hold on its own for data that changes right at the
# mean edge, except on the rows, which the spine holds longer, and on the outputs that the spine
# needs held longer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set half [expr {0.5 * $period}]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0 [all_outputs]

# Ingress
# The ingress stages of the east slices lie across the spine from their ports.
set_input_delay {*}$outside -max 445 [get_ports {ing_data[*]}]
set_input_delay {*}$outside -max 365 [get_ports {ing_param[*]}]
set_input_delay {*}$outside -max $half [get_ports ing_valid]
set_output_delay {*}$outside -max 385 [get_ports ing_ready]

# Frame-store exchange
# The exchange's stages and the row registers stand in the east half of the spine.
set_output_delay {*}$outside -max 425 [get_ports {fsl_fetch_valid fsl_fetch_tile[*]}]
set_input_delay {*}$outside -max 465 [get_ports fsl_fetch_ready]
set_input_delay {*}$outside -max 460 [get_ports fsl_rd_valid]
set_input_delay {*}$outside -max 505 [get_ports {fsl_rd_data[*]}]
set_output_delay {*}$outside -max 430 [get_ports fsl_wr_valid]
set_input_delay {*}$outside -max 415 [get_ports fsl_wr_ready]
set_output_delay {*}$outside -max 485 [get_ports {fsl_wr_data[*]}]
set_output_delay {*}$outside -max 465 [get_ports {fsl_wr_tile[*] fsl_wr_last}]
set_input_delay {*}$outside -max 440 [get_ports fsl_landed]

# The row registers change no earlier than 83.9 ps after the mean edge at FF in run balance-3
# (78.8 ps on release-2's top in run slice-6), and later at the other corners. The minimum delay
# keeps 20 ps of the smaller figure for a rebuilt top, rounded down. With 0 the rows took about
# 65 ps of hold cells, which cost them their setup share at SS.
set_input_delay {*}$outside -min 55 [get_ports {fsl_rd_data[*]}]

# The fetch stage of the R180 slice stands at its pins and is clocked after that slice's mean
# arrival, so the tile must be held past the mean edge: 34.8 ps at SS and 11.8 ps at FF. Each
# corner asks its own need plus 20 ps, rounded up, because one value of -55 would ask 23 ps more
# than needed at FF, which hold cells there could give only by missing setup at SS. TT takes the
# value between the two.
# The corner is sign-off's, or else the flow's own, and SS where neither is named.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set hold_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SLICE_CORNER)]} {
  set hold_corner $::env(SLICE_CORNER)
} else {
  set hold_corner slow
}
set fetch_hold [dict get {slow -55 typical -45 fast -35} $hold_corner]
set_output_delay {*}$outside -min $fetch_hold [get_ports {fsl_fetch_tile[*]}]

# Levels
# The level stages of the output merge stand beside the notch, the farthest from the west slices.
set_output_delay {*}$outside -max 420 [get_ports lvl_valid]
set_input_delay {*}$outside -max 440 [get_ports lvl_ready]
set_output_delay {*}$outside -max 470 [get_ports lvl_last]
set_output_delay {*}$outside -max 495 [get_ports {lvl_data[*]}]

# Temporal-signal words and refresh flags
# Their stages stand mid-spine, between the two slice columns.
set_output_delay {*}$outside -max $half [get_ports {tsr_valid tsr_last tsr_data[*]}]
set_input_delay {*}$outside -max $half [get_ports {tsr_ready rfr_ready}]
set_output_delay {*}$outside -max 395 [get_ports {rfr_valid rfr_data[*]}]

# The segment stages also stand at the pins and are clocked after the slices' mean arrival, so the
# words must be held past the mean edge: tsr_data 35.8 ps and tsr_last 24.0 ps at SS, about half
# that at FF. One value each serves both corners, since these outputs have setup to spare.
set_output_delay {*}$outside -min -60 [get_ports {tsr_data[*]}]
set_output_delay {*}$outside -min -45 [get_ports tsr_last]

# The refresh-flag stages are clocked close to the slices' mean arrival. The spine needs the flag
# held to within 0.6 ps of the mean edge, and the minimum delay adds the 20 ps to spare.
set_output_delay {*}$outside -min -20 [get_ports rfr_valid]

# Run-state ring
# The hops from slice 0 to 1 and from 2 to 3 go straight across the spine to the next slice, so the
# two budgets together must cover the wire between the slices.
set_input_delay {*}$outside -max 455 [get_ports {run_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {run_out[*]}]

# The link registers of the hops through the spine need the run held to 7.9 ps before the mean
# edge, and the minimum delay adds the 20 ps to spare.
set_output_delay {*}$outside -min -15 [get_ports {run_out[*]}]

# Reset and frame error
# The slice resets come from registers in the east half of the spine.
set_input_delay {*}$outside -max 495 [get_ports rst_core_n]
set_output_delay {*}$outside -max $half [get_ports err_frame]

# The spine needs the error bit held to 14.2 ps before the mean edge, with 20 ps to spare.
set_output_delay {*}$outside -min -10 [get_ports err_frame]

# Scan
# Functional mode does not use these pins.
set_input_delay {*}$outside -max $half [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[*]}]

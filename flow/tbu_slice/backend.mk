# tbu_slice after placement: scan stitching, clock tree, routing, finishing

# Scan chains
# The pins are placed with the floorplan, so this hook places once itself before it stitches.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/tbu_slice/scan_stitch.tcl

# Clock tree
# Timing repair runs in the hook, once the constraints have been read again against the built tree.
export SLICE_SDC = constraints/tbu_slice_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tbu_slice/cts.tcl
export POST_CTS_TCL = flow/tbu_slice/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The level registers, which take lvl_ready into their enable, get one buffer more of clock
# latency after the tree (post_cts.tcl).
export SLICE_SKEW_REGISTERS = u_writeback.lvl_*
export SLICE_SKEW_CELL = BUFx2_ASAP7_75t_L

# Timing repair
# Hold inside a block can read 4 to 6 ps worse in flat timing across the levels than alone, so the
# slice keeps 6 ps of hold in hand (ps, as the ASAP7 libraries).
export HOLD_SLACK_MARGIN = 6

# Global route
# The first hook lists the cells of the stage's repair for the hold-buffer share.
export PRE_GLOBAL_ROUTE_TCL = flow/grt_hold_cells.tcl
# The second repairs slew once more after the stage's hold repair (percent below a limit).
export POST_GLOBAL_ROUTE_TCL = flow/tbu_slice/post_grt.tcl
export SLICE_SLEW_MARGIN = 5

# Detailed route
export POST_DETAIL_ROUTE_TCL = flow/tbu_slice/post_route.tcl

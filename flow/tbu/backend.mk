# tbu top after placement: H-tree and spine tree, routing, finishing

# Spine scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/tbu/scan_stitch.tcl

# Clock tree
# The H-tree hook builds the tree from the clk_core pin to the slices and the head of the spine's
# tree, and the tree builder builds the spine's tree below that head. The post-tree hook matches
# the spine's latency to the slices' and repairs timing, once the constraints have been read
# again against the built tree.
export TOP_SDC = constraints/tbu_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tbu/htree.tcl
export POST_CTS_TCL = flow/tbu/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The tree's arguments in full, with the bound on skew that the tools' settings give
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(TOP_CTS_SKEW_ARGS)
export HTREE_CELL = BUFx16f_ASAP7_75t_L
export HTREE_DELAY_CELL = BUFx4_ASAP7_75t_L
# Clock balance (post_cts.tcl): the trims' first cell, the larger of the SS and FF gaps that the
# trims aim for on the estimate (ps), and the estimate's error against the routed layout per corner
# (ps). The trims' cells, CLOCK_TRIM_CELLS, come from flow.mk, since the ECO takes them too.
export CLOCK_TRIM_BASE = BUFx8_ASAP7_75t_L
export CLOCK_BALANCE_STEP = 1.5
export CLOCK_BALANCE_ROUTE_ERROR = slow 23.8 fast 17.4

# Timing repair
# As in the slice, 6 ps of hold is kept in hand for flat timing across the levels (ps).
export HOLD_SLACK_MARGIN = 6
# Hold uncertainty added at the slices' clock pins while the flow repairs (slice_hold.tcl, ps)
export TOP_SLICE_HOLD_MARGIN = 10
# Delay cells after the input port buffers (port_hold.tcl), the fastest first, and the setup
# slack at SS that a port's paths keep (ps)
export PORT_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export PORT_HOLD_SETUP_MARGIN = 10
export PORT_HOLD_DEPTH = 0

# Global route
# The spine strip carries the buses from the east column to all four slices. The route goes on
# with what overflow is left, so that the detailed router can judge it, and the run records give
# the overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose -allow_congestion

# The repairs from here on take the tools' settings (tools.mk), which keep the stage's first
# repair from burying the buses into the slices under buffers that no limit asks for. Without
# them the setup repair after it started some 300 ps down, and its end moved by tens of ps with
# any change upstream.
# The hook also lists the cells of the stage's repair for the hold-buffer share.
export PRE_GLOBAL_ROUTE_TCL = flow/tbu/pre_grt.tcl

# Detailed route
# The slice's hook serves here too: it reroutes the nets that the router's report names.
export POST_DETAIL_ROUTE_TCL = flow/tbu_slice/post_route.tcl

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

# Timing repair
# As in the slice, 6 ps of hold is kept in hand for flat timing across the levels (ps).
export HOLD_SLACK_MARGIN = 6

# Global route
# The spine strip carries the buses from the east column to all four slices. The route goes on
# with what overflow is left, so that the detailed router can judge it, and the run records give
# the overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose -allow_congestion

# The repairs from here on take the tools' settings (tools.mk), which keep the stage's first
# repair from burying the buses into the slices under buffers that no limit asks for. Without
# them the setup repair after it started some 300 ps down, and its end moved by tens of ps with
# any change upstream.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROUTE_REPAIR_TCL)

# Detailed route
# The slice's hook serves here too: it reroutes the nets that the router's report names.
export POST_DETAIL_ROUTE_TCL = flow/tbu_slice/post_route.tcl

# tbu top on ASAP7, by stage of the flow

export DESIGN_NAME = tbu
export DESIGN_NICKNAME = tbu
export PLATFORM = asap7

# Libraries and corners
# The four slices are hardened blocks, read as the abstract and the per-corner timing views of
# the routed slice, or of its placement until the slice is routed (flow.mk). The spine holds no
# SRAM of its own.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export SLICE_VIEWS ?= build/tbu_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tbu_slice.lef
# The slice's own layout goes into the top's GDS in place of its abstract.
export ADDITIONAL_GDS = $(dir $(SLICE_VIEWS))6_final.gds
# The stages time each slice by its budget model, the view with every port arc made at least as
# hard as the slice's port budgets (flow.mk), so that the repairs keep the spine's side of each
# crossing within its share and minimum delay.
SLICE_BUDGET_VIEWS ?= $(SLICE_VIEWS)/budget
export ADDITIONAL_LIBS = $(SLICE_BUDGET_VIEWS)/tbu_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_BUDGET_VIEWS)/tbu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_BUDGET_VIEWS)/tbu_slice_fast.lib

# Don't-use cells
# As in the slice, the floorplan and detailed placement steps get the list from a hook.
export PRE_FLOORPLAN_TCL = flow/tbu_slice/dont_use.tcl
export PRE_DETAIL_PLACE_TCL = flow/tbu_slice/dont_use.tcl

# Constraints
export SDC_FILE = constraints/tbu_func.sdc

# Floorplan
# A polygon die: the rectangle of 585.9 x 418.5 um less the notch at the southeast corner
# (x from 439.398, y up to 125.55). The core keeps 1.08 um (four rows) inside every edge.
# floorplan.tcl derives these sizes.
export DIE_AREA = 0 0 439.398 0 439.398 125.55 585.9 125.55 585.9 418.5 0 418.5
export CORE_AREA = 1.08 1.08 438.318 1.08 438.318 126.63 584.82 126.63 584.82 417.42 1.08 417.42
export FOOTPRINT_TCL = flow/tbu/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/tbu/post_floorplan.tcl
export TOP_SLICE_CHANNEL = 10.8
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Power grid
# The M7 pairs set the notch's M7 pin keep-outs as well as the grid.
export PDN_TCL = flow/tbu/pdn.tcl
export TOP_M7_STRAP_WIDTH = 0.544
export TOP_M7_STRAP_PITCH = 10.8

# Routing layers
# M6 and M7 run over the slices; M8 and M9 carry only the supply mesh. Clock nets that reach no
# register or slice clock pin, the H-tree and the trunks of the spine's tree, route on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# The spine fills about a sixth of the rows that the slices leave. At a target density of 62%
# the placer packed the pipelines beside the east slices' ports, and global route overflowed
# there on M2 and M4. At 50% the first global route overflowed by 93 tracks instead of 884, and
# setup at global route lost about 15 ps.
export PLACE_DENSITY = 0.50
# As in the slice, a setup repair runs on the legal placement, without threshold swaps.
# Input port buffers are held from here on, so that no repair takes one out.
export POST_DETAIL_PLACE_TCL = flow/tbu/place_repair.tcl
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Reports
export PRE_FINAL_REPORT_TCL = flow/tbu/final_report.tcl

# Clock tree, routing and finishing
include flow/tbu/backend.mk

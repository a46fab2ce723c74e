# tbu_slice on ASAP7, by stage of the flow

export DESIGN_NAME = tbu_slice
export DESIGN_NICKNAME = tbu_slice
export PLATFORM = asap7

# Libraries and corners
# LVT is the base flavour and SLVT is allowed where a path needs it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
SLICE_MACROS = fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Don't-use cells
# The list comes from make's command line. The stock floorplan step repairs setup, and our
# repair runs after detailed placement, but neither step sets the list itself, so a hook sets it
# before each.
export PRE_FLOORPLAN_TCL = flow/tbu_slice/dont_use.tcl
export PRE_DETAIL_PLACE_TCL = flow/tbu_slice/dont_use.tcl

# Constraints
# The minimum delay on fsl_fetch_tile differs by corner, and the flow times SS and FF in one
# session. It takes the FF value, where hold binds: at SS the tile holds far longer than asked.
export SDC_FILE = constraints/tbu_slice_func.sdc
export SLICE_CORNER = fast

# Floorplan
# Seven SRAM columns, 84 um deep, hang from the top of the core over one block of rows. Pin
# channels are twice the row halo wide, so they hold wires only, and the same halo under the
# columns leaves their nets room to fan out. The floorplan script derives the outline from the
# columns and 62% utilization. The core keeps 1.08 um (four rows) inside the die on every side.
export DIE_AREA = 0 0 183.60 177.93
export CORE_AREA = 1.08 1.08 182.52 176.85
export FOOTPRINT_TCL = flow/tbu_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/tbu_slice/scan_swap.tcl
export MACRO_ROWS_HALO_X = 7.5
export MACRO_ROWS_HALO_Y = 7.5
export MACRO_PLACE_HALO = 7.5 7.5

# Power grid
# The M5 straps are the slice's supply pins, and the pin placement keeps signal pins off them.
export PDN_TCL = flow/tbu_slice/pdn.tcl
export SLICE_STRAP_WIDTH = 0.12
export SLICE_STRAP_SPACING = 0.072
export SLICE_STRAP_PITCH = 5.4
export SLICE_STRAP_OFFSET = 0.3

# Routing layers
# M6 and M7 over the slice belong to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# The stock place stage sizes only for slew and capacitance, and the placed lanes still missed
# by up to 80 ps at SS, so a setup repair runs on the legal placement. It swaps no thresholds,
# because the repair after the clock tree needs the room left under the 28% SLVT limit.
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# Clock tree, routing and finishing
include flow/tbu_slice/backend.mk

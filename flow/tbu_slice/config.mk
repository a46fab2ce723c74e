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

# Constraints
export SDC_FILE = constraints/tbu_slice_func.sdc

# Floorplan
# The SRAMs hang from the top edge in columns: two columns of three 256x64 face each other across
# the 24 um buffer channel, and the four 256x128 stand one a column in two facing pairs, each pair
# around a lane channel. The core height is kept near 160 um, so that two slice rows and
# the spine fit the top's 360 um, and leaves about 70 um of rows under the level columns for the
# lanes. The width follows from 62% utilization of the rows that the columns and their 2 um halos
# leave free. At 8 lanes the RTL synthesizes to about 54,000 to 56,000 cells; the latest build had
# 53,665 cells, and 8,688 um2 of cells once the scan flops are swapped in, plus 99 um2 of taps, so
# 62% needs 14,170 um2 of rows. A core of 167.94 x 157.68 um (3110 sites, 584 rows) leaves
# 14,439 um2 of rows (60.9% with that build, 61.6% with the first one at 55,852 cells) and lane
# channels of 17.77 um. The core keeps 1.08 um (four rows) inside the die on every side.
export DIE_AREA = 0 0 170.10 159.84
export CORE_AREA = 1.08 1.08 169.02 158.76
export FOOTPRINT_TCL = flow/tbu_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/tbu_slice/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export SLICE_CHANNEL_BUFFER = 24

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
export POST_DETAIL_PLACE_TCL = flow/tbu_slice/place_repair.tcl

# Clock tree, routing and finishing
include flow/tbu_slice/backend.mk

# Clock tree and flat timing across both levels, from the repository root

ifndef PNR_CMD
include tools/tools.mk
endif
ifndef slice_corner_libs
include flow/tbu_slice/flow.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TIMING_DIR ?= build/clk
TIMING_THREADS ?= 2
TIMING_SLICE_DIR ?= build/tbu_slice
TIMING_TOP_DIR ?= build/tbu

# Limits of the specification (ps)
CLOCK_TAP_SPREAD_LIMIT = 15
CLOCK_INSERTION_LIMIT = 650
CLOCK_SKEW_LIMIT = 120
# The spine's mean flop arrival against the slices', at SS and at FF (Clock structure)
CLOCK_BALANCE_LIMIT = 5

# Netlists and parasitics of both levels
# The routed top brings its own extraction. Before routing, TIMING_TOP_STAGE names a placed
# database of the top, whose netlist and estimated parasitics are written to TIMING_DIR.
TIMING_TOP_STAGE ?= 6_final
FLAT_SLICE_NETLIST ?= $(TIMING_SLICE_DIR)/6_final.v
FLAT_SLICE_SPEF ?= $(TIMING_SLICE_DIR)/6_final.spef
ifeq ($(TIMING_TOP_STAGE),6_final)
FLAT_TOP_NETLIST ?= $(TIMING_TOP_DIR)/6_final.v
FLAT_TOP_SPEF ?= $(TIMING_TOP_DIR)/6_final.spef
else
FLAT_TOP_NETLIST ?= $(TIMING_DIR)/$(TIMING_TOP_STAGE)/tbu.v
FLAT_TOP_SPEF ?= $(TIMING_DIR)/$(TIMING_TOP_STAGE)/tbu.spef
endif
FLAT_SDC ?= constraints/tbu_func.sdc

timing_corner_lib = $(if $(filter slow,$(1)),SS,FF)

# Whose extraction: the flow's (flow), or sign-off's of the same layouts, one file a corner
# (signoff), which make signoff takes once both levels' sign-off runs have written them. The
# flow's extraction read setup up to 6.5 ps worse and hold up to 2 ps better than sign-off's.
FLAT_PARASITICS ?= flow
FLAT_SIGNOFF_DIR ?= build/signoff
flat_slice_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),$(FLAT_SIGNOFF_DIR)/tbu_slice/parasitics/$(call timing_corner_lib,$(1)).spef,$(FLAT_SLICE_SPEF))
flat_top_spef = $(if $(filter signoff,$(FLAT_PARASITICS)),$(FLAT_SIGNOFF_DIR)/tbu/parasitics/$(call timing_corner_lib,$(1)).spef,$(FLAT_TOP_SPEF))

FLAT_RUN = FLAT_CORNER=$(1) FLAT_LIBS="$(call slice_corner_libs,$(call timing_corner_lib,$(1)))" \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(call flat_slice_spef,$(1)) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(call flat_top_spef,$(1))" FLAT_SDC=$(FLAT_SDC)

.PHONY: clock-tree clock-tree-slow clock-tree-fast flat-timing flat-timing-slow flat-timing-fast
clock-tree-slow clock-tree-fast flat-timing-slow flat-timing-fast: NUM_CORES = $(TIMING_THREADS)
clock-tree-slow clock-tree-fast flat-timing-slow flat-timing-fast: $(FLAT_TOP_NETLIST)

# Placed top: netlist and estimated parasitics
$(TIMING_DIR)/%/tbu.v: NUM_CORES = $(TIMING_THREADS)
$(TIMING_DIR)/%/tbu.v: $(TIMING_TOP_DIR)/%.odb scripts/flat_timing_placed.tcl
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) PLACED_LIBS="$(call slice_corner_libs,SS)" PLACED_DB=$< \
	  PLACED_SPEF=$(@D)/tbu.spef PLACED_NETLIST=$@ PLACED_PHYSICAL_CELLS="$(CHECK_PHYSICAL_CELLS)" \
	  $(PNR_CMD) scripts/flat_timing_placed.tcl > $(@D)/tbu.log 2>&1

# Tap spread, insertion delay and skew of clk_core over both levels
clock-tree: clock-tree-slow clock-tree-fast

clock-tree-slow clock-tree-fast: clock-tree-%:
	$(call FLAT_RUN,$*) CLOCK_TAP_SPREAD_LIMIT=$(CLOCK_TAP_SPREAD_LIMIT) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) $(PNR_CMD) scripts/clock_tree.tcl

# Setup at the slow corner and hold at the fast one, with the worst paths in TIMING_DIR
flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	mkdir -p $(TIMING_DIR)
	$(call FLAT_RUN,$*) FLAT_PATHS=$(TIMING_DIR)/flat_timing_$*.rpt $(PNR_CMD) scripts/flat_timing.tcl

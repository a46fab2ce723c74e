# Top flow through placement, from the repository root, with the slice as a hardened block

ifndef SYNTH_CMD
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS ?= 4
TOP_DIR ?= build/tbu
TOP_CONFIG = flow/tbu/config.mk
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR = $(TOP_PLATFORM)/lib/NLDM

# Slice views
# The top reads the views of the routed slice (views-slice) once the slice has a final database,
# and until then views written from its placement, or its floorplan before that. Both go to the
# one folder that sign-off reads, and a newer slice database replaces them.
SLICE_DIR ?= build/tbu_slice
SLICE_VIEWS ?= $(SLICE_DIR)/views
SLICE_ROUTED = $(wildcard $(SLICE_DIR)/6_final.odb)
SLICE_VIEW_DB ?= $(firstword $(SLICE_ROUTED) $(wildcard $(SLICE_DIR)/3_place.odb) $(SLICE_DIR)/2_floorplan.odb)

# The spine's RTL: the top's files less the slice's, whose place the slice views take
TOP_SYNTH_FILES ?= $(shell python3 -c 'import json; slice = json.load(open("designs/tbu_slice.json"))["files"]; \
  print(" ".join(f for f in json.load(open("designs/tbu.json"))["files"] if f not in slice))')

# Cell libraries of one corner (SS, TT or FF) in the flavours that the flow uses
top_cell_libs = $(foreach flavour,LVT SLVT, \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)
SLICE_MACRO_LIBS = $(TOP_LIB_DIR)/fakeram_256x64.lib $(TOP_LIB_DIR)/fakeram_256x128.lib

# Slow corner for synthesis, with the slice's own view
TOP_SYNTH_LIBS = $(call top_cell_libs,SS) $(SLICE_VIEWS)/tbu_slice_slow.lib

# Budget models of the slice, which the stages and the ECO repair against (config.mk)
SLICE_BUDGET_VIEWS ?= $(SLICE_VIEWS)/budget
SLICE_BUDGET_LIBS = $(SLICE_BUDGET_VIEWS)/tbu_slice_slow.lib $(SLICE_BUDGET_VIEWS)/tbu_slice_fast.lib
TOP_REPAIR_SLOW_LIBS = $(call top_cell_libs,SS) $(SLICE_BUDGET_VIEWS)/tbu_slice_slow.lib
TOP_REPAIR_FAST_LIBS = $(call top_cell_libs,FF) $(SLICE_BUDGET_VIEWS)/tbu_slice_fast.lib

# Every weak xp cell is barred except the HB hold buffers, the kit's delay cells, which the
# platform's *xp* pattern bars only by their name. Without them hold repair builds its delays
# from BUF cells, which took the top's hold cells from 6.8% to 7.3% of cell area.
TOP_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* H?xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Cells of the two clock trims, for the tree step and the ECO (Clock structure)
TOP_CLOCK_TRIM_CELLS = BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

TOP_STAGES = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_DIR) \
  RESULTS_DIR=$(TOP_DIR) LOG_DIR=$(TOP_DIR)/logs REPORTS_DIR=$(TOP_DIR)/reports \
  OBJECTS_DIR=$(TOP_DIR)/objects NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  SLICE_VIEWS=$(SLICE_VIEWS) DONT_USE_CELLS="$(TOP_DONT_USE)" CLOCK_TRIM_CELLS="$(TOP_CLOCK_TRIM_CELLS)" \
  -o $(TOP_DIR)/1_2_yosys.v -o $(TOP_DIR)/1_2_yosys.sdc

TOP_TO_DEF = ODB_FILE=$(TOP_DIR)/$(1).odb DEF_FILE=$(TOP_DIR)/$(1).def \
  $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_DIR)/logs/$(1)_def.log 2>&1

.PHONY: slice-views slice-budget-views synth-top floorplan-top place-top power-sources check-floorplan check-floorplan-top check-floorplan-slice \
  check-dont-use check-dont-use-top check-dont-use-slice
slice-views slice-budget-views synth-top floorplan-top place-top power-sources check-floorplan-top \
  check-floorplan-slice check-dont-use-top check-dont-use-slice: NUM_CORES = $(TOP_THREADS)

# Slice views
# Each corner is written in a session of its own, from the slice's constraints without
# set_driving_cell.
slice-views: $(SLICE_VIEWS)/tbu_slice.lef

ifneq ($(SLICE_ROUTED),)
$(SLICE_VIEWS)/tbu_slice.lef: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef constraints/tbu_slice_func.sdc flow/tbu_slice/views.tcl \
  flow/tbu_slice/clock_mean.tcl
	test "$(SLICE_VIEWS)" = "$(SLICE_FINAL_VIEWS)"
	$(MAKE) --no-print-directory views-slice SLICE_THREADS=$(TOP_THREADS)
else
$(SLICE_VIEWS)/tbu_slice.lef: $(SLICE_VIEW_DB) constraints/tbu_slice_func.sdc flow/tbu/slice_views.tcl flow/tbu_slice/clock_mean.tcl
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' constraints/tbu_slice_func.sdc > $(SLICE_VIEWS)/tbu_slice_views.sdc
	FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_VIEWS)/tbu_slice_views.sdc \
	  VIEW_CORNER=fast VIEW_LIBS="$(call top_cell_libs,FF) $(SLICE_MACRO_LIBS)" \
	  $(PNR_CMD) flow/tbu/slice_views.tcl > $(SLICE_VIEWS)/fast.log 2>&1
	FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_VIEWS)/tbu_slice_views.sdc \
	  VIEW_CORNER=typical VIEW_LIBS="$(call top_cell_libs,TT) $(SLICE_MACRO_LIBS)" \
	  $(PNR_CMD) flow/tbu/slice_views.tcl > $(SLICE_VIEWS)/typical.log 2>&1
	FLOW_HOME=$(FLOW_HOME) SLICE_VIEWS=$(SLICE_VIEWS) SLICE_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(SLICE_VIEWS)/tbu_slice_views.sdc \
	  VIEW_CORNER=slow VIEW_LIBS="$(call top_cell_libs,SS) $(SLICE_MACRO_LIBS)" \
	  $(PNR_CMD) flow/tbu/slice_views.tcl > $(SLICE_VIEWS)/slow.log 2>&1
endif

# Budget model of each corner, from the slice's view, its mean flop arrival and its constraints
slice-budget-views: $(SLICE_BUDGET_LIBS)

$(SLICE_BUDGET_VIEWS)/tbu_slice_%.lib: $(SLICE_VIEWS)/tbu_slice.lef constraints/tbu_slice_func.sdc flow/tbu/budget_view.tcl
	mkdir -p $(SLICE_BUDGET_VIEWS)
	BUDGET_VIEW=$(SLICE_VIEWS)/tbu_slice_$*.lib BUDGET_CLOCK=$(SLICE_VIEWS)/tbu_slice_$*.clock \
	  BUDGET_SDC=constraints/tbu_slice_func.sdc BUDGET_CORNER=$* BUDGET_OUT=$@ \
	  $(PNR_CMD) flow/tbu/budget_view.tcl > $(SLICE_BUDGET_VIEWS)/$*.log 2>&1 || { tail -3 $(SLICE_BUDGET_VIEWS)/$*.log; exit 1; }

# Synthesis of the spine, the slices as black boxes with their slow view
# The frame-store output registers load on the far agent's ready, which comes late. They keep a
# multiplexer on the enable: a clock gate would check the ready against its own, earlier clock.
TOP_UNGATED = u_fs_exchange.u_write_stage.main_data* u_fs_exchange.u_request_stage.main_data*

synth-top: $(TOP_DIR)/1_2_yosys.v

$(TOP_DIR)/1_2_yosys.v: $(TOP_SYNTH_FILES) constraints/tbu_func.sdc $(SYNTH_SCRIPT) $(SLICE_VIEWS)/tbu_slice.lef
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	SYNTH_TOP=tbu SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_SDC=constraints/tbu_func.sdc \
	  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_DIR)/reports \
	  SYNTH_EFFORT=medium NUM_CORES=$(TOP_THREADS) TMPDIR=/tmp \
	  SYNTH_STAGES=$(TOP_DIR)/1_2_hints SYNTH_HINTS=$(TOP_DIR)/1_2_hints SYNTH_UNGATED="$(TOP_UNGATED)" \
	  $(SYNTH_CMD) > $(TOP_DIR)/logs/1_2_synth.log 2>&1
	cp constraints/tbu_func.sdc $(TOP_DIR)/1_2_yosys.sdc

# The stages take the netlist as given, so a newer netlist must clear the database read from it.
floorplan-top: $(TOP_DIR)/1_2_yosys.v $(SLICE_BUDGET_LIBS)
	if [ $(TOP_DIR)/1_synth.odb -ot $(TOP_DIR)/1_2_yosys.v ]; then rm -f $(TOP_DIR)/1_synth.odb; fi
	$(TOP_STAGES) floorplan
	$(call TOP_TO_DEF,2_floorplan)

place-top: floorplan-top
	$(TOP_STAGES) place
	$(call TOP_TO_DEF,3_place)
	TOP_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) TOP_SLOW_LIBS="$(TOP_REPAIR_SLOW_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_CMD) flow/tbu/report_place.tcl > $(TOP_DIR)/reports/3_place_timing.rpt 2>&1
	TOP_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEW_CMD) flow/tbu/image.tcl > $(TOP_DIR)/logs/3_place_image.log 2>&1

# Clock tree, routing and finishing
# Each target runs its stages anew, since the stock flow does not see changes to the hooks.
.PHONY: cts-top grt-top route-top eco-top final-top report-top image-top
cts-top grt-top route-top eco-top final-top report-top image-top: NUM_CORES = $(TOP_THREADS)

cts-top: place-top
	rm -f $(TOP_DIR)/4_*.odb $(TOP_DIR)/4_*.sdc
	$(TOP_STAGES) cts
	$(call TOP_TO_DEF,4_cts)

grt-top: cts-top
	rm -f $(TOP_DIR)/5_*.odb $(TOP_DIR)/5_*.sdc
	$(TOP_STAGES) grt

route-top: grt-top
	$(TOP_STAGES) route
	$(call TOP_TO_DEF,5_route)

# Timing ECO on the routed database, with extracted wires at both corners
TOP_FILL_CELLS = $(foreach flavour,L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
  DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
  DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))
# The setup margin covers flat timing, where the port budgets count from the mean arrival over
# the flops of both levels, about 17 ps earlier than over the spine's flops and the slices' views.
# With 2 ps the frame-store write data missed by up to 9.9 ps flat, with 15 ps it met.
TOP_ECO_SETUP_MARGIN ?= 15
TOP_ECO_HOLD_MARGIN ?= 4
# Percent below the slew limit for the nets into scan-enable pins (eco.tcl)
TOP_ECO_SLEW_MARGIN ?= 5
# Hold slack that a hold cell must leave at FF when the ECO gives it a faster delay cell (ps)
TOP_ECO_TRIM_HOLD_MARGIN ?= 10
# Hold uncertainty added at the slices' clock pins while the ECO repairs (ps), as in backend.mk
TOP_SLICE_HOLD_MARGIN ?= 10
# Delay cells for the hold ends that the repairs left (eco.tcl), the fastest first
TOP_ECO_MEND_CELLS = BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L

eco-top: route-top
	cp $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route_before_eco.odb
	TOP_DIR=$(TOP_DIR) TOP_SDC=constraints/tbu_func.sdc FLOW_HOME=$(FLOW_HOME) REPORTS_DIR=$(TOP_DIR)/reports SLICE_VIEWS=$(SLICE_VIEWS) \
	  ECO_SLOW_LIBS="$(TOP_REPAIR_SLOW_LIBS)" ECO_FAST_LIBS="$(TOP_REPAIR_FAST_LIBS)" \
	  RCX_RULES=$(TOP_PLATFORM)/rcx_patterns.rules FILL_CELLS="$(TOP_FILL_CELLS)" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  ECO_TRIM_HOLD_MARGIN=$(TOP_ECO_TRIM_HOLD_MARGIN) CLOCK_TRIM_CELLS="$(TOP_CLOCK_TRIM_CELLS)" \
	  ECO_MEND_CELLS="$(TOP_ECO_MEND_CELLS)" TOP_SLICE_HOLD_MARGIN=$(TOP_SLICE_HOLD_MARGIN) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  $(PNR_CMD) flow/tbu/eco.tcl > $(TOP_DIR)/logs/5_4_eco.log 2>&1
	test -f $(TOP_DIR)/reports/5_eco_drc.rpt && test ! -s $(TOP_DIR)/reports/5_eco_drc.rpt
	$(call TOP_TO_DEF,5_route)

# Last ECO round on sign-off's extraction of both levels (eco_final.tcl)
# Sign-off's extraction reads the spine's mean some ps away from the flow's, so the clock trims and
# the frame-store input windows are set on sign-off's own parasitics of the routed top, with the
# slices' own mean arrivals on sign-off's parasitics of the routed slice.
SIGNOFF ?= signoff
EXTRACTION_JOBS ?= 6
SLICE_EXTRACTION ?= $(SLICE_DIR)/extraction
TOP_EXTRACTION ?= $(TOP_DIR)/extraction
# Cells that a frame-store input's delay cells and port buffer may take, and the narrower side of
# a window under which the first and the second round set them (ps, Frame-store input windows in
# the specification)
TOP_WINDOW_DELAY_CELLS = $(foreach flavour,L SL,BUFx2_ASAP7_75t_$(flavour) HB1xp67_ASAP7_75t_$(flavour) \
  HB2xp67_ASAP7_75t_$(flavour) HB3xp67_ASAP7_75t_$(flavour) HB4xp67_ASAP7_75t_$(flavour))
TOP_WINDOW_PORT_CELLS = $(foreach flavour,L SL,BUFx2_ASAP7_75t_$(flavour) BUFx3_ASAP7_75t_$(flavour) BUFx4f_ASAP7_75t_$(flavour))
TOP_WINDOW_MARGIN ?= 8
TOP_WINDOW_RECHECK ?= 6
# The second round keeps the trims while the larger balance gap lies within the band, or while a
# change would narrow it by less than the gain (ps)
TOP_BALANCE_BAND ?= 3.0
TOP_BALANCE_GAIN ?= 1.0

slice_clock_run = FLOW_HOME=$(FLOW_HOME) SLICE_DIR=$(SLICE_DIR) VIEW_SDC=$(SLICE_VIEWS)/tbu_slice_views.sdc VIEW_CORNER=$(1) \
  VIEW_LIBS="$(call slice_corner_libs,$(2))" CLOCK_SPEF=$(SLICE_EXTRACTION)/signoff/parasitics/$(2).spef \
  CLOCK_FILE=$(SLICE_EXTRACTION)/tbu_slice_$(1).clock $(PNR_CMD) flow/tbu/slice_clock.tcl > $(SLICE_EXTRACTION)/$(1).log 2>&1

$(SLICE_EXTRACTION)/tbu_slice_slow.clock: $(SLICE_DIR)/6_final.def $(SLICE_VIEWS)/tbu_slice.lef flow/tbu/slice_clock.tcl \
  flow/tbu_slice/clock_mean.tcl
	rm -rf $(SLICE_EXTRACTION)
	mkdir -p $(SLICE_EXTRACTION)
	$(SIGNOFF) run signoff/tbu_slice.toml --only parasitics -j $(EXTRACTION_JOBS) --out $(SLICE_EXTRACTION)/signoff \
	  > $(SLICE_EXTRACTION)/signoff.log 2>&1 || { tail -3 $(SLICE_EXTRACTION)/signoff.log; exit 1; }
	$(call slice_clock_run,fast,FF)
	$(call slice_clock_run,slow,SS)

# Each round reads sign-off's extraction of the routed top as it stands. The second round reads the
# first one's routes, and where it changes anything a third extraction reads the result, which
# the log then gives.
top_extraction = rm -rf $(TOP_EXTRACTION)/$(1) && mkdir -p $(TOP_EXTRACTION) && \
  $(SIGNOFF) run signoff/tbu.toml --only parasitics -D layout=$(TOP_DIR)/5_route -j $(EXTRACTION_JOBS) \
  --out $(TOP_EXTRACTION)/$(1) > $(TOP_EXTRACTION)/$(1).log 2>&1 || { tail -3 $(TOP_EXTRACTION)/$(1).log; exit 1; }
eco_final_run = TOP_DIR=$(TOP_DIR) TOP_SDC=constraints/tbu_func.sdc FLOW_HOME=$(FLOW_HOME) REPORTS_DIR=$(TOP_DIR)/reports \
  SLICE_VIEWS=$(SLICE_VIEWS) ECO_SLOW_LIBS="$(TOP_SYNTH_LIBS)" ECO_FAST_LIBS="$(call top_cell_libs,FF) $(SLICE_VIEWS)/tbu_slice_fast.lib" \
  EXTRACTION_DIR=$(TOP_EXTRACTION)/$(1)/parasitics BALANCE_CLOCK_DIR=$(SLICE_EXTRACTION) ECO_FINAL_ROUND=$(1) \
  ECO_FINAL_STEPS="$(2)" ECO_WINDOW_MARGIN=$(3) ECO_BALANCE_BAND=$(TOP_BALANCE_BAND) ECO_BALANCE_GAIN=$(TOP_BALANCE_GAIN) \
  CLOCK_TRIM_CELLS="$(TOP_CLOCK_TRIM_CELLS)" FILL_CELLS="$(TOP_FILL_CELLS)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
  ECO_WINDOW_DELAY_CELLS="$(TOP_WINDOW_DELAY_CELLS)" ECO_WINDOW_PORT_CELLS="$(TOP_WINDOW_PORT_CELLS)" \
  $(PNR_CMD) flow/tbu/eco_final.tcl > $(TOP_DIR)/logs/5_5_eco_final_$(1).log 2>&1

.PHONY: eco-final-top
eco-final-top: NUM_CORES = $(TOP_THREADS)
eco-final-top: eco-top $(SLICE_EXTRACTION)/tbu_slice_slow.clock
	cp $(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route_before_final_eco.odb
	rm -f $(TOP_DIR)/eco_final_*.routed
	$(call top_extraction,1)
	$(call eco_final_run,1,trims windows,$(TOP_WINDOW_MARGIN))
	$(call TOP_TO_DEF,5_route)
	$(call top_extraction,2)
	$(call eco_final_run,2,trims windows,$(TOP_WINDOW_RECHECK))
	if [ -f $(TOP_DIR)/eco_final_2.routed ]; then \
	  $(call TOP_TO_DEF,5_route) && $(call top_extraction,3) && $(call eco_final_run,3,,0); \
	fi

final-top: eco-final-top
	rm -f $(TOP_DIR)/6_*
	$(TOP_STAGES) finish

# Picture of the routed top
image-top:
	TOP_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen IMAGE_STAGE=6_final \
	  $(VIEW_CMD) flow/tbu/image.tcl > $(TOP_DIR)/logs/6_final_image.log 2>&1

# Clock arrivals across both levels at SS, and slack at SS and FF, of a stage (TOP_STAGE, default
# the final one)
TOP_STAGE ?= 6_final

report-top:
	TOP_DIR=$(TOP_DIR) TOP_STAGE=$(TOP_STAGE) FLOW_HOME=$(FLOW_HOME) TOP_SLOW_LIBS="$(TOP_SYNTH_LIBS)" \
	  TOP_FAST_LIBS="$(call top_cell_libs,FF) $(SLICE_VIEWS)/tbu_slice_fast.lib" \
	  $(PNR_CMD) flow/tbu/report_clock.tcl > $(TOP_DIR)/reports/$(TOP_STAGE)_clock.rpt 2>&1

# Sign-off's feed points on the M9 straps, written from the power grid of the floorplan
POWER_SOURCES_FILE ?= signoff/tbu_power.toml

power-sources:
	TOP_DB=$(TOP_DIR)/2_floorplan.odb POWER_SOURCES=$(POWER_SOURCES_FILE) \
	  $(PNR_CMD) flow/tbu/power_sources.tcl > $(TOP_DIR)/logs/power_sources.log 2>&1

# Floorplan rules, don't-use cells among them, on the placed design of each level
CHECK_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PLATFORM)/lef/fakeram_256x64.lef \
  $(TOP_PLATFORM)/lef/fakeram_256x128.lef
CHECK_TOP_DEF ?= $(TOP_DIR)/3_place.def
CHECK_SLICE_DEF ?= $(SLICE_DIR)/3_place.def

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-top:
	CHECK_LEVEL=tbu CHECK_DEF=$(CHECK_TOP_DEF) CHECK_LEFS="$(CHECK_LEFS) $(SLICE_VIEWS)/tbu_slice.lef" \
	  CHECK_CONFIG=$(TOP_CONFIG) CHECK_DONT_USE="$(TOP_DONT_USE)" $(PNR_CMD) scripts/check_floorplan.tcl

check-floorplan-slice:
	CHECK_LEVEL=tbu_slice CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_CONFIG=$(SLICE_CONFIG) CHECK_DONT_USE="$(SLICE_DONT_USE)" $(PNR_CMD) scripts/check_floorplan.tcl

# Don't-use cells in the final layout of each level, the cell rule of the floorplan rules alone
CHECK_TOP_FINAL ?= $(TOP_DIR)/6_final.def
CHECK_SLICE_FINAL ?= $(SLICE_DIR)/6_final.def

check-dont-use: check-dont-use-slice check-dont-use-top

check-dont-use-top:
	CHECK_LEVEL=tbu CHECK_RULES=cells CHECK_DEF=$(CHECK_TOP_FINAL) CHECK_LEFS="$(CHECK_LEFS) $(SLICE_VIEWS)/tbu_slice.lef" \
	  CHECK_CONFIG=$(TOP_CONFIG) CHECK_DONT_USE="$(TOP_DONT_USE)" $(PNR_CMD) scripts/check_floorplan.tcl

check-dont-use-slice:
	CHECK_LEVEL=tbu_slice CHECK_RULES=cells CHECK_DEF=$(CHECK_SLICE_FINAL) CHECK_LEFS="$(CHECK_LEFS)" \
	  CHECK_CONFIG=$(SLICE_CONFIG) CHECK_DONT_USE="$(SLICE_DONT_USE)" $(PNR_CMD) scripts/check_floorplan.tcl

# Slice flow through placement, from the repository root

ifndef SYNTH_CMD
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow
SLICE_THREADS ?= 8
SLICE_DIR ?= build/tbu_slice
SLICE_CONFIG = flow/tbu_slice/config.mk
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LIB_DIR = $(SLICE_PLATFORM)/lib/NLDM
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tbu_slice.json"))["files"]))')

# Slow-corner libraries for synthesis; the macros' views, in ns, come after the cells' views, in ps
SLICE_SYNTH_LIBS = $(foreach flavour,LVT SLVT, \
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(SLICE_LIB_DIR)/fakeram_256x64.lib $(SLICE_LIB_DIR)/fakeram_256x128.lib

# Cells that layout must not add. The platform sets this list itself, so it goes on make's command line.
# Every weak xp cell is barred except the HB hold buffers, the kit's delay cells, which the
# platform's *xp* pattern bars only by their name. Without them hold repair builds its delays
# from BUF cells, which took the top's hold cells from 6.8% to 7.3% of cell area.
SLICE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* H?xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

SLICE_STAGES = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(SLICE_DIR) \
  RESULTS_DIR=$(SLICE_DIR) LOG_DIR=$(SLICE_DIR)/logs REPORTS_DIR=$(SLICE_DIR)/reports \
  OBJECTS_DIR=$(SLICE_DIR)/objects NUM_CORES=$(SLICE_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  -o $(SLICE_DIR)/1_2_yosys.v -o $(SLICE_DIR)/1_2_yosys.sdc

SLICE_TO_DEF = ODB_FILE=$(SLICE_DIR)/$(1).odb DEF_FILE=$(SLICE_DIR)/$(1).def \
  $(PNR_CMD) $(FLOW_HOME)/scripts/write_def.tcl > $(SLICE_DIR)/logs/$(1)_def.log 2>&1

SLICE_UTILIZATION = SLICE_DIR=$(SLICE_DIR) SLICE_STAGE=$(1) \
  $(PNR_CMD) flow/tbu_slice/report_utilization.tcl > $(SLICE_DIR)/reports/$(1)_utilization.rpt 2>&1

.PHONY: synth-slice floorplan-slice place-slice
synth-slice floorplan-slice place-slice: NUM_CORES = $(SLICE_THREADS)

# The level registers and their skid copies load on the merge's lvl_ready, which comes late.
# They keep a multiplexer on the enable: a clock gate would check the ready against its own,
# earlier clock and leave the slice too little of its share.
SLICE_UNGATED = u_writeback.lvl_data* u_writeback.lvl_skid_data*

synth-slice: $(SLICE_DIR)/1_2_yosys.v

$(SLICE_DIR)/1_2_yosys.v: $(SLICE_RTL) constraints/tbu_slice_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(SLICE_DIR)/logs $(SLICE_DIR)/reports
	SYNTH_TOP=tbu_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=constraints/tbu_slice_func.sdc \
	  SYNTH_LIBS="$(SLICE_SYNTH_LIBS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SLICE_DIR)/reports \
	  SYNTH_EFFORT=medium NUM_CORES=$(SLICE_THREADS) TMPDIR=/tmp \
	  SYNTH_STAGES=$(SLICE_DIR)/1_2_hints SYNTH_HINTS=$(SLICE_DIR)/1_2_hints SYNTH_UNGATED="$(SLICE_UNGATED)" \
	  $(SYNTH_CMD) > $(SLICE_DIR)/logs/1_2_synth.log 2>&1
	cp constraints/tbu_slice_func.sdc $(SLICE_DIR)/1_2_yosys.sdc

# The stages take the netlist as given, so a newer netlist must clear the database read from it.
floorplan-slice: $(SLICE_DIR)/1_2_yosys.v
	if [ $(SLICE_DIR)/1_synth.odb -ot $(SLICE_DIR)/1_2_yosys.v ]; then rm -f $(SLICE_DIR)/1_synth.odb; fi
	$(SLICE_STAGES) floorplan
	$(call SLICE_TO_DEF,2_floorplan)
	$(call SLICE_UTILIZATION,2_floorplan)

place-slice: floorplan-slice
	$(SLICE_STAGES) place
	$(call SLICE_TO_DEF,3_place)
	$(call SLICE_UTILIZATION,3_place)
	SLICE_DIR=$(SLICE_DIR) SLICE_SLOW_LIBS="$(SLICE_SYNTH_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_CMD) flow/tbu_slice/report_place.tcl > $(SLICE_DIR)/reports/3_place_timing.rpt 2>&1
	SLICE_DIR=$(SLICE_DIR) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEW_CMD) flow/tbu_slice/image.tcl > $(SLICE_DIR)/logs/3_place_image.log 2>&1

# Clock tree, routing and finishing
# Each target runs its stages anew, since the stock flow does not see changes to the hooks.
.PHONY: cts-slice grt-slice route-slice final-slice gds-slice views-slice report-slice image-slice
cts-slice grt-slice route-slice final-slice gds-slice views-slice report-slice image-slice: NUM_CORES = $(SLICE_THREADS)

cts-slice: place-slice
	rm -f $(SLICE_DIR)/4_*.odb $(SLICE_DIR)/4_*.sdc
	$(SLICE_STAGES) cts
	$(call SLICE_TO_DEF,4_cts)

grt-slice: cts-slice
	rm -f $(SLICE_DIR)/5_*.odb $(SLICE_DIR)/5_*.sdc
	$(SLICE_STAGES) grt

route-slice: grt-slice
	$(SLICE_STAGES) route
	$(call SLICE_TO_DEF,5_route)

final-slice: route-slice
	rm -f $(SLICE_DIR)/6_*
	$(SLICE_STAGES) finish

gds-slice: final-slice

# Cell libraries of one corner (SS, TT or FF) in the flavours that the flow uses, macros last
slice_corner_libs = $(foreach flavour,LVT SLVT, \
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
  $(SLICE_LIB_DIR)/fakeram_256x64.lib $(SLICE_LIB_DIR)/fakeram_256x128.lib

# Views of the routed slice: the abstract and one Liberty view a corner, each in its own session,
# from the constraints without set_driving_cell
SLICE_FINAL_VIEWS = $(SLICE_DIR)/views
SLICE_VIEW_RUN = FLOW_HOME=$(FLOW_HOME) SLICE_DIR=$(SLICE_DIR) SLICE_VIEWS_DIR=$(SLICE_FINAL_VIEWS) \
  VIEW_SDC=$(SLICE_FINAL_VIEWS)/tbu_slice_views.sdc

views-slice:
	mkdir -p $(SLICE_FINAL_VIEWS)
	grep -v '^set_driving_cell' constraints/tbu_slice_func.sdc > $(SLICE_FINAL_VIEWS)/tbu_slice_views.sdc
	$(SLICE_VIEW_RUN) VIEW_CORNER=fast VIEW_LIBS="$(call slice_corner_libs,FF)" \
	  $(PNR_CMD) flow/tbu_slice/views.tcl > $(SLICE_FINAL_VIEWS)/fast.log 2>&1
	$(SLICE_VIEW_RUN) VIEW_CORNER=typical VIEW_LIBS="$(call slice_corner_libs,TT)" \
	  $(PNR_CMD) flow/tbu_slice/views.tcl > $(SLICE_FINAL_VIEWS)/typical.log 2>&1
	$(SLICE_VIEW_RUN) VIEW_CORNER=slow VIEW_LIBS="$(call slice_corner_libs,SS)" \
	  $(PNR_CMD) flow/tbu_slice/views.tcl > $(SLICE_FINAL_VIEWS)/slow.log 2>&1

# Clock tree, slack and cell mix of a stage (SLICE_STAGE, default the final one) at both corners
SLICE_STAGE ?= 6_final
SLICE_REPORT_RUN = FLOW_HOME=$(FLOW_HOME) SLICE_DIR=$(SLICE_DIR) SLICE_STAGE=$(SLICE_STAGE) \
  SLICE_SDC=constraints/tbu_slice_func.sdc

report-slice:
	$(SLICE_REPORT_RUN) SLICE_CORNER=slow SLICE_CORNER_LIBS="$(call slice_corner_libs,SS)" \
	  $(PNR_CMD) flow/tbu_slice/report_backend.tcl > $(SLICE_DIR)/reports/$(SLICE_STAGE)_backend_slow.rpt 2>&1
	$(SLICE_REPORT_RUN) SLICE_CORNER=fast SLICE_CORNER_LIBS="$(call slice_corner_libs,FF)" \
	  $(PNR_CMD) flow/tbu_slice/report_backend.tcl > $(SLICE_DIR)/reports/$(SLICE_STAGE)_backend_fast.rpt 2>&1

# Picture of the routed slice
image-slice:
	SLICE_DIR=$(SLICE_DIR) SLICE_STAGE=6_final FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  $(VIEW_CMD) flow/tbu_slice/image.tcl > $(SLICE_DIR)/logs/6_final_image.log 2>&1

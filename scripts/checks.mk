# The project's own checks beside sign-off, from the repository root

ifndef SIM_CMD
include tools/tools.mk
endif

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CHECK_SLICE_DIR ?= build/tbu_slice
CHECK_TOP_DIR ?= build/tbu

# Views of the kit, the SRAMs and the slice
CHECK_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SRAM_LEFS = $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_LEF_DIR)/fakeram_256x128.lef
CHECK_SLICE_LEF = $(CHECK_SLICE_DIR)/views/tbu_slice.lef
CHECK_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

# Layouts that the checks read
SLVT_SLICE_DESIGN ?= $(CHECK_SLICE_DIR)/6_final.def
SLVT_TOP_DESIGN ?= $(CHECK_TOP_DIR)/6_final.def
HOLD_SLICE_FINAL ?= $(CHECK_SLICE_DIR)/6_final.def
HOLD_TOP_FINAL ?= $(CHECK_TOP_DIR)/6_final.def
UTILIZATION_SLICE_DESIGN ?= $(CHECK_SLICE_DIR)/2_floorplan.def
SCAN_SLICE_LAYOUT ?= $(CHECK_SLICE_DIR)/6_final.odb
SCAN_SLICE_CHAINS ?= $(CHECK_SLICE_DIR)/scan_chains.txt
SCAN_TOP_LAYOUT ?= $(CHECK_TOP_DIR)/6_final.odb
SCAN_TOP_CHAINS ?= $(CHECK_TOP_DIR)/scan_chains.txt
IR_SLICE_REPORT ?= build/signoff/tbu_slice/report.json
IR_TOP_REPORT ?= build/signoff/tbu/report.json

.PHONY: checks reset-x reset-x-slice reset-x-top slvt-share slvt-share-slice slvt-share-top \
  hold-buffer-area hold-buffer-area-slice hold-buffer-area-top slice-utilization scan-shift scan-shift-slice scan-shift-top \
  ir-split

checks: reset-x slvt-share hold-buffer-area slice-utilization scan-shift

# Four-state reset check
reset-x: reset-x-slice reset-x-top

reset-x-slice:
	$(PYTHON) scripts/reset_x.py tbu_slice --sim "$(SIM_CMD)" --work $(CHECKS_DIR)/reset_x

reset-x-top:
	$(PYTHON) scripts/reset_x.py tbu --sim "$(SIM_CMD)" --work $(CHECKS_DIR)/reset_x

# Vt mix
slvt-share: slvt-share-slice slvt-share-top

slvt-share-slice:
	$(PYTHON) scripts/slvt_share.py $(SLVT_SLICE_DESIGN)

slvt-share-top:
	$(PYTHON) scripts/slvt_share.py $(SLVT_TOP_DESIGN)

# Hold buffers against cell area, each level on its own
# Every step that adds hold cells lists them, and each list of a level is named here. The setup
# repair after the clock tree adds hold cells too, and the repair at global route fixes setup and
# hold in one call, so their lists are counted as mixed. Delay cells in no list count as well, so
# the share judged is an upper bound.
HOLD_SLICE_LISTS ?= $(addprefix $(CHECK_SLICE_DIR)/hold_cells/,cts_hold.txt)
HOLD_SLICE_MIXED_LISTS ?= $(addprefix $(CHECK_SLICE_DIR)/hold_cells/,cts_setup.txt grt_repair_1.txt)
HOLD_TOP_LISTS ?= $(addprefix $(CHECK_TOP_DIR)/hold_cells/,cts_port_hold.txt cts_hold.txt eco_hold_1.txt \
  eco_hold_2.txt eco_mend_hold.txt eco_final_1.txt eco_final_2.txt)
HOLD_TOP_MIXED_LISTS ?= $(addprefix $(CHECK_TOP_DIR)/hold_cells/,cts_setup.txt grt_repair_1.txt)

hold-buffer-area: hold-buffer-area-slice hold-buffer-area-top

hold-buffer-area-slice:
	$(PYTHON) scripts/hold_buffer_area.py $(HOLD_SLICE_FINAL) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) \
	  --hold-lists $(HOLD_SLICE_LISTS) --mixed-lists $(HOLD_SLICE_MIXED_LISTS)

hold-buffer-area-top:
	$(PYTHON) scripts/hold_buffer_area.py $(HOLD_TOP_FINAL) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) \
	  $(CHECK_SLICE_LEF) --hold-lists $(HOLD_TOP_LISTS) --mixed-lists $(HOLD_TOP_MIXED_LISTS)

# Slice utilization at the floorplan
slice-utilization:
	$(PYTHON) scripts/slice_utilization.py $(UTILIZATION_SLICE_DESIGN) $(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) \
	  --config flow/tbu_slice/config.mk

# Scan shift
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: NUM_CORES = $(CHECKS_THREADS)
scan-shift-slice:
	mkdir -p $(CHECKS_DIR)/scan_shift/tbu_slice
	NETLIST_LAYOUT=$(SCAN_SLICE_LAYOUT) NETLIST_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)" \
	  NETLIST_PHYSICAL_CELLS="$(CHECK_PHYSICAL_CELLS)" NETLIST_FILE=$(CHECKS_DIR)/scan_shift/tbu_slice/netlist.v \
	  $(PNR_CMD) scripts/write_netlist.tcl > $(CHECKS_DIR)/scan_shift/tbu_slice/netlist.log 2>&1
	$(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_shift/tbu_slice/netlist.v --sim "$(SIM_CMD)" \
	  --cell-models $(CHECK_CELL_MODELS) --chains $(SCAN_SLICE_CHAINS) --work $(CHECKS_DIR)/scan_shift

# The top's chains run through the slices' own, so the routed slice's netlist goes in beside the
# top's, and each slice chain is expected to be as long as the slice's table gives.
scan-shift-top: NUM_CORES = $(CHECKS_THREADS)
scan-shift-top:
	mkdir -p $(CHECKS_DIR)/scan_shift/tbu
	NETLIST_LAYOUT=$(SCAN_SLICE_LAYOUT) NETLIST_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS)" \
	  NETLIST_PHYSICAL_CELLS="$(CHECK_PHYSICAL_CELLS)" NETLIST_FILE=$(CHECKS_DIR)/scan_shift/tbu/tbu_slice.v \
	  $(PNR_CMD) scripts/write_netlist.tcl > $(CHECKS_DIR)/scan_shift/tbu/tbu_slice.log 2>&1
	NETLIST_LAYOUT=$(SCAN_TOP_LAYOUT) NETLIST_LEFS="$(CHECK_CELL_LEFS) $(CHECK_SRAM_LEFS) $(CHECK_SLICE_LEF)" \
	  NETLIST_PHYSICAL_CELLS="$(CHECK_PHYSICAL_CELLS)" NETLIST_FILE=$(CHECKS_DIR)/scan_shift/tbu/netlist.v \
	  $(PNR_CMD) scripts/write_netlist.tcl > $(CHECKS_DIR)/scan_shift/tbu/netlist.log 2>&1
	$(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_shift/tbu/netlist.v --sim "$(SIM_CMD)" \
	  --cell-models $(CHECK_CELL_MODELS) --chains $(SCAN_TOP_CHAINS) \
	  --block $(CHECKS_DIR)/scan_shift/tbu/tbu_slice.v --block-chains $(SCAN_SLICE_CHAINS) --work $(CHECKS_DIR)/scan_shift

# IR drop of both levels against their shares, from the two sign-off reports
ir-split:
	$(PYTHON) scripts/ir_split.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT)

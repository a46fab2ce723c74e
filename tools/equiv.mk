# Equivalence of each level's last netlist with its RTL, for the top Makefile

ifndef SYNTH_CMD
include tools/tools.mk
endif

EQUIV_THREADS ?= 4
EQUIV_DIR ?= build/equiv
EQUIV_BUDGET_S ?= 1800
EQUIV_MEMORY_GB ?= 16
EQUIV_JOB = python3 tools/equiv_job.py
EQUIV_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
design_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(1)"))["clocks"]))')

EQUIV_LIBS = $(foreach flavour,LVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# Claims of both levels
# Registers are free because the RTL reads six-entry arrays with three-bit indices, which is x
# past the end, and only golden_x dont_care lets the netlist's choice pass there; that key
# needs free registers. The synthesis hints ask for clock gates as enables.
EQUIV_SETTINGS = mode=replace coarse_cells=true golden_x=dont_care clock_gates=as_enables
EQUIV_CONSTANTS = scan_en=0 test_mode=0

# Slice
SLICE_DIR ?= build/tbu_slice
EQUIV_SLICE_DIR = $(EQUIV_DIR)/slice
EQUIV_SLICE_TOP = tbu_slice
EQUIV_SLICE_DB ?= $(SLICE_DIR)/3_place.odb
EQUIV_SLICE_HINTS ?= $(SLICE_DIR)/1_2_hints
EQUIV_SLICE_RTL ?= $(call design_files,designs/tbu_slice.json)
EQUIV_SLICE_CLOCKS ?= $(call design_clocks,designs/tbu_slice.json)
EQUIV_SLICE_REF_OPTIONS =
EQUIV_SLICE_SETTINGS = $(EQUIV_SETTINGS)

# Top
# The slices are boxes compared at their pins, as each is proved at its own level. With two
# clocks the control rule is off, so glitches and crossings are left to other checks.
TOP_DIR ?= build/tbu
EQUIV_TOP_DIR = $(EQUIV_DIR)/top
EQUIV_TOP_TOP = tbu
EQUIV_TOP_DB ?= $(TOP_DIR)/3_place.odb
EQUIV_TOP_HINTS ?= $(TOP_DIR)/1_2_hints
EQUIV_TOP_RTL ?= $(call design_files,designs/tbu.json)
EQUIV_TOP_CLOCKS ?= $(call design_clocks,designs/tbu.json)
EQUIV_TOP_REF_OPTIONS = --blackbox tbu_slice
EQUIV_TOP_SETTINGS = $(EQUIV_SETTINGS) control_rule=off
# Without a reset the checker finds no relation between the spine's registers, since the
# candidate may start where the golden cannot. Both resets are held for 20 ticks, longer than
# their minimum lengths.
EQUIV_TOP_RESET = --reset hresetn=0 rst_core_n=0 --reset-cycles 20

# One level: the reference from the RTL, the candidate from the layout, then the proof.
# The scan outputs leave both designs. Until the chains are stitched every SI pin is open,
# and the checker refuses an open input, so the candidate's open SI pins are tied low; with
# scan_en held low no flop reads them. Only exit 0 passes, and 2 (no answer) fails.
define equiv_level
	rm -rf $(EQUIV_$(1)_DIR)/in
	mkdir -p $(EQUIV_$(1)_DIR)/in
	$(SYNTH_EXE) ref --top $(EQUIV_$(1)_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_$(1)_REF_OPTIONS) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_$(1)_DIR)/in/ref.findings \
	  -o $(EQUIV_$(1)_DIR)/in/ref.v $(EQUIV_$(1)_RTL) > $(EQUIV_$(1)_DIR)/ref.log 2>&1
	EQUIV_DB=$(EQUIV_$(1)_DB) EQUIV_NETLIST=$(EQUIV_$(1)_DIR)/in/placed.v \
	  EQUIV_PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" \
	  $(PNR_CMD) tools/equiv_netlist.tcl > $(EQUIV_$(1)_DIR)/netlist.log 2>&1
	$(EQUIV_JOB) netlist $(EQUIV_$(1)_DIR)/in/placed.v $(EQUIV_$(1)_DIR)/in/net.v \
	  --remove-port scan_out --tie-open 'SDFH*:SI'
	$(EQUIV_JOB) job --work $(EQUIV_$(1)_DIR) --top $(EQUIV_$(1)_TOP) \
	  --golden $(EQUIV_$(1)_DIR)/in/ref.v $(EQUIV_$(1)_DIR)/in/ref.v.boxes \
	  --candidate $(EQUIV_$(1)_DIR)/in/net.v $(EQUIV_$(1)_DIR)/in/ref.v.boxes \
	  --lib $(EQUIV_LIBS) --clock $(EQUIV_$(1)_CLOCKS) --constant $(EQUIV_CONSTANTS) \
	  --set $(EQUIV_$(1)_SETTINGS) --hints $(EQUIV_$(1)_HINTS) $(EQUIV_$(1)_RESET) \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) --memory $(EQUIV_MEMORY_GB)
	cd "$$(realpath $(EQUIV_$(1)_DIR))" && { time $(EQUIV_CMD) job.yaml > eqcheck.out 2>&1; } 2> time.txt; \
	  status=$$?; grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; grep real time.txt; exit $$status
endef

.PHONY: equiv equiv-slice equiv-top
equiv-slice equiv-top: NUM_CORES = $(EQUIV_THREADS)

equiv: equiv-slice equiv-top

equiv-slice:
	$(call equiv_level,SLICE)

equiv-top:
	$(call equiv_level,TOP)

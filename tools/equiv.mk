# Equivalence of each level's last netlist with its RTL, for the top Makefile

ifndef SYNTH_CMD
include tools/tools.mk
endif

EQUIV_THREADS ?= 4
EQUIV_DIR ?= build/equiv
EQUIV_BUDGET_S ?= 600
EQUIV_MEMORY_GB ?= 16
EQUIV_JOB = python3 tools/equiv_job.py
EQUIV_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
design_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(1)"))["clocks"]))')

# The last database of a level's flow: the routed one, unless a newer placement has replaced it
level_dbs = $(wildcard $(1)/6_final.odb $(1)/3_place.odb)
last_db = $(firstword $(if $(call level_dbs,$(1)),$(shell ls -t $(call level_dbs,$(1)))) $(1)/3_place.odb)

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
EQUIV_SLICE_DB ?= $(call last_db,$(SLICE_DIR))
EQUIV_SLICE_HINTS ?= $(SLICE_DIR)/1_2_hints
EQUIV_SLICE_RTL ?= $(call design_files,designs/tbu_slice.json)
EQUIV_SLICE_CLOCKS ?= $(call design_clocks,designs/tbu_slice.json)
EQUIV_SLICE_REF_OPTIONS =
EQUIV_SLICE_SETTINGS = $(EQUIV_SETTINGS)

# Top
# The slices are boxes compared at their pins, as each is proved at its own level. The top was
# synthesized against the slice's Liberty view, and its hints name tbu_slice as a cell of that
# view, so both designs take the box from the same view instead of the reference's box file.
# The checker would refuse a box defined in both. With two clocks the control rule is off, so
# glitches and crossings are left to other checks.
TOP_DIR ?= build/tbu
SLICE_VIEWS ?= $(SLICE_DIR)/views
EQUIV_TOP_DIR = $(EQUIV_DIR)/top
EQUIV_TOP_TOP = tbu
EQUIV_TOP_DB ?= $(call last_db,$(TOP_DIR))
EQUIV_TOP_HINTS ?= $(TOP_DIR)/1_2_hints
EQUIV_TOP_RTL ?= $(call design_files,designs/tbu.json)
EQUIV_TOP_CLOCKS ?= $(call design_clocks,designs/tbu.json)
EQUIV_TOP_REF_OPTIONS = --blackbox tbu_slice
EQUIV_TOP_VIEWS ?= $(SLICE_VIEWS)/tbu_slice_slow.lib
EQUIV_TOP_SETTINGS = $(EQUIV_SETTINGS) control_rule=off

# One level: the reference from the RTL, the candidate from the layout, then the proof.
# The scan outputs leave both designs. Where a level's chains are not stitched its SI pins are
# open, and the checker refuses an open input, so the candidate's open SI pins are tied low; with
# scan_en held low no flop reads them. A box taken from a Liberty view must have exactly the
# pins of the RTL, since the checker leaves a pin that only the view has unconnected and
# unchecked. EQUIV_<level>_EDIT changes cells of the candidate (--swap-cell INSTANCE=CELL), to
# see the proof fail on a wrong netlist. Only exit 0 passes, and 2 (no answer) fails.
equiv_boxes = $(if $(EQUIV_$(1)_VIEWS),,$(EQUIV_$(1)_DIR)/in/ref.v.boxes)

define equiv_level
	rm -rf $(EQUIV_$(1)_DIR)/in
	mkdir -p $(EQUIV_$(1)_DIR)/in
	$(SYNTH_EXE) ref --top $(EQUIV_$(1)_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_$(1)_REF_OPTIONS) \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(EQUIV_$(1)_DIR)/in/ref.findings \
	  -o $(EQUIV_$(1)_DIR)/in/ref.v $(EQUIV_$(1)_RTL) > $(EQUIV_$(1)_DIR)/ref.log 2>&1
	$(if $(EQUIV_$(1)_VIEWS),$(EQUIV_JOB) views $(EQUIV_$(1)_DIR)/in/ref.v.boxes $(EQUIV_$(1)_VIEWS))
	EQUIV_DB=$(EQUIV_$(1)_DB) EQUIV_NETLIST=$(EQUIV_$(1)_DIR)/in/placed.v \
	  EQUIV_PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" \
	  $(PNR_CMD) tools/equiv_netlist.tcl > $(EQUIV_$(1)_DIR)/netlist.log 2>&1
	grep '^read ' $(EQUIV_$(1)_DIR)/netlist.log
	$(EQUIV_JOB) netlist $(EQUIV_$(1)_DIR)/in/placed.v $(EQUIV_$(1)_DIR)/in/net.v \
	  --remove-port scan_out --tie-open 'SDFH*:SI' $(EQUIV_$(1)_EDIT)
	$(EQUIV_JOB) job --work $(EQUIV_$(1)_DIR) --top $(EQUIV_$(1)_TOP) \
	  --golden $(EQUIV_$(1)_DIR)/in/ref.v $(call equiv_boxes,$(1)) \
	  --candidate $(EQUIV_$(1)_DIR)/in/net.v $(call equiv_boxes,$(1)) \
	  --lib $(EQUIV_LIBS) $(EQUIV_$(1)_VIEWS) --clock $(EQUIV_$(1)_CLOCKS) --constant $(EQUIV_CONSTANTS) \
	  --set $(EQUIV_$(1)_SETTINGS) --hints $(EQUIV_$(1)_HINTS) \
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

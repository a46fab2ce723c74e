# TBU: RTL to GDS in ASAP7
#
#   make cases       regenerate tests/cases from the reference model
#   make model-test  self-tests of the reference model
#   make model       Murphi models of the slot protocol (outside CI)
#   make proofs      formal proofs of the hint queue and of two mutants (outside CI)
#   make ci          what CI runs on every landing
#   make signoff     every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3

include tools/tools.mk
include flow/tbu_slice/flow.mk
-include flow/tbu/flow.mk
include model/murphi/model.mk
include formal/formal.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/timing.mk

.PHONY: cases model-test lock ci signoff

# Reference model
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

lock:
	signoff lock

# CI
# Function checks of both levels, the flow of both levels to GDS, the early
# sign-off run on each placed layout, the floorplan rules, no don't-use cell in
# either final layout, flow slack at placement and on the routed layouts against
# signoff/pending, clean routes at both levels with sign-off's layout checks on
# the slice, and equivalence of each level's routed netlist.
CI_OUT ?= build/ci
CI_JOBS ?= 4
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_LAYOUT ?= placement,macros,grid,routing

.PHONY: ci ci-cases ci-function ci-flow ci-early ci-slack ci-layout
ci: lock model-test ci-cases ci-function ci-flow ci-early check-floorplan check-dont-use ci-slack ci-layout equiv

ci-cases:
	$(PYTHON) model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

ci-function:
	signoff run signoff/tbu_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-function
	signoff run signoff/tbu.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tbu-function

ci-flow: final-slice views-slice final-top

ci-early:
	signoff run signoff/tbu_slice.toml --early $(SLICE_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-early
	signoff run signoff/tbu.toml --early $(TOP_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu-early

ci-slack: report-slice report-top
	$(PYTHON) scripts/check_flow_slack.py tbu_slice place $(SLICE_DIR)/reports/3_place_timing.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu place $(TOP_DIR)/reports/3_place_timing.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu_slice final $(SLICE_DIR)/reports/6_final_backend_slow.rpt \
	  $(SLICE_DIR)/reports/6_final_backend_fast.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu final $(TOP_DIR)/reports/6_final_clock.rpt

# The router's own report lists each violation that it left, so an empty report is a clean route,
# and every net of two pins or more must have a wire. Sign-off's layout checks run on the slice
# here; at the top they hold the whole routed layout in one process (over 40 GB), more than CI
# can spare beside its other work, so they run in make signoff only.
# The top's feed points are generated from its floorplan and committed, so they must match the
# floorplan just built.
ci-layout: NUM_CORES = $(CI_JOBS)
ci-layout:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory power-sources POWER_SOURCES_FILE=$(CI_OUT)/tbu_power.toml
	diff -q $(CI_OUT)/tbu_power.toml signoff/tbu_power.toml
	test -f $(SLICE_DIR)/reports/5_route_drc.rpt && test ! -s $(SLICE_DIR)/reports/5_route_drc.rpt
	test -f $(TOP_DIR)/reports/5_route_drc.rpt && test ! -s $(TOP_DIR)/reports/5_route_drc.rpt
	ROUTED_DB=$(SLICE_DIR)/6_final.odb $(PNR_CMD) scripts/check_routed.tcl
	ROUTED_DB=$(TOP_DIR)/6_final.odb $(PNR_CMD) scripts/check_routed.tcl
	signoff run signoff/tbu_slice.toml --only $(CI_LAYOUT) -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-layout

# Sign-off
# Every level from a clean checkout to GDS, the whole sign-off run of each,
# and the project's own checks. It runs outside CI, and its failures are the
# next work.
# The top's run holds its routed layout in one process of over 40 GB. Its DRC windows take about
# 0.5 GB a job, and at two jobs the deck alone ran for hours, so it runs eight with swap beside it.
SIGNOFF_SLICE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top handoff
signoff: signoff-slice signoff-top

signoff-slice: final-slice
	signoff run signoff/tbu_slice.toml -j $(SIGNOFF_SLICE_JOBS)
	$(MAKE) --no-print-directory reset-x-slice slvt-share-slice hold-buffer-area-slice slice-utilization scan-shift-slice \
	  check-dont-use-slice

signoff-top: views-slice final-top
	signoff run signoff/tbu.toml -j $(SIGNOFF_TOP_JOBS)
	$(MAKE) --no-print-directory reset-x-top slvt-share-top hold-buffer-area-top clock-tree flat-timing scan-shift-top \
	  check-dont-use-top
	$(PYTHON) scripts/ir_split.py --slice build/signoff/tbu_slice/report.json --top build/signoff/tbu/report.json

# Hand-off views
# GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the slice, whose
# functional SDC holds its port budgets, and the top's GDS, netlist, SPEF and
# SDC, with the H-tree script and a short timing report: the top's slack and
# clock arrivals at both corners and flat timing across both levels.
HANDOFF_DIR ?= build/handoff

handoff: report-top flat-timing
	mkdir -p $(HANDOFF_DIR)/tbu_slice $(HANDOFF_DIR)/tbu
	cp $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef $(HANDOFF_DIR)/tbu_slice/
	cp $(SLICE_DIR)/views/tbu_slice.lef $(SLICE_DIR)/views/tbu_slice_slow.lib $(SLICE_DIR)/views/tbu_slice_typical.lib \
	  $(SLICE_DIR)/views/tbu_slice_fast.lib $(HANDOFF_DIR)/tbu_slice/
	cp constraints/tbu_slice_func.sdc constraints/tbu_slice_shift.sdc $(HANDOFF_DIR)/tbu_slice/
	cp $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/tbu/
	cp constraints/tbu_func.sdc constraints/tbu_shift.sdc flow/tbu/htree.tcl $(HANDOFF_DIR)/tbu/
	cp $(TOP_DIR)/reports/6_final_clock.rpt $(TIMING_DIR)/flat_timing_slow.rpt $(TIMING_DIR)/flat_timing_fast.rpt \
	  $(HANDOFF_DIR)/tbu/

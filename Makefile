# TBU: RTL to GDS in ASAP7
#
#   make cases       regenerate tests/cases from the reference model
#   make model-test  self-tests of the reference model
#   make model       Murphi models of the slot protocol (outside CI)
#   make proofs      formal proofs of the hint queue and of three mutants (outside CI)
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
# The function checks read only the sources, so they run beside the flow, and the checks of a
# level's layout start once that level's flow has finished. make runs CI_PARALLEL recipes at a
# time, each at its own job count. The flow runs its stages one at a time, as it does alone, and
# the layout checks run in make calls of their own, so that they read the files the flow has just
# written.
CI_OUT ?= build/ci
CI_PARALLEL ?= 4
CI_JOBS ?= 4
CI_TOP_FUNCTION_JOBS ?= 6
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_LAYOUT ?= placement,macros,grid,routing
CI_MAKE = $(MAKE) --no-print-directory

.PHONY: ci ci-all ci-sources ci-cases ci-function-slice ci-function-top ci-flow-slice ci-flow-top \
  ci-early-slice ci-early-top ci-floorplan-slice ci-floorplan-top ci-slack-slice ci-slack-top \
  ci-route-slice ci-route-top ci-equiv-slice ci-equiv-top
ci:
	$(CI_MAKE) -j $(CI_PARALLEL) --output-sync=recurse ci-all

ci-all: ci-function-top ci-function-slice ci-flow-top ci-early-top ci-floorplan-top ci-slack-top \
  ci-route-top ci-equiv-top ci-route-slice ci-early-slice ci-floorplan-slice ci-slack-slice ci-equiv-slice

# Sources
ci-sources: lock model-test ci-cases

ci-cases:
	$(PYTHON) model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Function
ci-function-slice: ci-sources
	signoff run signoff/tbu_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-function

ci-function-top: ci-sources
	signoff run signoff/tbu.toml --only $(CI_FUNCTION) -j $(CI_TOP_FUNCTION_JOBS) --out $(CI_OUT)/tbu-function

# Flow
ci-flow-slice: ci-sources
	$(CI_MAKE) -j1 final-slice views-slice

ci-flow-top: ci-flow-slice
	$(CI_MAKE) -j1 final-top

# Early sign-off
ci-early-slice: ci-flow-slice
	signoff run signoff/tbu_slice.toml --early $(SLICE_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-early

ci-early-top: ci-flow-top
	signoff run signoff/tbu.toml --early $(TOP_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu-early

# Floorplan rules
# The top's feed points are generated from its floorplan and committed, so they must match the
# floorplan just built.
ci-floorplan-slice: ci-flow-slice
	$(CI_MAKE) check-floorplan-slice check-dont-use-slice

ci-floorplan-top: ci-flow-top
	$(CI_MAKE) check-floorplan-top check-dont-use-top
	mkdir -p $(CI_OUT)
	$(CI_MAKE) power-sources POWER_SOURCES_FILE=$(CI_OUT)/tbu_power.toml
	diff -q $(CI_OUT)/tbu_power.toml signoff/tbu_power.toml

# Flow slack
# A pending row covers negative slack only up to its bound and at the endpoints that it names,
# which each flow report lists.
ci-slack-slice: ci-flow-slice
	$(CI_MAKE) report-slice
	$(PYTHON) scripts/check_flow_slack.py tbu_slice place $(SLICE_DIR)/reports/3_place_timing.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu_slice final $(SLICE_DIR)/reports/6_final_backend_slow.rpt \
	  $(SLICE_DIR)/reports/6_final_backend_fast.rpt

ci-slack-top: ci-flow-top
	$(CI_MAKE) report-top
	$(PYTHON) scripts/check_flow_slack.py tbu place $(TOP_DIR)/reports/3_place_timing.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu final $(TOP_DIR)/reports/6_final_clock.rpt

# Routed layouts
# The router's own report lists each violation that it left, so an empty report is a clean route,
# and every net of two pins or more must have a wire. Sign-off's layout checks run on the slice
# here; at the top they hold the whole routed layout in one process (over 40 GB), more than CI
# can spare beside its other work, so they run in make signoff only.
ci-route-slice ci-route-top: NUM_CORES = $(CI_JOBS)

ci-route-slice: ci-flow-slice
	test -f $(SLICE_DIR)/reports/5_route_drc.rpt && test ! -s $(SLICE_DIR)/reports/5_route_drc.rpt
	ROUTED_DB=$(SLICE_DIR)/6_final.odb $(PNR_CMD) scripts/check_routed.tcl
	signoff run signoff/tbu_slice.toml --only $(CI_LAYOUT) -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-layout

ci-route-top: ci-flow-top
	test -f $(TOP_DIR)/reports/5_route_drc.rpt && test ! -s $(TOP_DIR)/reports/5_route_drc.rpt
	ROUTED_DB=$(TOP_DIR)/6_final.odb $(PNR_CMD) scripts/check_routed.tcl

# Equivalence
ci-equiv-slice: ci-flow-slice
	$(CI_MAKE) equiv-slice

ci-equiv-top: ci-flow-top
	$(CI_MAKE) equiv-top

# Sign-off
# Every level from a clean checkout to GDS, the whole sign-off run of each,
# and the project's own checks. It runs outside CI, and its failures are the
# next work.
# The top's run holds its routed layout in one process of over 40 GB. Its DRC windows take about
# 0.5 GB a job, and at two jobs the deck alone ran for hours, so it runs eight with swap beside it.
SIGNOFF ?= signoff
SIGNOFF_SLICE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 8
# --record for a run whose figures go to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_SLICE_CHECKS ?= reset-x-slice slvt-share-slice hold-buffer-area-slice slice-utilization scan-shift-slice \
  check-dont-use-slice
SIGNOFF_TOP_CHECKS ?= reset-x-top slvt-share-top hold-buffer-area-top clock-tree-slow clock-tree-fast \
  flat-timing-slow flat-timing-fast scan-shift-top check-dont-use-top ir-split
SIGNOFF_FAILURES ?= $(CHECKS_DIR)/signoff_failures.txt
# Builds ahead of each level's checks; empty to check the layouts already in build/ again
SIGNOFF_SLICE_BUILD ?= final-slice
SIGNOFF_TOP_BUILD ?= views-slice final-top

# A check that fails is written to SIGNOFF_FAILURES and the next one runs; the list decides the
# status at the end. A failed build stops everything, since the checks would read an old layout.
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) || echo "signoff $(1)" >> $(SIGNOFF_FAILURES)
signoff_checks = for check in $(1); do \
	  $(MAKE) --no-print-directory $$check FLAT_PARASITICS=signoff || echo $$check >> $(SIGNOFF_FAILURES); \
	done
# The build's commit and the state of its work tree are recorded before anything is built, for the
# hand-off, since a --record run rewrites runs/signoff.csv.
signoff_start = mkdir -p $(dir $(SIGNOFF_FAILURES)) $(dir $(HANDOFF_BUILD_COMMIT)) && rm -f $(SIGNOFF_FAILURES) && \
	commit=$$(git rev-parse HEAD) && git status --porcelain > $(HANDOFF_BUILD_COMMIT).status && \
	awk -v commit=$$commit '/^\?\?/ {untracked++; next} {changed++} \
	  END {printf "commit %s\nchanged %d\nuntracked %d\n", commit, changed, untracked}' \
	  $(HANDOFF_BUILD_COMMIT).status > $(HANDOFF_BUILD_COMMIT) && rm $(HANDOFF_BUILD_COMMIT).status
signoff_status = if [ -s $(SIGNOFF_FAILURES) ]; then \
	  echo "$@ FAIL  $$(paste -sd, $(SIGNOFF_FAILURES) | sed 's/,/, /g')"; exit 1; \
	fi; echo "$@ PASS  every check"

.PHONY: signoff signoff-slice signoff-top signoff-slice-steps signoff-top-steps handoff
signoff:
	$(signoff_start)
	$(MAKE) --no-print-directory signoff-slice-steps
	$(MAKE) --no-print-directory signoff-top-steps
	@$(signoff_status)

signoff-slice signoff-top: signoff-%:
	$(signoff_start)
	$(MAKE) --no-print-directory signoff-$*-steps
	@$(signoff_status)

signoff-slice-steps: $(SIGNOFF_SLICE_BUILD)
	$(call signoff_run,tbu_slice,$(SIGNOFF_SLICE_JOBS))
	$(call signoff_checks,$(SIGNOFF_SLICE_CHECKS))

signoff-top-steps: $(SIGNOFF_TOP_BUILD)
	$(call signoff_run,tbu,$(SIGNOFF_TOP_JOBS))
	$(call signoff_checks,$(SIGNOFF_TOP_CHECKS))

# Hand-off views
# From a build of make signoff: GDS, LEF, Liberty by corner, netlist, SPEF and SDC of the slice and
# of the top, the port budgets, the H-tree script, a short timing report, the pin and hclk tables of
# the integration notes and a manifest. The runs that made the two layouts must be named, for example
#   make handoff HANDOFF_SLICE_RUN=slice-5 HANDOFF_TOP_RUN=top-route-11
HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_THREADS ?= 2
HANDOFF_CLOCK_SCRIPT ?= scripts/clock_tree.tcl
HANDOFF_WORK = $(HANDOFF_DIR)/work
# Written by make signoff; without it the report and the manifest name the work tree as it is now.
HANDOFF_BUILD_COMMIT ?= $(CHECKS_DIR)/build_commit.txt

.PHONY: handoff handoff-files handoff-top-views handoff-view-timing handoff-tables handoff-report
handoff-files handoff-top-views handoff-view-timing handoff-tables: NUM_CORES = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/%.txt $(HANDOFF_WORK)/clock_tree_%.log: NUM_CORES = $(HANDOFF_THREADS)

# Every hand-off starts from an empty folder, so nothing from an earlier build is handed over. Its
# flat sessions read sign-off's extraction, as make signoff's flat checks do.
handoff:
	@test -n "$(HANDOFF_SLICE_RUN)" -a -n "$(HANDOFF_TOP_RUN)" || \
	  { echo "handoff: name the runs, HANDOFF_SLICE_RUN and HANDOFF_TOP_RUN"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-files handoff-top-views handoff-view-timing handoff-tables handoff-report \
	  FLAT_PARASITICS=signoff
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --slice-run $(HANDOFF_SLICE_RUN) \
	  --top-run $(HANDOFF_TOP_RUN) --slice-dir $(SLICE_DIR) --slice-views $(SLICE_VIEWS) --top-dir $(TOP_DIR) \
	  --signoff $(HANDOFF_SIGNOFF_DIR) --build-record $(HANDOFF_BUILD_COMMIT)

# Layouts and the slice's views as built
# A view older than the routed slice would describe an earlier layout.
handoff-files:
	for view in tbu_slice.lef tbu_slice_slow.lib tbu_slice_typical.lib tbu_slice_fast.lib; do \
	  test $(SLICE_VIEWS)/$$view -nt $(SLICE_DIR)/6_final.odb || { echo "handoff: $$view is older than the slice"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_DIR)/tbu_slice $(HANDOFF_DIR)/tbu $(HANDOFF_DIR)/htree/flow/tbu
	cp $(SLICE_DIR)/6_final.gds $(HANDOFF_DIR)/tbu_slice/tbu_slice.gds
	cp $(SLICE_DIR)/6_final.v $(HANDOFF_DIR)/tbu_slice/tbu_slice.v
	cp $(SLICE_DIR)/6_final.spef $(HANDOFF_DIR)/tbu_slice/tbu_slice.spef
	cp $(SLICE_VIEWS)/tbu_slice.lef $(SLICE_VIEWS)/tbu_slice_slow.lib $(SLICE_VIEWS)/tbu_slice_typical.lib \
	  $(SLICE_VIEWS)/tbu_slice_fast.lib constraints/tbu_slice_func.sdc constraints/tbu_slice_shift.sdc $(HANDOFF_DIR)/tbu_slice/
	cp $(TOP_DIR)/6_final.gds $(HANDOFF_DIR)/tbu/tbu.gds
	cp $(TOP_DIR)/6_final.v $(HANDOFF_DIR)/tbu/tbu.v
	cp $(TOP_DIR)/6_final.spef $(HANDOFF_DIR)/tbu/tbu.spef
	cp constraints/tbu_func.sdc constraints/tbu_shift.sdc $(HANDOFF_DIR)/tbu/
	cp flow/tbu/htree.tcl flow/tbu/clock_arrivals.tcl $(HANDOFF_DIR)/htree/flow/tbu/

# The top's abstract and timing views, one corner a session, the slices by their views of the same
# corner, from the functional constraints without set_driving_cell
TOP_VIEW_RUN = FLOW_HOME=$(FLOW_HOME) TOP_DIR=$(TOP_DIR) TOP_VIEWS_DIR=$(HANDOFF_DIR)/tbu VIEW_SDC=$(HANDOFF_WORK)/tbu_views.sdc

handoff-top-views:
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/tbu
	grep -v '^set_driving_cell' constraints/tbu_func.sdc > $(HANDOFF_WORK)/tbu_views.sdc
	$(TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_LIBS="$(call top_cell_libs,FF) $(SLICE_VIEWS)/tbu_slice_fast.lib" \
	  $(PNR_CMD) flow/tbu/top_views.tcl > $(HANDOFF_WORK)/tbu_views_fast.log 2>&1
	$(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_LIBS="$(call top_cell_libs,SS) $(SLICE_VIEWS)/tbu_slice_slow.lib" \
	  $(PNR_CMD) flow/tbu/top_views.tcl > $(HANDOFF_WORK)/tbu_views_slow.log 2>&1

# The top's views read back in a one-instance wrapper, one corner a session, with the top's
# functional budgets at the wrapper's ports. The chip side counts from the mean clock arrivals of
# the top's sign-off run. The manifest lists the worst slack of each interface beside sign-off's.
VIEW_TIMING_RUN = VIEW_SIGNOFF_REPORT=$(HANDOFF_SIGNOFF_DIR)/tbu/report.json VIEW_VERILOG=$(HANDOFF_WORK)/tbu_wrapper.v \
  VIEW_SDC=scripts/top_view_timing.sdc VIEW_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF_DIR)/tbu/tbu.lef"

handoff-view-timing:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/top_view_wrapper.py --lef $(HANDOFF_DIR)/tbu/tbu.lef \
	  --lib $(HANDOFF_DIR)/tbu/tbu_slow.lib $(HANDOFF_DIR)/tbu/tbu_fast.lib -o $(HANDOFF_WORK)/tbu_wrapper.v
	$(VIEW_TIMING_RUN) VIEW_CORNER=slow VIEW_LIBS="$(call top_cell_libs,SS) $(HANDOFF_DIR)/tbu/tbu_slow.lib" \
	  VIEW_TIMING_OUT=$(HANDOFF_WORK)/view_timing_slow.txt \
	  $(PNR_CMD) scripts/top_view_timing.tcl > $(HANDOFF_WORK)/view_timing_slow.log 2>&1 || { tail -3 $(HANDOFF_WORK)/view_timing_slow.log; exit 1; }
	$(VIEW_TIMING_RUN) VIEW_CORNER=fast VIEW_LIBS="$(call top_cell_libs,FF) $(HANDOFF_DIR)/tbu/tbu_fast.lib" \
	  VIEW_TIMING_OUT=$(HANDOFF_WORK)/view_timing_fast.txt \
	  $(PNR_CMD) scripts/top_view_timing.tcl > $(HANDOFF_WORK)/view_timing_fast.log 2>&1 || { tail -3 $(HANDOFF_WORK)/view_timing_fast.log; exit 1; }

# Pin table and hclk arrivals of the integration notes, from the routed top of the run handed over.
# With HANDOFF_DOC=doc/integration.rst the notes' own tables are written again as well.
HANDOFF_DOC ?=

handoff-tables:
	mkdir -p $(HANDOFF_WORK)
	TOP_DIR=$(TOP_DIR) HCLK_CORNER=slow HCLK_LIBS="$(call top_cell_libs,SS) $(SLICE_VIEWS)/tbu_slice_slow.lib" \
	  HCLK_OUT=$(HANDOFF_WORK)/hclk_slow.txt \
	  $(PNR_CMD) scripts/hclk_arrivals.tcl > $(HANDOFF_WORK)/hclk_slow.log 2>&1 || { tail -3 $(HANDOFF_WORK)/hclk_slow.log; exit 1; }
	TOP_DIR=$(TOP_DIR) HCLK_CORNER=fast HCLK_LIBS="$(call top_cell_libs,FF) $(SLICE_VIEWS)/tbu_slice_fast.lib" \
	  HCLK_OUT=$(HANDOFF_WORK)/hclk_fast.txt \
	  $(PNR_CMD) scripts/hclk_arrivals.tcl > $(HANDOFF_WORK)/hclk_fast.log 2>&1 || { tail -3 $(HANDOFF_WORK)/hclk_fast.log; exit 1; }
	$(PYTHON) scripts/integration_tables.py --def $(TOP_DIR)/6_final.def \
	  --hclk $(HANDOFF_WORK)/hclk_slow.txt $(HANDOFF_WORK)/hclk_fast.txt --run $(HANDOFF_TOP_RUN) \
	  -o $(HANDOFF_DIR)/integration_tables.rst $(if $(HANDOFF_DOC),--update $(HANDOFF_DOC))

# Timing report
# One session for each level (the slice, the top with the slices' views, both flat), mode and
# corner, named level_mode_corner, and the clock tree at both corners.
HANDOFF_LEVELS = tbu_slice tbu flat
HANDOFF_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(HANDOFF_WORK)/$(level)_$(mode)_$(corner).txt)))

handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(lastword $(filter func shift,$(subst _, ,$(1))))
handoff_level = $(patsubst %_$(call handoff_mode,$(1))_$(call handoff_corner,$(1)),%,$(1))
handoff_sdc = constraints/$(if $(filter tbu_slice,$(call handoff_level,$(1))),tbu_slice,tbu)_$(call handoff_mode,$(1)).sdc

handoff_design_tbu_slice = REPORT_LIBS="$(call slice_corner_libs,$(call timing_corner_lib,$(1)))" \
  REPORT_DB=$(SLICE_DIR)/6_final.odb REPORT_SPEF=$(SLICE_DIR)/6_final.spef SLICE_CORNER=$(1)
handoff_design_tbu = REPORT_LIBS="$(call top_cell_libs,$(call timing_corner_lib,$(1))) $(SLICE_VIEWS)/tbu_slice_$(1).lib" \
  REPORT_DB=$(TOP_DIR)/6_final.odb REPORT_SPEF=$(TOP_DIR)/6_final.spef
handoff_design_flat = $(call FLAT_RUN,$(1))

# The slice's constraints pick some minimum delays by corner, so each session reads them at its
# own corner and writes them as the timer read them, for the budget tables.
$(HANDOFF_WORK)/%.txt:
	mkdir -p $(@D)
	$(call handoff_design_$(call handoff_level,$*),$(call handoff_corner,$*)) \
	  REPORT_LEVEL=$(call handoff_level,$*) REPORT_MODE=$(call handoff_mode,$*) REPORT_CORNER=$(call handoff_corner,$*) \
	  REPORT_SDC=$(call handoff_sdc,$*) REPORT_OUT=$@ REPORT_WRITE_SDC=$(@D)/$*.sdc \
	  $(PNR_CMD) scripts/timing_report.tcl > $(@D)/$*.log 2>&1

# The script's exit status is kept beside its output, since a limit it fails is a figure of the
# report; the report fails where a figure is missing.
$(HANDOFF_WORK)/clock_tree_%.log:
	mkdir -p $(@D)
	$(call FLAT_RUN,$*) CLOCK_TAP_SPREAD_LIMIT=$(CLOCK_TAP_SPREAD_LIMIT) \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  CLOCK_BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) $(PNR_CMD) $(HANDOFF_CLOCK_SCRIPT) > $@ 2>&1; echo $$? > $(@D)/clock_tree_$*.rc

handoff-report: $(HANDOFF_SESSIONS) $(HANDOFF_WORK)/clock_tree_slow.log $(HANDOFF_WORK)/clock_tree_fast.log
	mkdir -p $(HANDOFF_DIR)/budgets
	$(PYTHON) scripts/timing_report.py --sessions $(HANDOFF_WORK) --slice-run $(HANDOFF_SLICE_RUN) \
	  --top-run $(HANDOFF_TOP_RUN) --build-record $(HANDOFF_BUILD_COMMIT) \
	  --layouts $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb --report $(HANDOFF_DIR)/timing_report.txt \
	  --budgets $(HANDOFF_DIR)/budgets/port_budgets.txt

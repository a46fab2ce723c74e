# TBU: RTL to GDS in ASAP7
#
#   make cases       regenerate tests/cases from the reference model
#   make model-test  self-tests of the reference model
#   make model       Murphi models of the slot protocol (outside CI)
#   make ci          what CI runs on every landing
#   make signoff     every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3

include tools/tools.mk
include flow/tbu_slice/flow.mk
-include flow/tbu/flow.mk
include model/murphi/model.mk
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
# Function checks of both levels, the flow of both levels as far as it goes,
# the early sign-off run on each placed layout, the floorplan rules, flow
# slack against signoff/pending, and equivalence of the placed netlists.
CI_OUT ?= build/ci
CI_JOBS ?= 4
CI_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-cases ci-function ci-flow ci-early ci-slack
ci: lock model-test ci-cases ci-function ci-flow ci-early check-floorplan ci-slack equiv

ci-cases:
	$(PYTHON) model/make_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

ci-function:
	signoff run signoff/tbu_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-function
	signoff run signoff/tbu.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/tbu-function

ci-flow: place-slice place-top

ci-early:
	signoff run signoff/tbu_slice.toml --early $(SLICE_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu_slice-early
	signoff run signoff/tbu.toml --early $(TOP_DIR)/3_place.def -j $(CI_JOBS) --out $(CI_OUT)/tbu-early

ci-slack:
	$(PYTHON) scripts/check_flow_slack.py tbu_slice place $(SLICE_DIR)/reports/3_place_timing.rpt
	$(PYTHON) scripts/check_flow_slack.py tbu place $(TOP_DIR)/reports/3_place_timing.rpt

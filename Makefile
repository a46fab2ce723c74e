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

.PHONY: cases model-test lock ci signoff

# Reference model
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py

lock:
	signoff lock

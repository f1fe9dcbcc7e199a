# Neversink-AMU build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

include tools/tools.mk
include tools/sim.mk
include tools/netsim.mk
include flow/flow.mk
include flow/timing.mk
include flow/measure.mk
include model/model.mk

.PHONY: help test ci signoff

help:
	@echo "make test       the checks that CI runs"
	@echo "make model      model-check the ordering protocol (outside CI)"
	@echo "make signoff    rebuild every level and run the sign-off (outside CI)"

# sign-off: the command judges, the project only calls it
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT := $(BUILD)/signoff

.PHONY: test ci-function ci-layout ci-early

test: ci-function ci-layout ci-early check-floorplan

ci-function:
	$(SIGNOFF) run signoff/amu_bank.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-bank-function
	$(SIGNOFF) run signoff/amu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-top-function

ci-layout: bank-place
	$(MAKE) eq-bank NETLIST=$(BUILD)/amu_bank/4_place.v

ci-early: bank-place $(BUILD)/amu_top/synth.v
	$(SIGNOFF) run signoff/amu_bank.toml --early $(BUILD)/amu_bank/4_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-bank-early
	$(SIGNOFF) run signoff/amu_top.toml --early $(BUILD)/amu_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-top-early

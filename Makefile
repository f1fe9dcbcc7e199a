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
include flow/handoff.mk
include model/model.mk

.PHONY: help test ci signoff

help:
	@echo "make test       the checks that CI runs"
	@echo "make model      model-check the ordering protocol (outside CI)"
	@echo "make signoff    rebuild every level and run the sign-off (outside CI)"
	@echo "make handoff    build the hand-off folder $(HANDOFF)"

# sign-off: the command judges, the project only calls it
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CI_OUT := $(BUILD)/signoff

.PHONY: test ci-function ci-layout ci-early

# every level from its RTL to GDS, the sign-off of each, then the project's own checks and the hand-off folder
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := check-floorplan check-floorplan-top netsim timing-flat timing-clock timing-cases measure-bank measure-top

signoff: bank-handoff top-handoff
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	for level in amu_bank amu_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level 2>&1 | tee $(SIGNOFF_OUT)/$$level.log; \
	  grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$$level/report.json || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL, see $(SIGNOFF_OUT)/$$check.log"; status=1; \
	  fi; \
	done; \
	if $(MAKE) --no-print-directory handoff HANDOFF_RUN="make signoff" > $(SIGNOFF_OUT)/handoff.log 2>&1; then \
	  echo "handoff: $(HANDOFF)"; \
	else \
	  echo "handoff: FAIL, see $(SIGNOFF_OUT)/handoff.log"; status=1; \
	fi; \
	exit $$status

# The sign-off's bench builds every bank at its default of eight ALU lanes; bench-lanes4 and bench-bank
# run the four-lane datapath, which that bench never builds.
test: ci-function ci-layout ci-early check-floorplan bench bench-lanes4 bench-bank

# Coverage runs from RTL freeze on. The two levels run side by side, each with its own jobs.
CI_FUNCTION := lock,design,bench,mutants,coverage

ci-function:
	@mkdir -p $(CI_OUT); \
	$(SIGNOFF) run signoff/amu_bank.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-bank-function \
	  > $(CI_OUT)/ci-bank-function.log 2>&1 & bank=$$!; \
	$(SIGNOFF) run signoff/amu_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-top-function \
	  > $(CI_OUT)/ci-top-function.log 2>&1; top=$$?; \
	wait $$bank; bank=$$?; \
	cat $(CI_OUT)/ci-bank-function.log $(CI_OUT)/ci-top-function.log; \
	exit $$(( bank || top ))

ci-layout: bank-place
	$(MAKE) eq-bank NETLIST=$(BUILD)/amu_bank/4_place.v

ci-early: bank-place $(BUILD)/amu_top/synth.v
	$(SIGNOFF) run signoff/amu_bank.toml --early $(BUILD)/amu_bank/4_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-bank-early
	$(SIGNOFF) run signoff/amu_top.toml --early $(BUILD)/amu_top/synth.v -j $(SIGNOFF_JOBS) --out $(CI_OUT)/ci-top-early

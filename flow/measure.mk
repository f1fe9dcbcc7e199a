# inputs and outputs
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_CASE_OUT := $(MEASURE_DIR)/cases
MEASURE_THREADS ?= 4
MEASURE_TOP_DEF ?= $(TOP_DIR)/final.def
MEASURE_TOP_ODB ?= $(TOP_DIR)/final.odb
MEASURE_SCRIPTS := tests/measure
MEASURE_CASE_DIR := tests/cases

# The outline is sized at RTL freeze so that the synthesized cells, taps and macros fill 54% of the
# core. Scan, the clock tree and repair add cells afterwards, so the routed figure is held to the
# target within 3 points either way, a fifth of the bank's standard-cell area.
UTILIZATION_TOLERANCE := 3
SLVT_MAX_PERCENT := 25

# power per macro, and the typical corner's supply
MACRO_POWER_MW := fakeram_256x64 4.0 fakeregfile_32x46 1.5
SUPPLY_VOLTAGE := 0.7

BANK_MEASURE_LEFS := $(SC_LEF) $(BANK_LEFS)
TOP_MEASURE_LEFS := $(SC_LEF) $(TOP_LEFS)

.PHONY: measure-bank measure-top measure-utilization measure-channels measure-layers-bank measure-layers-top \
  measure-slvt-bank measure-slvt-top measure-ir-bank measure-ir-top measure-ir-feeds measure-ir-fed \
  measure-ir-thin-stacks measure-hold

measure-bank: measure-utilization measure-layers-bank measure-slvt-bank measure-ir-bank
measure-top: measure-channels measure-layers-top measure-slvt-top measure-ir-top measure-ir-feeds

# $(call measure_need,FILES) fails on a missing input rather than building it
measure_need = @for file in $(1); do test -f $$file || { echo "$$file: missing: FAIL"; exit 1; }; done

# $(call measure_reject,COMMAND,CASE,LINES) runs a measurement on a bad input, which must fail on each of the
# lines, given as parts of their figure names and joined by |
define measure_reject
@mkdir -p $(MEASURE_CASE_OUT); \
$(1) > $(MEASURE_CASE_OUT)/$(2).log 2>&1; status=$$?; cat $(MEASURE_CASE_OUT)/$(2).log; \
if [ $$status -ne 0 ] && (lines='$(3)'; IFS='|'; for line in $$lines; do grep -q "$$line.*: FAIL$$" $(MEASURE_CASE_OUT)/$(2).log || exit 1; done); then \
  echo "$(2): rejected, as it must be"; \
else \
  echo "$(2) was not rejected"; exit 1; \
fi
endef

# utilization
measure_utilization = $(PYTHON) $(MEASURE_SCRIPTS)/utilization.py --def $(1) $(addprefix --lef ,$(BANK_MEASURE_LEFS)) \
  $(addprefix --settings ,$(FLOW)/settings/platform.tcl $(call settings,amu_bank,floorplan)) --tolerance $(UTILIZATION_TOLERANCE)

measure-utilization:
	$(call measure_need,$(BANK_DIR)/final.def)
	$(call measure_utilization,$(BANK_DIR)/final.def)
	$(call measure_reject,$(call measure_utilization,$(MEASURE_CASE_DIR)/bank_tall_outline.def),bank_tall_outline,utilization)

# channels
measure_channels = $(PYTHON) $(MEASURE_SCRIPTS)/channels.py --def $(1) $(addprefix --lef ,$(TOP_MEASURE_LEFS)) \
  $(addprefix --settings ,$(FLOW)/settings/platform.tcl $(call settings,amu_top,floorplan))

measure-channels:
	$(call measure_need,$(MEASURE_TOP_DEF))
	$(call measure_channels,$(MEASURE_TOP_DEF))
	$(call measure_reject,$(call measure_channels,$(MEASURE_CASE_DIR)/top_wide_channel.def),top_wide_channel,channel u_bank0 west)

# routing layers
measure_layers = $(PYTHON) $(MEASURE_SCRIPTS)/layers.py --def $(1) $(addprefix --lef ,$(2)) --limits signoff/$(3).limits.toml $(4)

measure-layers-bank:
	$(call measure_need,$(BANK_DIR)/final.def)
	$(call measure_layers,$(BANK_DIR)/final.def,$(BANK_MEASURE_LEFS),amu_bank)
	$(call measure_reject,$(call measure_layers,$(MEASURE_CASE_DIR)/bank_supply_pins.def,$(BANK_MEASURE_LEFS),amu_bank),bank_supply_pins,supply pin layers)

measure-layers-top:
	$(call measure_need,$(MEASURE_TOP_DEF))
	$(call measure_layers,$(MEASURE_TOP_DEF),$(TOP_MEASURE_LEFS),amu_top,--partition amu_bank)
	$(call measure_reject,$(call measure_layers,$(MEASURE_CASE_DIR)/top_wire_over_bank.def,$(TOP_MEASURE_LEFS),amu_top,--partition amu_bank),top_wire_over_bank,wiring over partitions|vias and patches|supply pin layers|supply straps on M9)

# SLVT share
measure_slvt = $(PYTHON) $(MEASURE_SCRIPTS)/slvt.py --def $(1) $(addprefix --lef ,$(2)) --max-percent $(SLVT_MAX_PERCENT)

measure-slvt-bank:
	$(call measure_need,$(BANK_DIR)/final.def)
	$(call measure_slvt,$(BANK_DIR)/final.def,$(BANK_MEASURE_LEFS))
	$(call measure_reject,$(call measure_slvt,$(MEASURE_CASE_DIR)/bank_slvt.def,$(BANK_MEASURE_LEFS)),bank_slvt,SLVT share)

measure-slvt-top:
	$(call measure_need,$(MEASURE_TOP_DEF))
	$(call measure_slvt,$(MEASURE_TOP_DEF),$(TOP_MEASURE_LEFS))

# static IR drop
# $(call run_ir,ENV,ODB,OUT,POWER) leaves the drops of one level in OUT/ir_drop.tsv
run_ir = @echo "ir drop of $(2)"; mkdir -p $(3); rm -f $(3)/ir_drop.tsv; \
  $(1) MEASURE_ODB=$(2) MEASURE_OUT=$(3) MEASURE_THREADS=$(MEASURE_THREADS) MACRO_POWER_MW="$(4)" \
  SUPPLY_VOLTAGE=$(SUPPLY_VOLTAGE) $(PNR) -exit -no_splash -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/ir_drop.tcl \
  > $(3)/ir_drop.log 2>&1 || { tail -20 $(3)/ir_drop.log; exit 1; }
judge_ir = $(PYTHON) $(MEASURE_SCRIPTS)/ir_drop.py --level $(1) --figures $(2)/ir_drop.tsv --limits signoff/$(1).limits.toml $(3)

measure-ir-bank:
	$(call measure_need,$(BANK_DIR)/final.odb)
	$(call run_ir,$(bank_env),$(BANK_DIR)/final.odb,$(MEASURE_DIR)/amu_bank,$(MACRO_POWER_MW))
	$(call judge_ir,amu_bank,$(MEASURE_DIR)/amu_bank)
	@echo "$(MEASURE_CASE_DIR)/bank_north_feed.tcl"; mkdir -p $(MEASURE_CASE_OUT); \
	  SOURCE_ODB=$(BANK_DIR)/final.odb CASE_ODB=$(MEASURE_CASE_OUT)/bank_north_feed.odb $(PNR) -exit -no_splash -threads $(MEASURE_THREADS) \
	  $(MEASURE_CASE_DIR)/bank_north_feed.tcl > $(MEASURE_CASE_OUT)/bank_north_feed_build.log 2>&1 \
	  || { tail -20 $(MEASURE_CASE_OUT)/bank_north_feed_build.log; exit 1; }
	$(call run_ir,$(bank_env),$(MEASURE_CASE_OUT)/bank_north_feed.odb,$(MEASURE_CASE_OUT)/bank_north_feed,$(MACRO_POWER_MW))
	$(call measure_reject,$(call judge_ir,amu_bank,$(MEASURE_CASE_OUT)/bank_north_feed),bank_north_feed,IR drop on VDD|IR drop on VSS)

# Each partition draws the power of the bank's own measurement, whose drop then adds to the top's.
measure-ir-top: measure-ir-bank
	$(call measure_need,$(MEASURE_TOP_ODB))
	$(call run_ir,$(top_env),$(MEASURE_TOP_ODB),$(MEASURE_DIR)/amu_top,amu_bank $$(awk '/^power_mw/ {print $$2}' $(MEASURE_DIR)/amu_bank/ir_drop.tsv))
	$(call judge_ir,amu_top,$(MEASURE_DIR)/amu_top,--inner amu_bank $(MEASURE_DIR)/amu_bank/ir_drop.tsv signoff/amu_bank.limits.toml)

# The partition's own analysis feeds its M6 pins along their whole length. Here each copy is fed
# only where the top's via stacks land on those pins, once at the landings and once at the top of
# each stack, whose cut arrays are read from the top's layout. Through the stacks, each copy is held
# to the bank's share, and with the top's worst drop to the sum of both.
FEED_LAYER := M6
FEED_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3
FEED_DIR := $(MEASURE_DIR)/feeds

# $(call feed_stacks,ODB,DIR) lists the stacks onto each partition's pins in DIR
feed_stacks = $(top_env) MEASURE_ODB=$(1) FEED_TSV=$(2)/feeds.tsv STACK_TSV=$(2)/stacks.tsv VIA_TSV=$(2)/vias.tsv \
  FEED_LAYER=$(FEED_LAYER) $(PNR) -exit -no_splash -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/feeds.tcl > $(2)/feeds.log 2>&1 \
  || { tail -20 $(2)/feeds.log; exit 1; }
# $(call feed_copy,DIR,INSTANCE,STACKS) writes the partition as that instance, fed through its stacks or not
feed_copy = SOURCE_ODB=$(BANK_DIR)/final.odb CASE_ODB=$(1)/$(2)$(if $(filter 1,$(3)),,_landings).odb FEED_TSV=$(1)/feeds.tsv \
  VIA_TSV=$(1)/vias.tsv FEED_LAYER=$(FEED_LAYER) FEED_INSTANCE=$(2) FEED_STACKS=$(3) $(PNR) -exit -no_splash \
  -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/fed_partition.tcl > $(1)/$(2)$(if $(filter 1,$(3)),,_landings).log 2>&1 \
  || { tail -20 $(1)/$(2)$(if $(filter 1,$(3)),,_landings).log; exit 1; }
judge_fed = $(PYTHON) $(MEASURE_SCRIPTS)/ir_drop.py --level "amu_bank as $(2), fed through the top's stacks" \
  --figures $(1)/$(2)/ir_drop.tsv --limits signoff/amu_bank.limits.toml --landings $(1)/$(2)_landings/ir_drop.tsv

measure-ir-feeds: measure-ir-top
	$(call measure_need,$(MEASURE_TOP_ODB) $(BANK_DIR)/final.odb)
	@mkdir -p $(FEED_DIR)
	@$(call feed_stacks,$(MEASURE_TOP_ODB),$(FEED_DIR))
	@grep stacks $(FEED_DIR)/feeds.log
	@for inst in $(FEED_INSTANCES); do \
	  $(call feed_copy,$(FEED_DIR),$${inst},0); \
	  $(call feed_copy,$(FEED_DIR),$${inst},1); \
	done
	@failed=0; for inst in $(FEED_INSTANCES); do \
	  $(MAKE) --no-print-directory measure-ir-fed FEED_INSTANCE=$$inst || failed=1; \
	done; \
	$(MAKE) --no-print-directory measure-ir-thin-stacks || failed=1; \
	exit $$failed

measure-ir-fed:
	$(call run_ir,$(bank_env),$(FEED_DIR)/$(FEED_INSTANCE)_landings.odb,$(FEED_DIR)/$(FEED_INSTANCE)_landings,$(MACRO_POWER_MW))
	$(call run_ir,$(bank_env),$(FEED_DIR)/$(FEED_INSTANCE).odb,$(FEED_DIR)/$(FEED_INSTANCE),$(MACRO_POWER_MW))
	@failed=0; $(call judge_fed,$(FEED_DIR),$(FEED_INSTANCE)) || failed=1; \
	$(PYTHON) $(MEASURE_SCRIPTS)/ir_drop.py --level amu_top --figures $(MEASURE_DIR)/amu_top/ir_drop.tsv \
	  --limits signoff/amu_top.limits.toml --inner "$(FEED_INSTANCE) fed through the stacks" \
	  $(FEED_DIR)/$(FEED_INSTANCE)/ir_drop.tsv signoff/amu_bank.limits.toml || failed=1; \
	exit $$failed

# Every via of the VSS stacks onto u_bank2 keeps one single cut, which the copy must fail on.
THIN_INSTANCE := u_bank2
THIN_DIR := $(MEASURE_CASE_OUT)/top_thin_stacks

measure-ir-thin-stacks:
	@echo "$(MEASURE_CASE_DIR)/top_thin_stacks.tcl"; mkdir -p $(THIN_DIR)
	@$(top_env) SOURCE_ODB=$(MEASURE_TOP_ODB) CASE_ODB=$(THIN_DIR)/top.odb FEED_LAYER=$(FEED_LAYER) THIN_INSTANCE=$(THIN_INSTANCE) \
	  THIN_NET=VSS $(PNR) -exit -no_splash -threads $(MEASURE_THREADS) $(MEASURE_CASE_DIR)/top_thin_stacks.tcl \
	  > $(THIN_DIR)/build.log 2>&1 || { tail -20 $(THIN_DIR)/build.log; exit 1; }
	@$(call feed_stacks,$(THIN_DIR)/top.odb,$(THIN_DIR))
	@grep "$(THIN_INSTANCE) .*stacks" $(THIN_DIR)/feeds.log
	@$(call feed_copy,$(THIN_DIR),$(THIN_INSTANCE),0)
	@$(call feed_copy,$(THIN_DIR),$(THIN_INSTANCE),1)
	$(call run_ir,$(bank_env),$(THIN_DIR)/$(THIN_INSTANCE)_landings.odb,$(THIN_DIR)/$(THIN_INSTANCE)_landings,$(MACRO_POWER_MW))
	$(call run_ir,$(bank_env),$(THIN_DIR)/$(THIN_INSTANCE).odb,$(THIN_DIR)/$(THIN_INSTANCE),$(MACRO_POWER_MW))
	$(call measure_reject,$(call judge_fed,$(THIN_DIR),$(THIN_INSTANCE)),top_thin_stacks,IR drop on VSS)

# where the hold repair's buffers end, the scan hops by leaf net of the clock tree, and the scan wire (not judged)
# Each level's scan hops are then classed by where their clock paths part, and timed at the fast
# corner with the hold buffers taken out.
HOLD_PREFIX := hold
hold_classes = mkdir -p $(MEASURE_DIR)/$(3); $(1) MEASURE_ODB=$(2) HOLD_PREFIX=$(HOLD_PREFIX) HOLD_REPORT=$(MEASURE_DIR)/$(3)/hold_classes.txt \
  $(PNR) -exit -no_splash -threads $(MEASURE_THREADS) $(MEASURE_SCRIPTS)/hold_classes.tcl > $(MEASURE_DIR)/$(3)/hold_classes.log 2>&1 \
  || { tail -5 $(MEASURE_DIR)/$(3)/hold_classes.log; exit 1; }; cat $(MEASURE_DIR)/$(3)/hold_classes.txt

measure-hold:
	$(call measure_need,$(BANK_DIR)/final.v $(TOP_DIR)/final.v $(BANK_DIR)/final.odb $(MEASURE_TOP_ODB))
	$(PYTHON) $(MEASURE_SCRIPTS)/hold_sinks.py --netlist $(BANK_DIR)/final.v
	$(PYTHON) $(MEASURE_SCRIPTS)/hold_sinks.py --netlist $(TOP_DIR)/final.v
	@set -o pipefail; MEASURE_ODB=$(MEASURE_TOP_ODB) $(PNR) -exit -no_splash -threads 1 $(MEASURE_SCRIPTS)/scan_wire.tcl 2>&1 | grep -E '^scan hops|rror'
	@echo "amu_bank"; $(call hold_classes,$(bank_env),$(BANK_DIR)/final.odb,amu_bank)
	@echo "amu_top"; $(call hold_classes,$(top_env),$(MEASURE_TOP_ODB),amu_top)

HANDOFF ?= $(BUILD)/handoff
TOP_HANDOFF ?= $(TOP_DIR)/handoff
TOP_SHIFT_SDC ?= constraints/amu_top.shift.sdc

# top views, one session each
# The bank's hand-off script serves the top as well. The top's parasitics come from its final stage,
# extracted with the same rules, so they are taken as they are.
TOP_HANDOFF_LIBS := $(foreach corner,slow typical fast,$(TOP_HANDOFF)/amu_top_$(corner).lib)
TOP_HANDOFF_SDCS := $(TOP_HANDOFF)/amu_top.func.sdc $(TOP_HANDOFF)/amu_top.shift.sdc
top_handoff_env = $(top_env) HANDOFF_DIR=$(TOP_HANDOFF)

$(TOP_HANDOFF)/handoff.sum: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_BANK_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(FLOW)/bank/handoff.tcl $(FLOW)/settings/final.tcl $(COMMON) FORCE
	$(inputs_sum)
$(TOP_HANDOFF)/amu_top.spef: $(TOP_HANDOFF)/handoff.sum
	cp $(TOP_DIR)/final.spef $@

# The abstract writer blocks each layer over the whole bounding box, the router stop's notch too, and
# the kit's technology LEF has no OVERLAP layer for an outline, so the blockages are cut back to the die.
$(TOP_HANDOFF)/amu_top.lef: $(TOP_HANDOFF)/handoff.sum $(FLOW)/common/lef_outline.py
	$(call run_stage,$(top_handoff_env),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_lef.log,VIEW=lef)
	@$(PYTHON) $(FLOW)/common/lef_outline.py --lef $@ --def $(TOP_DIR)/final.def --out $@ || { rm -f $@; exit 1; }

$(TOP_HANDOFF_LIBS) &: $(TOP_HANDOFF)/handoff.sum $(TOP_HANDOFF)/amu_top.spef
	$(call run_stage,$(top_handoff_env),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_liberty_slow.log,VIEW=liberty VIEW_CORNER=slow)
	$(call run_stage,$(top_handoff_env),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_liberty_typical.log,VIEW=liberty VIEW_CORNER=typical)
	$(call run_stage,$(top_handoff_env),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_liberty_fast.log,VIEW=liberty VIEW_CORNER=fast)
$(TOP_HANDOFF_SDCS) &: $(TOP_HANDOFF)/handoff.sum $(TOP_HANDOFF)/amu_top.spef
	$(call run_stage,$(top_handoff_env),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_sdc_func.log,VIEW=sdc VIEW_MODE=func)
	$(call run_stage,$(top_handoff_env) SDC_FILE=$(TOP_SHIFT_SDC),$(FLOW)/bank/handoff.tcl,$(TOP_DIR)/logs/10_sdc_shift.log,VIEW=sdc VIEW_MODE=shift)

.PHONY: top-lef top-liberty top-sdc top-views
top-lef: $(TOP_HANDOFF)/amu_top.lef
top-liberty: $(TOP_HANDOFF_LIBS)
top-sdc: $(TOP_HANDOFF_SDCS)
top-views: top-lef top-liberty top-sdc

# hand-off folder
# $(call view,FILE,SOURCE,TARGET) copies SOURCE, which TARGET makes, to FILE in the folder
HANDOFF_FILES :=
HANDOFF_ORIGINS :=
define view
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)
HANDOFF_ORIGINS += $(1)=$(3)=$(2)
endef

$(eval $(call view,amu_bank/amu_bank.gds,$(BANK_DIR)/final.gds,bank-gds))
$(eval $(call view,amu_bank/amu_bank.lef,$(BANK_HANDOFF)/amu_bank.lef,bank-lef))
$(foreach corner,slow typical fast,$(eval $(call view,amu_bank/amu_bank_$(corner).lib,$(BANK_HANDOFF)/amu_bank_$(corner).lib,bank-liberty)))
$(eval $(call view,amu_bank/amu_bank.v,$(BANK_HANDOFF)/amu_bank.v,bank-netlist))
$(eval $(call view,amu_bank/amu_bank.spef,$(BANK_HANDOFF)/amu_bank.spef,bank-spef))
$(foreach mode,func shift,$(eval $(call view,amu_bank/amu_bank.$(mode).sdc,$(BANK_HANDOFF)/amu_bank.$(mode).sdc,bank-sdc)))
$(foreach mode,func shift,$(eval $(call view,amu_bank/budgets/amu_bank.$(mode).sdc,constraints/amu_bank.$(mode).sdc,checkout)))
$(eval $(call view,amu_bank/amu_bank.pins.tsv,$(BANK_HANDOFF)/amu_bank.pins.tsv,bank-pins))
$(eval $(call view,amu_bank/amu_bank.scan_chains.tsv,$(BANK_DIR)/scan_chains.tsv,bank-place))

$(eval $(call view,amu_top/amu_top.gds,$(TOP_DIR)/final.gds,top-gds))
$(eval $(call view,amu_top/amu_top.lef,$(TOP_HANDOFF)/amu_top.lef,top-lef))
$(foreach corner,slow typical fast,$(eval $(call view,amu_top/amu_top_$(corner).lib,$(TOP_HANDOFF)/amu_top_$(corner).lib,top-liberty)))
$(eval $(call view,amu_top/amu_top.v,$(TOP_DIR)/final.v,top-final))
$(eval $(call view,amu_top/amu_top.spef,$(TOP_HANDOFF)/amu_top.spef,top-final))
$(foreach mode,func shift,$(eval $(call view,amu_top/amu_top.$(mode).sdc,$(TOP_HANDOFF)/amu_top.$(mode).sdc,top-sdc)))
$(eval $(call view,amu_top/amu_top.pins.tsv,$(TOP_DIR)/amu_top.pins.tsv,top-pins))
$(eval $(call view,amu_top/amu_top.scan_chains.tsv,$(TOP_DIR)/scan_chains_cts.tsv,top-cts))

# flat timing, the summary and the worst paths of each group
$(HANDOFF)/timing/flat_%.rpt: $(TIMING_DIR)/flat_%.metrics
	@mkdir -p $(@D)
	cp $(TIMING_DIR)/flat_$*.rpt $@
HANDOFF_FILES += $(foreach corner,slow fast,$(HANDOFF)/timing/flat_$(corner).rpt)
HANDOFF_ORIGINS += $(foreach corner,slow fast,timing/flat_$(corner).rpt=timing-flat=$(TIMING_DIR)/flat_$(corner).rpt)

# read-back
# Each level's views go into a fresh session of the router, the GDS files into KLayout.
# $(call bank_readback_env,FOLDER) and $(call top_readback_env,FOLDER)
bank_readback_env = $(call level_env,amu_bank,$(BANK_DIR),,,$(BANK_LEFS),$(BANK_SLOW_LIBS),$(BANK_FAST_LIBS),$(BANK_TYPICAL_LIBS)) \
  READBACK_LEFS=$(1)/amu_bank/amu_bank.lef \
  READBACK_LIBERTY="$(foreach corner,slow typical fast,$(corner) $(1)/amu_bank/amu_bank_$(corner).lib)" \
  READBACK_NETLIST=$(1)/amu_bank/amu_bank.v READBACK_SPEF=$(1)/amu_bank/amu_bank.spef \
  READBACK_SDCS="$(foreach mode,func shift,$(mode) $(1)/amu_bank/amu_bank.$(mode).sdc budget_$(mode) $(1)/amu_bank/budgets/amu_bank.$(mode).sdc)"
top_readback_env = $(call level_env,amu_top,$(TOP_DIR),,,,$(call asap7_libs,SS),$(call asap7_libs,FF),$(call asap7_libs,TT)) \
  READBACK_LEFS="$(1)/amu_bank/amu_bank.lef $(1)/amu_top/amu_top.lef" \
  READBACK_LIBERTY="$(foreach corner,slow typical fast,$(corner) $(1)/amu_bank/amu_bank_$(corner).lib $(corner) $(1)/amu_top/amu_top_$(corner).lib)" \
  READBACK_NETLIST=$(1)/amu_top/amu_top.v READBACK_SPEF=$(1)/amu_top/amu_top.spef \
  READBACK_SDCS="$(foreach mode,func shift,$(mode) $(1)/amu_top/amu_top.$(mode).sdc)"
bank_gds_env = DESIGN_NAME=amu_bank READBACK_GDS=$(1)/amu_bank/amu_bank.gds
top_gds_env = DESIGN_NAME=amu_top READBACK_GDS=$(1)/amu_top/amu_top.gds READBACK_BLOCKS="amu_bank $(1)/amu_bank/amu_bank.gds 4"

# $(call readback,ENV,COMMAND,LOG)
readback = @echo "$(3:.log=)"; mkdir -p $(dir $(3)); $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
readback_session = $(PNR) -exit -no_splash -threads $(NUM_CORES) $(FLOW)/common/readback.tcl
readback_gds = $(KLAYOUT) -zz -r $(FLOW)/common/readback_gds.py
READBACK_LOGS := $(BUILD)/handoff_logs
READBACK_PARTS := bank top bank_gds top_gds

$(HANDOFF)/readback.log: $(HANDOFF_FILES) $(FLOW)/common/readback.tcl $(FLOW)/common/readback_gds.py $(COMMON)
	$(call readback,$(call bank_readback_env,$(HANDOFF)),$(readback_session),$(READBACK_LOGS)/bank.log)
	$(call readback,$(call top_readback_env,$(HANDOFF)),$(readback_session),$(READBACK_LOGS)/top.log)
	$(call readback,$(call bank_gds_env,$(HANDOFF)),$(readback_gds),$(READBACK_LOGS)/bank_gds.log)
	$(call readback,$(call top_gds_env,$(HANDOFF)),$(readback_gds),$(READBACK_LOGS)/top_gds.log)
	cat $(foreach part,$(READBACK_PARTS),$(READBACK_LOGS)/$(part).log) > $@

# bad inputs, each in a copy of the folder whose files are links but for the one spoilt
CASES_DIR := $(BUILD)/handoff_cases
# $(call copy_case,CASE,FILE) copies the folder to CASE and takes FILE out of the copy
copy_case = @rm -rf $(CASES_DIR)/$(1); mkdir -p $(CASES_DIR); cp -al $(HANDOFF) $(CASES_DIR)/$(1); rm $(CASES_DIR)/$(1)/$(2)
half = head -c $$(( $$(stat -c %s $(1)) / 2 )) $(1)

.PHONY: handoff-case-liberty handoff-case-missing handoff-case-gds handoff-cases
handoff-case-liberty: $(HANDOFF)/readback.log
	$(call copy_case,truncated_liberty,amu_bank/amu_bank_slow.lib)
	@$(call half,$(HANDOFF)/amu_bank/amu_bank_slow.lib) > $(CASES_DIR)/truncated_liberty/amu_bank/amu_bank_slow.lib
	$(call expect_failure,$(call bank_readback_env,$(CASES_DIR)/truncated_liberty),$(FLOW)/common/readback.tcl,$(CASES_DIR)/truncated_liberty.log,amu_bank_slow.lib does not load)

handoff-case-missing: $(HANDOFF)/readback.log
	$(call copy_case,missing_spef,amu_top/amu_top.spef)
	$(call expect_failure,$(call top_readback_env,$(CASES_DIR)/missing_spef),$(FLOW)/common/readback.tcl,$(CASES_DIR)/missing_spef.log,views missing or empty)

handoff-case-gds: $(HANDOFF)/readback.log
	$(call copy_case,truncated_gds,amu_bank/amu_bank.gds)
	@$(call half,$(HANDOFF)/amu_bank/amu_bank.gds) > $(CASES_DIR)/truncated_gds/amu_bank/amu_bank.gds
	@if $(call bank_gds_env,$(CASES_DIR)/truncated_gds) $(readback_gds) > $(CASES_DIR)/truncated_gds.log 2>&1; then \
	  echo "$(CASES_DIR)/truncated_gds.log: passed on a bad input"; exit 1; \
	elif grep -q "does not load" $(CASES_DIR)/truncated_gds.log; then \
	  grep -m 1 "does not load" $(CASES_DIR)/truncated_gds.log; echo "$(CASES_DIR)/truncated_gds.log: rejected, as it must be"; \
	else \
	  tail -20 $(CASES_DIR)/truncated_gds.log; echo "$(CASES_DIR)/truncated_gds.log: failed, but not with 'does not load'"; exit 1; \
	fi

handoff-cases: handoff-case-liberty handoff-case-missing handoff-case-gds

# manifest
# It is written again by every run, so that it names the commit and the run that last checked the folder.
HANDOFF_RUN ?= make $(MAKECMDGOALS) $(MAKEOVERRIDES)
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) $(HANDOFF)/readback.log $(FLOW)/common/manifest.py FORCE
	$(PYTHON) $(FLOW)/common/manifest.py --folder $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  $(HANDOFF_ORIGINS) readback.log=handoff-readback=$(READBACK_LOGS)

.PHONY: handoff handoff-readback
.NOTPARALLEL: handoff
handoff-readback: $(HANDOFF)/readback.log
handoff: bank-handoff top-handoff top-views timing-flat handoff-readback handoff-cases $(HANDOFF)/MANIFEST.tsv

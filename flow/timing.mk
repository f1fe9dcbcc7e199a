TIMING_DIR ?= $(BUILD)/timing
TIMING_THREADS ?= 4
TIMING_SCRIPTS := $(FLOW)/timing/procs.tcl $(COMMON)
BLOCKS := u_bank0 u_bank1 u_bank2 u_bank3

# routed levels
TIMING_TOP_NETLIST ?= $(TOP_DIR)/final.v
TIMING_TOP_SPEF ?= $(TOP_DIR)/final.spef
TIMING_BANK_NETLIST ?= $(BANK_HANDOFF)/amu_bank.v
TIMING_BANK_SPEF ?= $(BANK_HANDOFF)/amu_bank.spef

# The bank is read as its netlist, not as a macro, so only the kit's cells and memories need views.
# $(call timing_env,TOP,NETLISTS,SPEF,BLOCK_SPEFS,SDC,NAME,CORNER)
timing_env = $(call level_env,$(1),$(TIMING_DIR),,$(5),$(BANK_LEFS),$(BANK_SLOW_LIBS),$(BANK_FAST_LIBS),$(BANK_TYPICAL_LIBS)) \
  TIMING_NETLISTS="$(2)" TIMING_SPEF=$(3) TIMING_BLOCK_SPEFS="$(4)" TIMING_NAME=$(6) TIMING_CORNER=$(7) NUM_CORES=$(TIMING_THREADS)

# $(call flat_env,NAME,CORNER,BLOCK_SPEFS)
block_spefs = $(foreach block,$(BLOCKS),$(block) $(1))
flat_env = $(call timing_env,amu_top,$(TIMING_BANK_NETLIST) $(TIMING_TOP_NETLIST),$(TIMING_TOP_SPEF),$(or $(3),$(call block_spefs,$(TIMING_BANK_SPEF))),$(TOP_SDC),$(1),$(2))
bank_timing_env = $(call timing_env,amu_bank,$(TIMING_BANK_NETLIST),$(TIMING_BANK_SPEF),,$(BANK_SDC),$(1),$(2))

# $(call run_timing,ENV,SCRIPT,LOG)
run_timing = @echo "$(3:.log=)"; mkdir -p $(dir $(3)); \
  $(1) $(PNR) -exit -no_splash -threads $(TIMING_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $@; exit 1; }

# $(call expect_failure,ENV,SCRIPT,LOG,MESSAGE) passes only where the run stops with that message
expect_failure = @echo "$(3:.log=)"; mkdir -p $(dir $(3)); \
  if $(1) $(PNR) -exit -no_splash -threads $(TIMING_THREADS) $(2) > $(3) 2>&1; then \
    echo "$(3): passed on a bad input"; exit 1; \
  elif grep -q "$(4)" $(3); then \
    grep -m 1 "$(4)" $(3); echo "$(3): rejected, as it must be"; \
  else \
    tail -20 $(3); echo "$(3): failed, but not with '$(4)'"; exit 1; \
  fi

# The levels are built by their own targets. Timing takes them as they stand, reruns when their sum
# changes and stops where a file is missing, so that a check never starts a layout run.
# $(call level_sum,FILES)
level_sum = @mkdir -p $(@D); for file in $(1); do test -f $$file || { echo "$$file is missing"; rm -f $@; exit 1; }; done; \
  sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TIMING_DIR)/bank.sum: FORCE
	$(call level_sum,$(TIMING_BANK_NETLIST) $(TIMING_BANK_SPEF))
$(TIMING_DIR)/flat.sum: FORCE
	$(call level_sum,$(TIMING_BANK_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_BANK_SPEF) $(TIMING_TOP_SPEF))

.PHONY: timing timing-flat timing-clock timing-clock-bank timing-clock-top timing-cases \
  timing-case-missing-nets timing-case-wrong-path timing-case-truncated
.NOTPARALLEL: timing timing-flat timing-clock timing-clock-bank timing-clock-top timing-cases

# flat timing, one session a corner
$(TIMING_DIR)/flat_%.metrics: $(TIMING_DIR)/flat.sum $(TOP_SDC) $(FLOW)/timing/flat.tcl $(TIMING_SCRIPTS)
	$(call run_timing,$(call flat_env,flat_$*,$*),$(FLOW)/timing/flat.tcl,$(TIMING_DIR)/logs/flat_$*.log)

timing-flat: $(TIMING_DIR)/flat_slow.metrics $(TIMING_DIR)/flat_fast.metrics

# clock arrival, the bank alone and the top flat
$(TIMING_DIR)/clock_amu_bank_%.tsv: $(TIMING_DIR)/bank.sum $(BANK_SDC) $(FLOW)/timing/clock.tcl $(TIMING_SCRIPTS)
	$(call run_timing,$(call bank_timing_env,clock_amu_bank_$*,$*),$(FLOW)/timing/clock.tcl,$(TIMING_DIR)/logs/clock_amu_bank_$*.log)

$(TIMING_DIR)/clock_amu_top_%.tsv: $(TIMING_DIR)/flat.sum $(TOP_SDC) $(FLOW)/timing/clock.tcl $(TIMING_SCRIPTS)
	$(call run_timing,$(call flat_env,clock_amu_top_$*,$*),$(FLOW)/timing/clock.tcl,$(TIMING_DIR)/logs/clock_amu_top_$*.log)

CLOCK_TABLES := $(foreach level,amu_bank amu_top,$(foreach corner,slow fast,$(TIMING_DIR)/clock_$(level)_$(corner).tsv))
$(TIMING_DIR)/clock_tree.tsv: $(CLOCK_TABLES)
	{ head -1 $<; tail -q -n +2 $^; } > $@

timing-clock-bank: $(TIMING_DIR)/clock_amu_bank_slow.tsv $(TIMING_DIR)/clock_amu_bank_fast.tsv
	@tail -q -n +2 $^ | column -t -s $$'\t'
timing-clock-top: $(TIMING_DIR)/clock_amu_top_slow.tsv $(TIMING_DIR)/clock_amu_top_fast.tsv
	@tail -q -n +2 $^ | column -t -s $$'\t'
timing-clock: $(TIMING_DIR)/clock_tree.tsv
	@column -t -s $$'\t' $<

# bad inputs
# About 40 of the bank's 19,700 nets are left out of one instance's parasitics.
TIMING_CASES := $(TIMING_DIR)/cases
$(TIMING_CASES)/amu_bank_missing_nets.spef: $(TIMING_DIR)/bank.sum
	@mkdir -p $(@D)
	awk '/^\*D_NET/ { count++; drop = count % 500 == 0 } drop && /^\*END/ { drop = 0; next } !drop' $(TIMING_BANK_SPEF) > $@

$(TIMING_CASES)/amu_bank_truncated.spef: $(TIMING_DIR)/bank.sum
	@mkdir -p $(@D)
	head -c $$(( $$(stat -c %s $(TIMING_BANK_SPEF)) / 2 )) $(TIMING_BANK_SPEF) > $@

timing-case-missing-nets: $(TIMING_DIR)/flat.sum $(TIMING_CASES)/amu_bank_missing_nets.spef
	$(call expect_failure,$(call flat_env,case_missing_nets,slow,u_bank0 $(TIMING_BANK_SPEF) u_bank1 $(TIMING_CASES)/amu_bank_missing_nets.spef \
	  u_bank2 $(TIMING_BANK_SPEF) u_bank3 $(TIMING_BANK_SPEF)),$(FLOW)/timing/flat.tcl,$(TIMING_CASES)/missing_nets.log,drivers have no parasitics)

# bank 1's parasitics read into bank 0
timing-case-wrong-path: $(TIMING_DIR)/flat.sum
	$(call expect_failure,$(call flat_env,case_wrong_path,slow,u_bank0 $(TIMING_BANK_SPEF) u_bank0 $(TIMING_BANK_SPEF) \
	  u_bank2 $(TIMING_BANK_SPEF) u_bank3 $(TIMING_BANK_SPEF)),$(FLOW)/timing/flat.tcl,$(TIMING_CASES)/wrong_path.log,drivers have no parasitics)

timing-case-truncated: $(TIMING_CASES)/amu_bank_truncated.spef
	$(call expect_failure,$(call timing_env,amu_bank,$(TIMING_BANK_NETLIST),$(TIMING_CASES)/amu_bank_truncated.spef,,$(BANK_SDC),case_truncated,slow),\
	  $(FLOW)/timing/clock.tcl,$(TIMING_CASES)/truncated.log,could not be read)

timing-cases: timing-case-missing-nets timing-case-wrong-path timing-case-truncated

timing: timing-flat timing-clock timing-cases

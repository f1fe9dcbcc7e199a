# testbench: every run in Verilator (bench) and in the simulator (bench-sim); the top with four-lane
# banks in the simulator (bench-lanes4); the bank alone at four and eight lanes in Verilator (bench-bank)

VERILATOR ?= verilator
BENCH_TOP := amu_tb
# the clock-gate check looks inside the design, so the sign-off bench leaves it out
BENCH_FILES := tb/amu_ref_model.sv tb/amu_scoreboard.sv tb/amu_l1_model.sv tb/amu_agent.sv tb/amu_runs.sv tb/amu_tb.sv \
  tb/amu_gate_check.sv
BENCH_MODELS := $(sort $(wildcard rtl/models/*.sv))
# one entry a run: the run name, then any further plusargs joined with +
BENCH_RUNS ?= workload latency reads writes atomics scopes backpressure config reset contention random \
  random+seed=2
BENCH_PERIOD_NS := 1.04167
BENCH_DIR := $(BUILD)/bench
BENCH_SIM_DIR := $(BUILD)/bench-sim

# a run passes when it prints BENCH PASS and no failure
define bench_verdict
if grep -q '^BENCH PASS' $(1) && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|ERROR:' $(1); then \
  echo "$(2): pass ($$seconds s)"; \
else \
  echo "$(2): FAIL ($$seconds s)"; grep -E 'ERROR|BENCH|%Error' $(1) | head -8; status=1; \
fi
endef

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/build.log; false)

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $< $$(echo "+test=$$run" | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	  $(call bench_verdict,$(BENCH_DIR)/$$run.log,$$run); \
	  grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; \
	exit $$status

# $(call bench_sim,FILES,TOP,DIR) runs every bench run in the simulator, four-state, from unknown
# flip-flops and memories
define bench_sim
@status=0; \
for run in $(BENCH_RUNS); do \
  start=$$(date +%s%N); \
  $(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) \
    $$(echo "+test=$$run" | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $(3)/$$run.log 2>&1 \
    || echo "exit $$?" >> $(3)/$$run.log; \
  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
  if grep -q '^exit ' $(3)/$$run.log; then echo "$$run: simulator exit status $$(grep '^exit ' $(3)/$$run.log)"; status=1; fi; \
  $(call bench_verdict,$(3)/$$run.log,$$run); \
done; \
exit $$status
endef

$(BENCH_SIM_DIR)/files.f: $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

bench-sim: $(BENCH_SIM_DIR)/files.f
	$(call bench_sim,$<,$(BENCH_TOP),$(BENCH_SIM_DIR))

# The same runs with every bank at ALU_LANES = 4, by defparam, which Verilator does not take across
# levels. The bench is given the same lane count for its expected latencies and rates.
BENCH_LANES4_DIR := $(BUILD)/bench-lanes4
BENCH_LANES4_TOP := amu_tb_lanes4

$(BENCH_LANES4_DIR)/files.f: $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES) tests/bench/$(BENCH_LANES4_TOP).sv
	@mkdir -p $(BENCH_LANES4_DIR)
	@printf '%s\n' $^ > $@

bench-lanes4: $(BENCH_LANES4_DIR)/files.f
	$(call bench_sim,$<,$(BENCH_LANES4_TOP),$(BENCH_LANES4_DIR))

# The bank partition alone at each lane count, in Verilator, where the bank's parameter is set at
# the bench's top. One build a lane count; each entry is the lane count, then the run's plusargs.
BANK_BENCH_TOP := bank_lanes_tb
BANK_BENCH_FILES := tb/amu_ref_model.sv tests/bench/$(BANK_BENCH_TOP).sv
BANK_BENCH_RUNS ?= 4+seed=1 4+seed=2 8+seed=1
BANK_BENCH_DIR := $(BUILD)/bench-bank

$(BANK_BENCH_DIR)/lanes%/V$(BANK_BENCH_TOP): $(BANK_RTL) $(BENCH_MODELS) $(BANK_BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(BANK_BENCH_TOP) -GALU_LANES=$* -Mdir $(@D) \
	  $(BANK_RTL) $(BENCH_MODELS) $(BANK_BENCH_FILES) > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; false)

bench-bank: $(BANK_BENCH_DIR)/lanes4/V$(BANK_BENCH_TOP) $(BANK_BENCH_DIR)/lanes8/V$(BANK_BENCH_TOP)
	@status=0; \
	for run in $(BANK_BENCH_RUNS); do \
	  lanes=$${run%%+*}; args=$${run#*+}; \
	  start=$$(date +%s%N); \
	  $(BANK_BENCH_DIR)/lanes$$lanes/V$(BANK_BENCH_TOP) +$$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BANK_BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	  $(call bench_verdict,$(BANK_BENCH_DIR)/$$run.log,lanes=$$run); \
	done; \
	exit $$status

.PHONY: bench bench-sim bench-lanes4 bench-bank

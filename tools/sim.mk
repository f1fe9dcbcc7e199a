# testbench: every run in Verilator (bench) and in the simulator (bench-sim)

VERILATOR ?= verilator
BENCH_TOP := amu_tb
BENCH_FILES := tb/amu_ref_model.sv tb/amu_scoreboard.sv tb/amu_l1_model.sv tb/amu_agent.sv tb/amu_runs.sv tb/amu_tb.sv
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

$(BENCH_SIM_DIR)/files.f: $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(TOP_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@

# four states, from unknown flip-flops and memories
bench-sim: $(BENCH_SIM_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(SIM) sim -f $< --top $(BENCH_TOP) --threads $(SIM_THREADS) \
	    $$(echo "+test=$$run" | sed 's/+/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/$$run.log 2>&1 \
	    || echo "exit $$?" >> $(BENCH_SIM_DIR)/$$run.log; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	  if grep -q '^exit ' $(BENCH_SIM_DIR)/$$run.log; then echo "$$run: simulator exit status $$(grep '^exit ' $(BENCH_SIM_DIR)/$$run.log)"; status=1; fi; \
	  $(call bench_verdict,$(BENCH_SIM_DIR)/$$run.log,$$run); \
	done; \
	exit $$status

.PHONY: bench bench-sim

# netlist simulations in poppy, scan shift and reset

SIM ?= poppy
SIM_THREADS ?= 4
PYTHON ?= python3
BUILD ?= build

NETSIM_DIR := $(BUILD)/netsim
NETSIM_BANK_NETLIST ?= $(BUILD)/amu_bank/handoff/amu_bank.v
NETSIM_BANK_CHAINS ?= $(BUILD)/amu_bank/scan_chains.tsv
NETSIM_TOP_NETLIST ?= $(BUILD)/amu_top/final.v
NETSIM_TOP_CHAINS ?= $(BUILD)/amu_top/scan_chains_cts.tsv

# The spine holds each bank in reset for 19 cycles at least, and one cycle of rst_n is a complete
# reset of the top.
NETSIM_BANK_RESET_CYCLES ?= 19
NETSIM_TOP_RESET_CYCLES ?= 1
NETSIM_WATCH_CYCLES ?= 64

# cycles shifted beyond the longest chain, by default the longest chain again
NETSIM_EXTRA ?=

# bad inputs
NETSIM_BANK_CUT_CHAIN ?= 1
NETSIM_TOP_CUT_CHAIN ?= 0
NETSIM_BANK_CUT_RESET ?= u_reqbuf.in_use[5]
NETSIM_TOP_CUT_RESET ?= u_reset.stretch_count[4]

NETSIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_CELLS := $(NETSIM_DIR)/cells/cells.f
# The kit's own clock gate model is in its sequential cells, so the project's RTL model of it stays out.
NETSIM_MEMORIES := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_32x46.sv
NETSIM_BENCH := rtl/amu_pkg.sv tests/netlist/scan_shift.sv
NETSIM_OPTIONS := -nospecify --threads $(SIM_THREADS) +incdir+tests/netlist
NETSIM_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

# The kit models the RVT cells only. The LVT cells have the same functions, so their models are
# copies with the suffix changed.
$(NETSIM_CELLS): $(wildcard $(NETSIM_KIT)/*.v)
	@mkdir -p $(@D)
	@for file in $(NETSIM_KIT)/asap7sc7p5t_*_RVT_*.v $(NETSIM_KIT)/empty.v; do \
	  name=$$(basename $$file .v); lvt=$$(echo $$name | sed 's/_RVT_/_LVT_/'); \
	  if [ $$lvt = $$name ]; then lvt=$${name}_lvt; fi; \
	  cp $$file $(@D)/$$name.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$lvt.v; \
	done
	@ls $(@D)/*.v > $@

# $(call netsim_inputs,FILES) stops when a netlist or chain list is missing
netsim_inputs = @for file in $(1); do \
  if [ ! -f $$file ]; then echo "$$file is missing"; exit 1; fi; done

# $(call netsim_run,BENCH,NETLISTS,PLUSARGS,LOG,NAME,CHECK,EXPECTED) demands the verdict line
# CHECK EXPECTED, so a bad input counts only when its check ran and failed
define netsim_run
@mkdir -p $(NETSIM_DIR)
@start=$$(date +%s%N); \
$(SIM) sim -f $(NETSIM_CELLS) $(NETSIM_MEMORIES) $(2) $(NETSIM_BENCH) tests/netlist/$(1).sv --top $(1) \
  $(NETSIM_OPTIONS) $(3) > $(4) 2>&1; \
status=$$?; seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); seconds=$$(( seconds / 10 )).$$(( seconds % 10 )); \
grep -E '^(chain|start|rst_n|H\+|data outputs|SCAN|RESET)' $(4) | sed 's/^/  /'; \
if [ $(7) = PASS ]; then good=$$(( status == 0 )); else good=$$(( status != 0 )); fi; \
if grep -q '^$(6) $(7)' $(4) && [ $$good = 1 ]; then \
  echo "$(5): $(6) $(7)$(if $(filter FAIL,$(7)), rejected as it must be) (exit $$status, $$seconds s)"; \
else \
  grep -E 'ERROR|error' $(4) | head -5; echo "$(5): expected $(6) $(7), got exit $$status ($$seconds s, $(4))"; exit 1; \
fi
endef

.PHONY: netsim scan-shift-bank scan-shift-top reset-netlist-bank reset-netlist-top

netsim: scan-shift-bank scan-shift-top reset-netlist-bank reset-netlist-top

scan-shift-bank: $(NETSIM_CELLS)
	$(call netsim_inputs,$(NETSIM_BANK_NETLIST) $(NETSIM_BANK_CHAINS))
	@mkdir -p $(NETSIM_DIR)/cases
	$(NETSIM_PYTHON) tests/netlist/chains.py --netlist $(NETSIM_BANK_NETLIST) --chains $(NETSIM_BANK_CHAINS) \
	  --out $(NETSIM_DIR)/bank_chains.args
	$(call netsim_run,bank_tb,$(NETSIM_BANK_NETLIST),+scan -f $(NETSIM_DIR)/bank_chains.args $(if $(NETSIM_EXTRA),+extra=$(NETSIM_EXTRA)),$(NETSIM_DIR)/scan_bank.log,$(NETSIM_BANK_NETLIST),SCAN,PASS)
	$(NETSIM_PYTHON) tests/cases/break_scan_chain.py --netlist $(NETSIM_BANK_NETLIST) --chains $(NETSIM_BANK_CHAINS) \
	  --chain $(NETSIM_BANK_CUT_CHAIN) --out $(NETSIM_DIR)/cases/bank_scan_cut.v
	$(call netsim_run,bank_tb,$(NETSIM_DIR)/cases/bank_scan_cut.v,+scan -f $(NETSIM_DIR)/bank_chains.args $(if $(NETSIM_EXTRA),+extra=$(NETSIM_EXTRA)),$(NETSIM_DIR)/scan_bank_cut.log,$(NETSIM_DIR)/cases/bank_scan_cut.v,SCAN,FAIL)

# the top's chains 4 to 19 run through the bank netlist
scan-shift-top: $(NETSIM_CELLS)
	$(call netsim_inputs,$(NETSIM_BANK_NETLIST) $(NETSIM_BANK_CHAINS) $(NETSIM_TOP_NETLIST) $(NETSIM_TOP_CHAINS))
	@mkdir -p $(NETSIM_DIR)/cases
	$(NETSIM_PYTHON) tests/netlist/chains.py --netlist $(NETSIM_TOP_NETLIST) --chains $(NETSIM_TOP_CHAINS) \
	  --bank-chains $(NETSIM_BANK_CHAINS) --out $(NETSIM_DIR)/top_chains.args
	$(call netsim_run,top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST),+scan -f $(NETSIM_DIR)/top_chains.args $(if $(NETSIM_EXTRA),+extra=$(NETSIM_EXTRA)),$(NETSIM_DIR)/scan_top.log,$(NETSIM_TOP_NETLIST),SCAN,PASS)
	$(NETSIM_PYTHON) tests/cases/break_scan_chain.py --netlist $(NETSIM_TOP_NETLIST) --chains $(NETSIM_TOP_CHAINS) \
	  --chain $(NETSIM_TOP_CUT_CHAIN) --out $(NETSIM_DIR)/cases/top_scan_cut.v
	$(call netsim_run,top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_DIR)/cases/top_scan_cut.v,+scan -f $(NETSIM_DIR)/top_chains.args $(if $(NETSIM_EXTRA),+extra=$(NETSIM_EXTRA)),$(NETSIM_DIR)/scan_top_cut.log,$(NETSIM_DIR)/cases/top_scan_cut.v,SCAN,FAIL)

reset-netlist-bank: $(NETSIM_CELLS)
	$(call netsim_inputs,$(NETSIM_BANK_NETLIST))
	@mkdir -p $(NETSIM_DIR)/cases
	$(call netsim_run,bank_tb,$(NETSIM_BANK_NETLIST),+reset_cycles=$(NETSIM_BANK_RESET_CYCLES) +watch_cycles=$(NETSIM_WATCH_CYCLES),$(NETSIM_DIR)/reset_bank.log,$(NETSIM_BANK_NETLIST),RESET,PASS)
	$(NETSIM_PYTHON) tests/cases/cut_reset.py --netlist $(NETSIM_BANK_NETLIST) --flop '$(NETSIM_BANK_CUT_RESET)' \
	  --out $(NETSIM_DIR)/cases/bank_reset_cut.v
	$(call netsim_run,bank_tb,$(NETSIM_DIR)/cases/bank_reset_cut.v,+reset_cycles=$(NETSIM_BANK_RESET_CYCLES) +watch_cycles=$(NETSIM_WATCH_CYCLES),$(NETSIM_DIR)/reset_bank_cut.log,$(NETSIM_DIR)/cases/bank_reset_cut.v,RESET,FAIL)

reset-netlist-top: $(NETSIM_CELLS)
	$(call netsim_inputs,$(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST))
	@mkdir -p $(NETSIM_DIR)/cases
	$(call netsim_run,top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_TOP_NETLIST),+reset_cycles=$(NETSIM_TOP_RESET_CYCLES) +watch_cycles=$(NETSIM_WATCH_CYCLES),$(NETSIM_DIR)/reset_top.log,$(NETSIM_TOP_NETLIST),RESET,PASS)
	$(NETSIM_PYTHON) tests/cases/cut_reset.py --netlist $(NETSIM_TOP_NETLIST) --flop '$(NETSIM_TOP_CUT_RESET)' \
	  --out $(NETSIM_DIR)/cases/top_reset_cut.v
	$(call netsim_run,top_tb,$(NETSIM_BANK_NETLIST) $(NETSIM_DIR)/cases/top_reset_cut.v,+reset_cycles=$(NETSIM_TOP_RESET_CYCLES) +watch_cycles=$(NETSIM_WATCH_CYCLES),$(NETSIM_DIR)/reset_top_cut.log,$(NETSIM_DIR)/cases/top_reset_cut.v,RESET,FAIL)

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# the router's own commands, sourced by the flow's stages where a hook of the level and stage exists
export FLOW_HOOKS := tools/hooks

# the machine is shared, so every tool runs on a fixed number of threads
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
SIM_THREADS ?= 4
EQCHECK_THREADS ?= 8

KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEMORY_LIBS := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_32x46.lib
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

BANK_RTL ?= rtl/amu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL ?= $(BANK_RTL) $(sort $(wildcard rtl/spine/*.sv)) rtl/amu_top.sv
BANK_PARAMETERS ?=
BUILD ?= build

# synthesis
$(BUILD)/amu_bank/synth.v: $(BANK_RTL) constraints/amu_bank.func.sdc tools/synth.tcl
	@mkdir -p $(BUILD)/synth/amu_bank
	SYNTH_TOP=amu_bank SYNTH_FILES="$(BANK_RTL)" SYNTH_SDC=constraints/amu_bank.func.sdc \
	SYNTH_BLACKBOXES= SYNTH_PARAMETERS="$(BANK_PARAMETERS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/synth/amu_bank \
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/amu_bank/synth.log 2>&1 || (tail -20 $(BUILD)/synth/amu_bank/synth.log; false)

$(BUILD)/amu_top/synth.v: $(TOP_RTL) constraints/amu_top.func.sdc tools/synth.tcl
	@mkdir -p $(BUILD)/synth/amu_top
	SYNTH_TOP=amu_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/amu_top.func.sdc \
	SYNTH_BLACKBOXES=amu_bank SYNTH_PARAMETERS= SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/synth/amu_top \
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/amu_top/synth.log 2>&1 || (tail -20 $(BUILD)/synth/amu_top/synth.log; false)

synth: $(BUILD)/amu_bank/synth.v $(BUILD)/amu_top/synth.v

# equivalence of a bank netlist (synthesized, placed or routed) with the RTL
NETLIST ?= $(BUILD)/amu_bank/synth.v
EQ_BANK := $(BUILD)/eq/amu_bank

$(EQ_BANK)/in/ref.v: $(BANK_RTL) $(MEMORY_LIBS)
	@mkdir -p $(EQ_BANK)/in
	$(SYNTH) ref --top amu_bank $(addprefix --lib ,$(CELL_LIBS) $(MEMORY_LIBS)) --remove-port scan_out \
	  --threads $(EQCHECK_THREADS) $(addprefix -G,$(BANK_PARAMETERS)) -o $@ $(BANK_RTL) > $(EQ_BANK)/ref.log 2>&1 \
	  || (tail -20 $(EQ_BANK)/ref.log; false)

eq-bank: $(EQ_BANK)/in/ref.v $(BUILD)/amu_bank/synth.v
	python3 tools/eqcheck/prepare.py --top amu_bank --netlist $(NETLIST) --work $(EQ_BANK) \
	  --hints $(BUILD)/synth/amu_bank/stages --remove-port scan_out --constant scan_en=0 --clock clk \
	  --threads $(EQCHECK_THREADS) --wall 1800 $(CELL_LIBS) $(MEMORY_LIBS)
	cd $$(realpath $(EQ_BANK)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; echo "eqcheck exit $$status"; exit $$status

.PHONY: synth eq-bank

BUILD ?= build
FLOW := flow
NUM_CORES ?= $(or $(PNR_THREADS),8)
OPENROAD ?= openroad
PYTHON ?= python3

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SRAMS := fakeram_256x64 fakeregfile_32x46

export PLATFORM_DIR NUM_CORES
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# GDS merge
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# levels
BANK_DIR ?= $(BUILD)/amu_bank
TOP_DIR ?= $(BUILD)/amu_top
BANK_NETLIST ?= $(BANK_DIR)/synth.v
TOP_NETLIST ?= $(TOP_DIR)/synth.v
BANK_SDC ?= constraints/amu_bank.func.sdc
BANK_SHIFT_SDC ?= constraints/amu_bank.shift.sdc
TOP_SDC ?= constraints/amu_top.func.sdc
BANK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(SRAMS)))
BANK_SLOW_LIBS := $(call asap7_libs,SS) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(SRAMS)))
BANK_FAST_LIBS := $(call asap7_libs,FF) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(SRAMS)))
BANK_TYPICAL_LIBS := $(call asap7_libs,TT) $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(SRAMS)))
BANK_VIEWS := $(BANK_DIR)/amu_bank.lef $(BANK_DIR)/amu_bank_slow.lib $(BANK_DIR)/amu_bank_typical.lib $(BANK_DIR)/amu_bank_fast.lib
# The top reads the bank's hand-off views, written from the routed bank: their clock tree paths give
# the bank's insertion delay, which the top's tree allows for.
BANK_HANDOFF ?= $(BANK_DIR)/handoff
TOP_BANK_VIEWS := $(BANK_HANDOFF)/amu_bank.lef $(foreach corner,slow typical fast,$(BANK_HANDOFF)/amu_bank_$(corner).lib)
TOP_LEFS := $(BANK_HANDOFF)/amu_bank.lef
TOP_SLOW_LIBS := $(call asap7_libs,SS) $(BANK_HANDOFF)/amu_bank_slow.lib
TOP_FAST_LIBS := $(call asap7_libs,FF) $(BANK_HANDOFF)/amu_bank_fast.lib
TOP_TYPICAL_LIBS := $(call asap7_libs,TT) $(BANK_HANDOFF)/amu_bank_typical.lib

COMMON := $(FLOW)/common/procs.tcl $(FLOW)/settings/platform.tcl
STAGES := floorplan pdn scan place

# $(call settings,LEVEL,STAGES) names the settings files that a stage reads
settings = $(foreach stage,$(2),$(FLOW)/settings/$(1)_$(stage).tcl)

# $(call hooks,LEVEL,STAGES) names the tool hooks that a stage sources, where they exist
hooks = $(wildcard $(foreach stage,$(2),$(FLOW_HOOKS)/$(1)_$(stage).tcl))

# $(call level_env,NAME,DIR,NETLIST,SDC,LEFS,SLOW,FAST,TYPICAL)
level_env = DESIGN_NAME=$(1) RESULTS_DIR=$(2) NETLIST=$(3) SDC_FILE=$(4) \
  ADDITIONAL_LEFS="$(5)" SLOW_LIB_FILES="$(6)" FAST_LIB_FILES="$(7)" TYPICAL_LIB_FILES="$(8)"
bank_env = $(call level_env,amu_bank,$(BANK_DIR),$(BANK_NETLIST),$(BANK_SDC),$(BANK_LEFS),$(BANK_SLOW_LIBS),$(BANK_FAST_LIBS),$(BANK_TYPICAL_LIBS))
top_env = $(call level_env,amu_top,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(TOP_LEFS),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS),$(TOP_TYPICAL_LIBS))

# A stage reruns when the sum of its inputs changes, not their dates, so an unchanged
# checkpoint from an earlier stage stops the chain.
# $(call inputs_sum) as the recipe of a .sum file
inputs_sum = @mkdir -p $(@D)/logs; sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run_stream,DEF,TOP,LEFS,EMPTY,LOG,GDS) merges the cells' and blocks' layouts into the routed DEF
run_stream = @echo "$(5:.log=)"; \
  DESIGN_NAME=$(2) DEF_FILE=$(1) ADDITIONAL_LEFS="$(3)" GDS_EMPTY_MACROS="$(4)" GDS_FILES="$(KIT_GDS) $(6)" \
  KLAYOUT_TECH=$(KLAYOUT_TECH) GDS_FILE=$@ $(KLAYOUT) -zz -r $(FLOW)/common/stream_gds.py > $(5) 2>&1 \
  || { tail -20 $(5); rm -f $@; exit 1; }

# $(call run_stage,ENV,SCRIPT,LOG,EXTRA) leaves no output behind when the stage fails
run_stage = @echo "$(3:.log=)"; \
  set -o pipefail; $(1) $(4) $(PNR) -exit -no_splash -threads $(NUM_CORES) $(2) > $(3) 2>&1 || { tail -20 $(3); rm -f $@; exit 1; }

.PHONY: FORCE top-cts top-global-route top-route top-eco top-final top-gds top-pins top-handoff bank-pins bank bank-floorplan bank-pdn bank-scan bank-place bank-views bank-cts bank-global-route bank-route \
  bank-final bank-gds bank-spef bank-lef bank-liberty bank-netlist bank-sdc bank-handoff \
  top top-floorplan top-pdn top-scan top-place pictures check-floorplan check-floorplan-top clean-layout
FORCE:

# bank
$(BANK_DIR)/1_floorplan.sum: $(BANK_NETLIST) $(BANK_SDC) $(FLOW)/bank/floorplan.tcl $(call settings,amu_bank,floorplan scan) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/1_floorplan.odb: $(BANK_DIR)/1_floorplan.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/floorplan.tcl,$(BANK_DIR)/logs/1_floorplan.log)

$(BANK_DIR)/2_pdn.sum: $(BANK_DIR)/1_floorplan.odb $(FLOW)/bank/pdn.tcl $(call settings,amu_bank,floorplan pdn) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/2_pdn.odb: $(BANK_DIR)/2_pdn.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/pdn.tcl,$(BANK_DIR)/logs/2_pdn.log)

$(BANK_DIR)/3_scan_swap.sum: $(BANK_DIR)/2_pdn.odb $(FLOW)/bank/scan_swap.tcl $(call settings,amu_bank,scan) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/3_scan_swap.odb: $(BANK_DIR)/3_scan_swap.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/scan_swap.tcl,$(BANK_DIR)/logs/3_scan_swap.log)

$(BANK_DIR)/4_place.sum: $(BANK_DIR)/3_scan_swap.odb $(FLOW)/bank/place.tcl $(call settings,amu_bank,scan place) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/4_place.odb $(BANK_DIR)/4_place.def $(BANK_DIR)/4_place.v $(BANK_DIR)/scan_chains.tsv &: $(BANK_DIR)/4_place.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/place.tcl,$(BANK_DIR)/logs/4_place.log)

# One session per corner: with both loaded, the fast view would take the slow clock-to-output.
$(BANK_DIR)/5_views.sum: $(BANK_DIR)/4_place.odb $(BANK_SDC) $(FLOW)/bank/write.tcl $(COMMON) FORCE
	$(inputs_sum)
$(BANK_VIEWS) &: $(BANK_DIR)/5_views.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/write.tcl,$(BANK_DIR)/logs/5_write_slow.log,VIEW_CORNER=slow)
	$(call run_stage,$(bank_env),$(FLOW)/bank/write.tcl,$(BANK_DIR)/logs/5_write_typical.log,VIEW_CORNER=typical)
	$(call run_stage,$(bank_env),$(FLOW)/bank/write.tcl,$(BANK_DIR)/logs/5_write_fast.log,VIEW_CORNER=fast)

$(BANK_DIR)/5_cts.sum: $(BANK_DIR)/4_place.odb $(FLOW)/bank/cts.tcl $(call settings,amu_bank,scan place cts) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/5_cts.odb: $(BANK_DIR)/5_cts.sum
	$(call run_stage,$(bank_env),$(FLOW)/bank/cts.tcl,$(BANK_DIR)/logs/5_cts.log)

$(BANK_DIR)/6_global_route.sum: $(BANK_DIR)/5_cts.odb $(FLOW)/common/route.tcl $(call settings,amu_bank,floorplan place cts route) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/6_global_route.odb $(BANK_DIR)/6_global_route.metrics &: $(BANK_DIR)/6_global_route.sum
	$(call run_stage,$(bank_env),$(FLOW)/common/route.tcl,$(BANK_DIR)/logs/6_global_route.log,ROUTE_STEP=global)

# Detailed routing starts only from a global route within the overflow limit of the route settings.
$(BANK_DIR)/7_route.sum: $(BANK_DIR)/6_global_route.odb $(BANK_DIR)/6_global_route.metrics $(FLOW)/common/route.tcl \
  $(call settings,amu_bank,place cts route) $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/7_route.odb $(BANK_DIR)/7_route.def &: $(BANK_DIR)/7_route.sum
	$(call run_stage,$(bank_env),$(FLOW)/common/route.tcl,$(BANK_DIR)/logs/7_route.log,ROUTE_STEP=detailed)

$(BANK_DIR)/final.sum: $(BANK_DIR)/7_route.odb $(FLOW)/common/final.tcl $(call settings,amu_bank,place cts route) $(FLOW)/settings/final.tcl $(COMMON) FORCE
	$(inputs_sum)
$(BANK_DIR)/final.odb $(BANK_DIR)/final.def $(BANK_DIR)/final.metrics &: $(BANK_DIR)/final.sum
	$(call run_stage,$(bank_env),$(FLOW)/common/final.tcl,$(BANK_DIR)/logs/8_final.log)

# The kit has no layout for the memories, so only they, by name, may stay empty in the merge.
$(BANK_DIR)/final.gds.sum: $(BANK_DIR)/final.def $(FLOW)/common/stream_gds.py FORCE
	$(inputs_sum)
$(BANK_DIR)/final.gds: $(BANK_DIR)/final.gds.sum
	$(call run_stream,$(BANK_DIR)/final.def,amu_bank,$(BANK_LEFS),$(SRAMS),$(BANK_DIR)/logs/9_stream.log)

# hand-off views from the routed database, one session each
BANK_HANDOFF_LIBS := $(foreach corner,slow typical fast,$(BANK_HANDOFF)/amu_bank_$(corner).lib)
BANK_HANDOFF_SDCS := $(BANK_HANDOFF)/amu_bank.func.sdc $(BANK_HANDOFF)/amu_bank.shift.sdc
handoff_env = $(bank_env) HANDOFF_DIR=$(BANK_HANDOFF)

$(BANK_HANDOFF)/handoff.sum: $(BANK_DIR)/final.odb $(BANK_SDC) $(BANK_SHIFT_SDC) $(FLOW)/bank/handoff.tcl \
  $(FLOW)/settings/final.tcl $(COMMON) FORCE
	$(inputs_sum)
$(BANK_HANDOFF)/amu_bank.spef: $(BANK_HANDOFF)/handoff.sum
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_spef.log,VIEW=spef)
$(BANK_HANDOFF)/amu_bank.lef: $(BANK_HANDOFF)/handoff.sum
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_lef.log,VIEW=lef)
$(BANK_HANDOFF)/amu_bank.v: $(BANK_HANDOFF)/handoff.sum
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_netlist.log,VIEW=netlist)
$(BANK_HANDOFF_LIBS) &: $(BANK_HANDOFF)/handoff.sum $(BANK_HANDOFF)/amu_bank.spef
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_liberty_slow.log,VIEW=liberty VIEW_CORNER=slow)
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_liberty_typical.log,VIEW=liberty VIEW_CORNER=typical)
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_liberty_fast.log,VIEW=liberty VIEW_CORNER=fast)
$(BANK_HANDOFF_SDCS) &: $(BANK_HANDOFF)/handoff.sum $(BANK_HANDOFF)/amu_bank.spef
	$(call run_stage,$(handoff_env),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_sdc_func.log,VIEW=sdc VIEW_MODE=func)
	$(call run_stage,$(handoff_env) SDC_FILE=$(BANK_SHIFT_SDC),$(FLOW)/bank/handoff.tcl,$(BANK_DIR)/logs/10_sdc_shift.log,VIEW=sdc VIEW_MODE=shift)

bank-floorplan: $(BANK_DIR)/1_floorplan.odb
bank-pdn: $(BANK_DIR)/2_pdn.odb
bank-scan: $(BANK_DIR)/3_scan_swap.odb
bank-place: $(BANK_DIR)/4_place.odb
bank-views: $(BANK_VIEWS)
bank-cts: $(BANK_DIR)/5_cts.odb
bank-global-route: $(BANK_DIR)/6_global_route.odb
bank-route: $(BANK_DIR)/7_route.odb
bank-final: $(BANK_DIR)/final.odb
bank-gds: $(BANK_DIR)/final.gds
bank-spef: $(BANK_HANDOFF)/amu_bank.spef
bank-lef: $(BANK_HANDOFF)/amu_bank.lef
bank-liberty: $(BANK_HANDOFF_LIBS)
bank-netlist: $(BANK_HANDOFF)/amu_bank.v
bank-sdc: $(BANK_HANDOFF_SDCS)
$(BANK_HANDOFF)/amu_bank.pins.tsv: $(BANK_DIR)/final.def $(FLOW)/common/pins.py
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW)/common/pins.py --def $< --out $@
bank-pins: $(BANK_HANDOFF)/amu_bank.pins.tsv
bank-handoff: bank-gds bank-spef bank-lef bank-liberty bank-netlist bank-sdc bank-pins
bank: bank-views runs/place_amu_bank.png

# top
$(TOP_DIR)/1_floorplan.sum: $(TOP_NETLIST) $(TOP_SDC) $(TOP_BANK_VIEWS) $(FLOW)/top/floorplan.tcl $(call settings,amu_top,floorplan) $(COMMON) FORCE
	$(inputs_sum)
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/1_floorplan.sum
	$(call run_stage,$(top_env),$(FLOW)/top/floorplan.tcl,$(TOP_DIR)/logs/1_floorplan.log)

$(TOP_DIR)/2_pdn.sum: $(TOP_DIR)/1_floorplan.odb $(FLOW)/top/pdn.tcl $(call settings,amu_top,floorplan pdn) $(COMMON) FORCE
	$(inputs_sum)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.sum
	$(call run_stage,$(top_env),$(FLOW)/top/pdn.tcl,$(TOP_DIR)/logs/2_pdn.log)

$(TOP_DIR)/3_scan_swap.sum: $(TOP_DIR)/2_pdn.odb $(FLOW)/top/scan_swap.tcl $(call settings,amu_top,floorplan scan) $(COMMON) FORCE
	$(inputs_sum)
$(TOP_DIR)/3_scan_swap.odb: $(TOP_DIR)/3_scan_swap.sum
	$(call run_stage,$(top_env),$(FLOW)/top/scan_swap.tcl,$(TOP_DIR)/logs/3_scan_swap.log)

$(TOP_DIR)/4_place.sum: $(TOP_DIR)/3_scan_swap.odb $(FLOW)/top/place.tcl $(call settings,amu_top,floorplan scan place) $(COMMON) \
  $(call hooks,amu_top,place) FORCE
	$(inputs_sum)
$(TOP_DIR)/4_place.odb $(TOP_DIR)/4_place.def $(TOP_DIR)/4_place.v $(TOP_DIR)/scan_chains.tsv &: $(TOP_DIR)/4_place.sum
	$(call run_stage,$(top_env),$(FLOW)/top/place.tcl,$(TOP_DIR)/logs/4_place.log)

$(TOP_DIR)/5_cts.sum: $(TOP_DIR)/4_place.odb $(FLOW)/top/cts.tcl $(call settings,amu_top,floorplan scan place cts) $(COMMON) \
  $(call hooks,amu_top,cts) FORCE
	$(inputs_sum)
$(TOP_DIR)/5_cts.odb $(TOP_DIR)/scan_chains_cts.tsv &: $(TOP_DIR)/5_cts.sum
	$(call run_stage,$(top_env),$(FLOW)/top/cts.tcl,$(TOP_DIR)/logs/5_cts.log)

$(TOP_DIR)/6_global_route.sum: $(TOP_DIR)/5_cts.odb $(FLOW)/common/route.tcl $(call settings,amu_top,floorplan scan place cts route) \
  $(COMMON) $(call hooks,amu_top,route) FORCE
	$(inputs_sum)
$(TOP_DIR)/6_global_route.odb $(TOP_DIR)/6_global_route.metrics &: $(TOP_DIR)/6_global_route.sum
	$(call run_stage,$(top_env),$(FLOW)/common/route.tcl,$(TOP_DIR)/logs/6_global_route.log,ROUTE_STEP=global)

$(TOP_DIR)/7_route.sum: $(TOP_DIR)/6_global_route.odb $(TOP_DIR)/6_global_route.metrics $(FLOW)/common/route.tcl \
  $(call settings,amu_top,floorplan scan place cts route) $(COMMON) $(call hooks,amu_top,route) FORCE
	$(inputs_sum)
$(TOP_DIR)/7_route.odb $(TOP_DIR)/7_route.def &: $(TOP_DIR)/7_route.sum
	$(call run_stage,$(top_env),$(FLOW)/common/route.tcl,$(TOP_DIR)/logs/7_route.log,ROUTE_STEP=detailed)

# hold repair on the routed database, and the changed nets routed again
$(TOP_DIR)/7_eco.sum: $(TOP_DIR)/7_route.odb $(FLOW)/top/eco.tcl $(call settings,amu_top,floorplan scan place cts route) \
  $(COMMON) $(call hooks,amu_top,eco) FORCE
	$(inputs_sum)
$(TOP_DIR)/7_eco.odb: $(TOP_DIR)/7_eco.sum
	$(call run_stage,$(top_env),$(FLOW)/top/eco.tcl,$(TOP_DIR)/logs/7_eco.log)

$(TOP_DIR)/final.sum: $(TOP_DIR)/7_eco.odb $(FLOW)/common/final.tcl $(call settings,amu_top,floorplan scan place cts route) $(FLOW)/settings/final.tcl \
  $(COMMON) FORCE
	$(inputs_sum)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_DIR)/final.metrics &: $(TOP_DIR)/final.sum
	$(call run_stage,$(top_env),$(FLOW)/common/final.tcl,$(TOP_DIR)/logs/8_final.log)

# The banks come from their own GDS; only the memories inside them stay empty.
$(TOP_DIR)/final.gds.sum: $(TOP_DIR)/final.def $(BANK_DIR)/final.gds $(FLOW)/common/stream_gds.py FORCE
	$(inputs_sum)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.gds.sum
	$(call run_stream,$(TOP_DIR)/final.def,amu_top,$(TOP_LEFS),$(SRAMS),$(TOP_DIR)/logs/9_stream.log,$(BANK_DIR)/final.gds)

$(TOP_DIR)/amu_top.pins.tsv: $(TOP_DIR)/final.def $(FLOW)/common/pins.py
	$(PYTHON) $(FLOW)/common/pins.py --def $< --out $@

top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-scan: $(TOP_DIR)/3_scan_swap.odb
top-place: $(TOP_DIR)/4_place.odb
top-cts: $(TOP_DIR)/5_cts.odb
top-global-route: $(TOP_DIR)/6_global_route.odb
top-route: $(TOP_DIR)/7_route.odb
top-eco: $(TOP_DIR)/7_eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds
top-pins: $(TOP_DIR)/amu_top.pins.tsv
top-handoff: top-gds top-pins
top: top-gds runs/place_amu_top.png

# pictures
runs/place_%.png: $(BUILD)/%/4_place.def $(FLOW)/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ ADDITIONAL_LEFS="$(BANK_LEFS) $(if $(findstring amu_top,$*),$(TOP_LEFS))" \
	  HIDE_LAYERS="M1 V1 M2 V2 $(if $(findstring amu_top,$*),V4 M5 V5 M6 V6 V7 M8 V8 M9)" \
	  $(OPENROAD) -exit -no_splash -gui $(FLOW)/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
# the routed top with its signal layers, supply meshes hidden
runs/route_amu_top.png: $(TOP_DIR)/final.def $(FLOW)/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ ADDITIONAL_LEFS="$(BANK_LEFS) $(TOP_LEFS)" \
	  HIDE_LAYERS="M1 V1 V2 V3 V4 V5 V6 V7 M8 V8 M9" \
	  $(OPENROAD) -exit -no_splash -gui $(FLOW)/common/picture.tcl > $(TOP_DIR)/logs/picture_route.log 2>&1
pictures: runs/place_amu_bank.png runs/place_amu_top.png runs/route_amu_top.png

# floorplan and scan targets
check_floorplan = $(PYTHON) tests/check_floorplan.py --def $(1) \
  $(addprefix --settings ,$(FLOW)/settings/platform.tcl $(call settings,$(2),$(STAGES))) \
  --limits signoff/$(2).limits.toml $(addprefix --lef ,$(SC_LEF) $(3))

check-floorplan: $(BANK_DIR)/4_place.def
	$(call check_floorplan,$<,amu_bank,$(BANK_LEFS))
	@mkdir -p $(BANK_DIR)/logs
	@$(call check_floorplan,tests/cases/bank_misplaced.def,amu_bank,$(BANK_LEFS)) > $(BANK_DIR)/logs/check_floorplan_case.log 2>&1; \
	  cat $(BANK_DIR)/logs/check_floorplan_case.log; \
	  if tail -1 $(BANK_DIR)/logs/check_floorplan_case.log | grep -q ": FAIL$$"; then \
	    echo "tests/cases/bank_misplaced.def: rejected, as it must be"; \
	  else \
	    echo "tests/cases/bank_misplaced.def was not rejected by its checks"; exit 1; \
	  fi

# The bad cases mirror u_bank0 north to south, which turns its pins from band A to the outline,
# widen the notch to half the die, and deal the gated flops' clock pins out again among the gates,
# so that most scan hops change gate.
check-floorplan-top: $(TOP_DIR)/4_place.def
	$(call check_floorplan,$<,amu_top,$(TOP_LEFS))
	@mkdir -p $(TOP_DIR)/logs
	@sed -e 's/^\( *- u_bank0 amu_bank + FIXED ( [0-9-]* [0-9-]* )\) N ;/\1 FS ;/' $< > $(TOP_DIR)/logs/bank_mirrored.def
	@$(call check_floorplan,$(TOP_DIR)/logs/bank_mirrored.def,amu_top,$(TOP_LEFS)) > $(TOP_DIR)/logs/check_floorplan_case.log 2>&1; \
	  grep "pins facing the spine" $(TOP_DIR)/logs/check_floorplan_case.log; \
	  if grep -q "^FAIL pins facing the spine" $(TOP_DIR)/logs/check_floorplan_case.log; then \
	    echo "u_bank0 mirrored: rejected, as it must be"; \
	  else \
	    echo "u_bank0 mirrored was not rejected by the pin check"; exit 1; \
	  fi
	@awk '/^DIEAREA/ && NF == 26 { $$11 = $$15 = int($$19 / 2) } { print }' $< > $(TOP_DIR)/logs/notch_wide.def
	@$(call check_floorplan,$(TOP_DIR)/logs/notch_wide.def,amu_top,$(TOP_LEFS)) > $(TOP_DIR)/logs/check_floorplan_notch.log 2>&1; \
	  grep "outline" $(TOP_DIR)/logs/check_floorplan_notch.log; \
	  if grep -q "^FAIL outline" $(TOP_DIR)/logs/check_floorplan_notch.log; then \
	    echo "notch of half the width: rejected, as it must be"; \
	  else \
	    echo "notch of half the width was not rejected by the outline check"; exit 1; \
	  fi
	@$(PYTHON) tests/cases/mix_clock_pins.py --def $< --out $(TOP_DIR)/logs/clock_pins_mixed.def
	@$(call check_floorplan,$(TOP_DIR)/logs/clock_pins_mixed.def,amu_top,$(TOP_LEFS)) > $(TOP_DIR)/logs/check_floorplan_clock.log 2>&1; \
	  grep "scan chains" $(TOP_DIR)/logs/check_floorplan_clock.log; \
	  if grep -q "^FAIL scan chains" $(TOP_DIR)/logs/check_floorplan_clock.log; then \
	    echo "gated flops dealt out among the gates: rejected, as it must be"; \
	  else \
	    echo "gated flops dealt out among the gates were not rejected by the scan check"; exit 1; \
	  fi

clean-layout:
	rm -rf $(addprefix $(BANK_DIR)/,*.odb *.def *.gds *.sum *.metrics final.v final.spef logs handoff) $(addprefix $(TOP_DIR)/,*.odb *.def *.gds *.sum *.metrics final.v final.spef logs)

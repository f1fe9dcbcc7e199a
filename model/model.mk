MODEL_DIR := model
MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

model_pass := No error found.

# spine messages
model_runs := spine spine_large
model_src_spine := spine.m
model_src_spine_large := spine.m
model_set_spine_large := HOLD_DEPTH=3 LANE_DEPTH=2 RSP_DEPTH=2

# spine with the rules of the first plan, each must fail
model_runs += spine_plan_hold spine_plan_side spine_plan_inv spine_plan_count
model_src_spine_plan_hold := spine.m
model_set_spine_plan_hold := HOLD_BY_SECTOR=false
model_expect_spine_plan_hold := same sector performed out of acceptance order
model_src_spine_plan_side := spine.m
model_set_spine_plan_side := RETRY_WHEN_SIDE_FULL=false
model_expect_spine_plan_side := deadlock
model_src_spine_plan_inv := spine.m
model_set_spine_plan_inv := L1_WAITS_FOR_INV=false
model_expect_spine_plan_inv := acquire saw the release but a later read missed its write
model_src_spine_plan_count := spine.m
model_set_spine_plan_count := COUNT_AT_LANE=false
model_expect_spine_plan_count := release performed before an older request of its source

# an invalidation network that can deliver a message after later responses
model_runs += spine_network spine_network_wait
model_src_spine_network := spine.m
model_set_spine_network := NETWORK_ORDERED=false
model_expect_spine_network := acquire saw the release but a later read missed its write
model_src_spine_network_wait := spine.m
model_set_spine_network_wait := NETWORK_ORDERED=false L1_WAITS_FOR_NEW_MESSAGE=true

# bank pipeline: any request, then port pressure from forwarded atomics
model_runs += bank bank_port bank_port_plan
model_src_bank := bank_pipeline.m
model_src_bank_port := bank_pipeline.m
model_set_bank_port := ENTRIES=5 RSP_CREDITS=6 WAIT_LIMIT=9 ARRIVALS=1
model_src_bank_port_plan := bank_pipeline.m
model_set_bank_port_plan := ENTRIES=5 RSP_CREDITS=6 WAIT_LIMIT=9 ARRIVALS=1 STARVATION_BOUND=false
model_expect_bank_port_plan := request starved of the data-macro port

# forwarded atomic issued ahead of older ready requests
model_runs += bank_port_forward_first
model_src_bank_port_forward_first := bank_pipeline.m
model_set_bank_port_forward_first := ENTRIES=5 RSP_CREDITS=6 WAIT_LIMIT=6 ARRIVALS=1 FORWARD_FIRST=true

# fills to four other sectors starve a read unless the bound counts them
model_runs += bank_fill bank_fill_bound
model_src_bank_fill := bank_pipeline.m
model_set_bank_fill := ENTRIES=5 SECTORS=5 RSP_CREDITS=6 WAIT_LIMIT=12 ARRIVALS=2
model_expect_bank_fill := request starved of the data-macro port
model_src_bank_fill_bound := bank_pipeline.m
model_set_bank_fill_bound := ENTRIES=5 SECTORS=5 RSP_CREDITS=6 WAIT_LIMIT=12 ARRIVALS=2 FILL_IN_BOUND=true

# the clock rule of the bank model is always enabled, so its deadlock check
# is the liveness property
model_deadlock = $(if $(filter spine%,$(1)),stuck,off)
model_expect = $(if $(model_expect_$(1)),$(model_expect_$(1)),$(model_pass))
model_sed = $(foreach c,$(1),-e 's/^  $(firstword $(subst =, ,$(c))): .*;/  $(subst =,: ,$(c));/')

.PHONY: model
model: $(foreach run,$(model_runs),$(MODEL_OUT)/$(run).ok)
	@for run in $(model_runs); do \
	  printf '%-24s %s\n' $$run "$$(grep -E 'states, .* rules fired' $(MODEL_OUT)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

$(MODEL_OUT)/%.ok: $(MODEL_DIR)/spine.m $(MODEL_DIR)/bank_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e '' $(call model_sed,$(model_set_$*)) $(MODEL_DIR)/$(model_src_$*) > $(MODEL_OUT)/$*.m
	for c in $(model_set_$*); do grep -q "^  $${c%%=*}: $${c#*=};" $(MODEL_OUT)/$*.m || exit 1; done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$*) --colour off --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	-$(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1
	grep -q -F '$(call model_expect,$*)' $(MODEL_OUT)/$*.log
	touch $@

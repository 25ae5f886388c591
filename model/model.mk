# SETTINGS

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_TIME_LIMIT := 300

# CONFIGURATIONS
# A run is a model file with some constants replaced, written NAME=VALUE.

update_pipeline.source := update_pipeline
update_pipeline.constants :=

update_pipeline_one_entry.source := update_pipeline
update_pipeline_one_entry.constants := BUFFER_ENTRIES=1

bank_access.source := bank_access
bank_access.constants :=

bank_access_two_walkers.source := bank_access
bank_access_two_walkers.constants := ROWS=2 ENTRIES=1 WALKERS=2

# The walker turn runs keep one fold with two rows on one bank and a single
# buffer entry, so that write-backs force drains, and walkers read S0 only.
WALKER_TURN_CONSTANTS := WALKER_TURN=1 BUFFER_ENTRIES=1 FOLD_CHOICE=2 WALKER_SIGNATURES=1

update_pipeline_walker_turn.source := update_pipeline
update_pipeline_walker_turn.constants := $(WALKER_TURN_CONSTANTS)

bank_access_walker_turn.source := bank_access
bank_access_walker_turn.constants := ROWS=2 ENTRIES=1 WALKERS=2 WALKER_TURN=1

# The update-first runs take the walker turn constants, let the bit change in
# any cycle and merge states that differ only in the walkers' numbers, which
# halves them.
UPDATE_FIRST_CONSTANTS := $(WALKER_TURN_CONSTANTS) UPDATE_FIRST=1 WALKER_SYMMETRY=1

update_pipeline_update_first.source := update_pipeline
update_pipeline_update_first.constants := $(UPDATE_FIRST_CONSTANTS)

MODEL_RUNS := update_pipeline update_pipeline_one_entry bank_access bank_access_two_walkers \
  update_pipeline_walker_turn bank_access_walker_turn update_pipeline_update_first

# FAULTS AND BOUNDS
# Each of these must end in a counterexample. The bounds are lowered by
# one cycle to show that the stated values are the least that hold.

no_split.source := update_pipeline
no_split.constants := FAULT_NO_SPLIT=1

match_signature.source := update_pipeline
match_signature.constants := FAULT_MATCH_SIGNATURE=1

skip_on_history.source := update_pipeline
skip_on_history.constants := FAULT_SKIP_ON_HISTORY=1

slot_grant.source := update_pipeline
slot_grant.constants := FAULT_SLOT_GRANT=1

uncounted_writes.source := update_pipeline
uncounted_writes.constants := BUFFER_ENTRIES=1 FAULT_UNCOUNTED_WRITES=1

walker_age_bound.source := update_pipeline
walker_age_bound.constants := WALKER_AGE_LIMIT=BUFFER_STAGE-ADJUST_STAGE-1

stall_bound.source := update_pipeline
stall_bound.constants := BUFFER_ENTRIES=1 STALL_LIMIT=BUFFER_STAGE

free_at_completion.source := bank_access
free_at_completion.constants := FAULT_FREE_AT_COMPLETION=1

early_landing.source := bank_access
early_landing.constants := FAULT_EARLY_LANDING=1

walker_wait_bound.source := update_pipeline
walker_wait_bound.constants := $(WALKER_TURN_CONSTANTS) WALKER_WAIT_LIMIT=BUFFER_STAGE

turn_without_forced.source := update_pipeline
turn_without_forced.constants := $(WALKER_TURN_CONSTANTS) FAULT_TURN_WITHOUT_FORCED=1

no_long_wait.source := update_pipeline
no_long_wait.constants := $(WALKER_TURN_CONSTANTS) FAULT_NO_LONG_WAIT=1

idle_drain_estimate.source := update_pipeline
idle_drain_estimate.constants := $(WALKER_TURN_CONSTANTS) FAULT_IDLE_DRAIN_ESTIMATE=1

update_first_idle_drain_estimate.source := update_pipeline
update_first_idle_drain_estimate.constants := $(UPDATE_FIRST_CONSTANTS) FAULT_IDLE_DRAIN_WHILE_SET=1

update_first_bound_at_clear.source := update_pipeline
update_first_bound_at_clear.constants := $(UPDATE_FIRST_CONSTANTS) FAULT_BOUND_AT_CLEAR=1

update_first_wait_bound.source := update_pipeline
update_first_wait_bound.constants := $(UPDATE_FIRST_CONSTANTS) WALKER_WAIT_LIMIT=BUFFER_STAGE

update_first_bound_while_set.source := update_pipeline
update_first_bound_while_set.constants := $(UPDATE_FIRST_CONSTANTS) FAULT_BOUND_WHILE_SET=1

MODEL_FAULTS := no_split match_signature skip_on_history slot_grant uncounted_writes \
  walker_age_bound stall_bound free_at_completion early_landing \
  walker_wait_bound turn_without_forced no_long_wait idle_drain_estimate \
  update_first_idle_drain_estimate update_first_bound_at_clear update_first_wait_bound \
  update_first_bound_while_set

# RULES

model_name = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))
set_constant = sed -i -E 's/^(  $(call model_name,$(1)): )[^;]*;/\1$(call model_value,$(1));/' $(2) \
  && grep -q '^  $(call model_name,$(1)): $(call model_value,$(1));' $(2)

.PHONY: model model-faults
.NOTPARALLEL: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fault)

$(MODEL_BUILD)/rumur.found:
	mkdir -p $(@D)
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --version > $@

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/update_pipeline.m $(MODEL_DIR)/bank_access.m $(MODEL_DIR)/model.mk
	mkdir -p $(@D)
	cp $(MODEL_DIR)/$($*.source).m $@
	$(foreach constant,$($*.constants),$(call set_constant,$(constant),$@) &&) true

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/rumur.found
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; echo '$*: failed, see $@.run'; exit 1; }
	grep -q 'No error found' $@.run
	grep -E 'states, .* rules fired' $@.run | sed 's/^[[:space:]]*/$*: /'
	mv $@.run $@

$(MODEL_BUILD)/%.fault: $(MODEL_BUILD)/%
	if timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1; then echo '$*: no counterexample'; exit 1; fi
	grep -q 'error(s) found' $@.run
	grep -E 'Assertion failed|invariant .* failed|liveness .* violated' $@.run | sed 's/^[[:space:]]*/$*: /'
	mv $@.run $@

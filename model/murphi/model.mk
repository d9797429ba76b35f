# ---------------------------------------------------------------------------
# model.mk  Murphi protocol models and their seeded faults
# ---------------------------------------------------------------------------

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD  := build/murphi
MODEL_CC     := cc -O2 -mcx16 -pthread
MODEL_LIMIT  := 300

pau_messages.deadlock   := stuck
pau_bank_cycle.deadlock := off

# ===========================================================================
# Runs
# ===========================================================================

# Each run names its model, the constants it changes and the result it must
# give. A seeded fault must stop on its own message, so a check that never
# fires is caught as well as a design error.

MODEL_RUNS :=

MODEL_RUNS                     += messages_base
messages_base.model            := pau_messages
messages_base.set              :=
messages_base.expect           := pass

MODEL_RUNS                     += messages_min
messages_min.model             := pau_messages
messages_min.set               := MIN_MODE=true
messages_min.expect            := pass

MODEL_RUNS                     += cycle_base
cycle_base.model               := pau_bank_cycle
cycle_base.set                 :=
cycle_base.expect              := pass

MODEL_RUNS                     += cycle_min
cycle_min.model                := pau_bank_cycle
cycle_min.set                  := MIN_MODE=true
cycle_min.expect               := pass

MODEL_RUNS                     += cycle_depth3
cycle_depth3.model             := pau_bank_cycle
cycle_depth3.set               := MERGE_DEPTH=3 REQUESTS=7
cycle_depth3.expect            := pass

# seeded faults, message model
MODEL_RUNS                     += messages_credit_excess
messages_credit_excess.model   := pau_messages
messages_credit_excess.set     := CREDITS=MERGE_DEPTH+3
messages_credit_excess.expect  := request arrives at a full landing buffer

MODEL_RUNS                     += messages_credit_twice
messages_credit_twice.model    := pau_messages
messages_credit_twice.set      := ENTRY_CREDIT=true
messages_credit_twice.expect   := crossbar credit above its bound

MODEL_RUNS                     += messages_credit_leak
messages_credit_leak.model     := pau_messages
messages_credit_leak.set       := MERGE_CREDIT=false REQUESTS=2
messages_credit_leak.expect    := deadlock

MODEL_RUNS                     += messages_grant_by_lane
messages_grant_by_lane.model   := pau_messages
messages_grant_by_lane.set     := GRANT_OLDEST=false
messages_grant_by_lane.expect  := winner is not the first update

MODEL_RUNS                     += messages_any_lane
messages_any_lane.model        := pau_messages
messages_any_lane.set          := MIN_MODE=true LANE_BY_BANK=false
messages_any_lane.expect       := winners of a vertex leave out of applied order

MODEL_RUNS                     += messages_merge_drops
messages_merge_drops.model     := pau_messages
messages_merge_drops.set       := MIN_MODE=true MERGE_KEEPS_MIN=false
messages_merge_drops.expect    := settled word equals the reference

MODEL_RUNS                     += messages_tie_younger
messages_tie_younger.model     := pau_messages
messages_tie_younger.set       := MIN_MODE=true TIE_TO_OLDER=false
messages_tie_younger.expect    := winner not below an earlier candidate

# seeded faults, cycle model
MODEL_RUNS                     += cycle_no_forwarding
cycle_no_forwarding.model      := pau_bank_cycle
cycle_no_forwarding.set        := FORWARDING=false
cycle_no_forwarding.expect     := winner is not the first update

MODEL_RUNS                     += cycle_forward_half
cycle_forward_half.model       := pau_bank_cycle
cycle_forward_half.set         := FORWARD_WHOLE_ROW=false
cycle_forward_half.expect      := settled word equals the reference

MODEL_RUNS                     += cycle_match_after_issue
cycle_match_after_issue.model  := pau_bank_cycle
cycle_match_after_issue.set    := MIN_MODE=true ISSUE_LEAVES_MATCH=false
cycle_match_after_issue.expect := settled word equals the reference

MODEL_RUNS                     += cycle_no_reserve
cycle_no_reserve.model         := pau_bank_cycle
cycle_no_reserve.set           := WINNER_RESERVE=false
cycle_no_reserve.expect        := winner queue overflow

MODEL_RUNS                     += cycle_credit_excess
cycle_credit_excess.model      := pau_bank_cycle
cycle_credit_excess.set        := CREDITS=MERGE_DEPTH+3 REQUESTS=7
cycle_credit_excess.expect     := request arrives at a full landing buffer

MODEL_RUNS                     += cycle_one_credit
cycle_one_credit.model         := pau_bank_cycle
cycle_one_credit.set           := CREDIT_RETURN=1
cycle_one_credit.expect        := liveness property "every update completes" violated

# ===========================================================================
# Rules
# ===========================================================================

model_name  = $(firstword $(subst =, ,$(1)))
model_value = $(lastword $(subst =, ,$(1)))

# A seeded fault runs on one thread, so that the search is breadth first and
# stops at the same shortest counterexample on every run.
define model_run
$(MODEL_BUILD)/$(1).log: $(MODEL_SOURCE)/$($(1).model).m $(MODEL_SOURCE)/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$($(1).set),-e 's/^\(  $(call model_name,$(s))  *:\).*/\1 $(call model_value,$(s));/') $$< > $(MODEL_BUILD)/$(1).m
	$(foreach s,$($(1).set),grep -q '^  $(call model_name,$(s))  *: $(call model_value,$(s));' $(MODEL_BUILD)/$(1).m && ) true
	rumur --quiet --threads $(if $(filter pass,$($(1).expect)),2,1) --deadlock-detection $($($(1).model).deadlock) $(MODEL_BUILD)/$(1).m --output $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_BUILD)/$(1).c -o $(MODEL_BUILD)/$(1)
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	if [ '$($(1).expect)' = pass ]; then \
	  [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).out; \
	else \
	  [ $$$$status -eq 1 ] && grep -qF -- '$($(1).expect)' $(MODEL_BUILD)/$(1).out; \
	fi || { echo "$(1): expected '$($(1).expect)', exit status $$$$status, see $(MODEL_BUILD)/$(1).out"; exit 1; }
	@printf '%s: %s:%s\n' '$(1)' '$($(1).expect)' "$$$$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$(1).out)"
	mv $(MODEL_BUILD)/$(1).out $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODEL_RUNS)))

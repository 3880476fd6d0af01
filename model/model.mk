# MODEL CHECKING
MODEL_BUILD = $(or $(BUILD),build)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_FLAGS_protocol := --deadlock-detection stuck
MODEL_FLAGS_pipeline := --deadlock-detection stuttering --pack-state off

# PLANTED BUGS
# Each mutant edits one model, and its run must end on the error named here.
MODEL_MUTANTS := two-slots freeze-early redirect-in-dir hold-in-flight-ignored free-with-hold-in-flight \
	stale-page-data eviction-switches-early self-move early-end-frees-at-once early-end-releases-unchanged \
	directory-after-answer \
	freeze-wait-two hold-decision-ignored own-lane-ignored hold-reserve-registers-only \
	no-capture no-p2-bypass hold-decision-unchecked

MODEL_OF_two-slots := protocol
MODEL_ERROR_two-slots := invariant "one slot for the page" failed
MODEL_EDIT_two-slots := -e 's/if slot_for_page() = SLOTS & !(exists/if !(exists/'

MODEL_OF_freeze-early := protocol
MODEL_ERROR_freeze-early := request reached a home that does not hold the page
MODEL_EDIT_freeze-early := -e '/    & !(exists r: requester_t do slot\[s\].early\[r\] endexists)/d'

MODEL_OF_redirect-in-dir := protocol
MODEL_ERROR_redirect-in-dir := request reached a home that does not hold the page
MODEL_EDIT_redirect-in-dir := -e 's/case ALLOC, FREEZE, DIR, REFUSE:/case ALLOC, FREEZE, REFUSE:/' \
	-e 's/case DRAIN, COMMIT, RETIRE:/case DIR, DRAIN, COMMIT, RETIRE:/'

MODEL_OF_hold-in-flight-ignored := protocol
MODEL_ERROR_hold-in-flight-ignored := held request overtaken by a newer one
MODEL_EDIT_hold-in-flight-ignored := -e 's/if slot\[hit\].held.count > 0 | hold_pending(hit) then/if slot[hit].held.count > 0 then/'

MODEL_OF_free-with-hold-in-flight := protocol
MODEL_ERROR_free-with-hold-in-flight := held request overtaken by a newer one
MODEL_EDIT_free-with-hold-in-flight := -e 's/= REFUSE) & slot\[s\].held.count = 0 & !hold_pending(s)/= REFUSE) \& slot[s].held.count = 0/'

MODEL_OF_stale-page-data := protocol
MODEL_ERROR_stale-page-data := line served with stale data
MODEL_EDIT_stale-page-data := -e 's/l, slot\[s\].data\[l\]);/l, 0);/'

MODEL_OF_eviction-switches-early := protocol
MODEL_ERROR_eviction-switches-early := held request overtaken by a newer one
MODEL_EDIT_eviction-switches-early := -e 's/    if slot\[s\].phase != FREE then/    if slot[s].phase != FREE \& slot[s].phase != REFUSE then/' \
	-e 's/    i = j | slot\[i\].phase = FREE | slot\[j\].phase = FREE/    i = j | slot[i].phase = FREE | slot[j].phase = FREE | slot[i].phase = REFUSE | slot[j].phase = REFUSE/'

MODEL_OF_self-move := protocol
MODEL_ERROR_self-move := directory reached a home that holds the page
MODEL_EDIT_self-move := -e 's/slot\[s\].phase = ALLOC & current_home() != slot\[s\].new_home/slot[s].phase = ALLOC/'

MODEL_OF_early-end-frees-at-once := protocol
MODEL_ERROR_early-end-frees-at-once := held request overtaken by a newer one
MODEL_EDIT_early-end-frees-at-once := -e '/alloc drops a move/,/end;/{/release_home/d;s/slot\[s\].phase := REFUSE;/free_slot(s);/}'

MODEL_OF_early-end-releases-unchanged := protocol
MODEL_ERROR_early-end-releases-unchanged := request reached a home that does not hold the page
MODEL_EDIT_early-end-releases-unchanged := -e '/alloc drops a move/,/end;/s/release_home := current_home();/release_home := DEFAULT_HOME;/'

MODEL_OF_directory-after-answer := protocol
MODEL_ERROR_directory-after-answer := unexpected directory flit
MODEL_EDIT_directory-after-answer := -e 's/(s.phase = FREEZE & s.freeze_sent | s.phase = DIR)/s.phase = DIR/'

MODEL_OF_freeze-wait-two := pipeline
MODEL_ERROR_freeze-wait-two := request reached a home that does not hold the page
MODEL_EDIT_freeze-wait-two := -e 's/^  FREEZE_WAIT: 3;/  FREEZE_WAIT: 2;/'

MODEL_OF_hold-decision-ignored := pipeline
MODEL_ERROR_hold-decision-ignored := held request overtaken by a newer one
MODEL_EDIT_hold-decision-ignored := -e 's/if now.held.count > 0 | hold_in_decision() then/if now.held.count > 0 then/'

MODEL_OF_own-lane-ignored := pipeline
MODEL_ERROR_own-lane-ignored := held request overtaken by a newer one
MODEL_EDIT_own-lane-ignored := -e 's/if now.held.count > 0 | hold_in_decision() then/if now.held.count > 0 | exists o: lane_t do o != l \& now.lane[o].decision.valid \& now.lane[o].decision.kind = HOLD endexists then/'

MODEL_OF_hold-reserve-registers-only := pipeline
MODEL_ERROR_hold-reserve-registers-only := hold decision found no free entry
MODEL_EDIT_hold-reserve-registers-only := -e 's/    if granted(l) then/    if false then/'

MODEL_OF_no-capture := pipeline
MODEL_ERROR_no-capture := profiler update lost a count
MODEL_EDIT_no-capture := -e 's/next.p2.value := writeback_value(now.p1.page);/next.p2.value := now.counts[now.p1.page];/'

MODEL_OF_no-p2-bypass := pipeline
MODEL_ERROR_no-p2-bypass := profiler update lost a count
MODEL_EDIT_no-p2-bypass := -e 's/next.p2.value := bump(now.p2.value);/next.p2.value := now.counts[now.p1.page];/'

MODEL_OF_hold-decision-unchecked := pipeline
MODEL_ERROR_hold-decision-unchecked := invariant "held requests have a slot" failed
MODEL_EDIT_hold-decision-unchecked := -e 's/return now.held.count = 0 & !hold_in_decision();/return now.held.count = 0;/' \
	-e 's/elsif now.held.count = 0 & !hold_in_decision() then/elsif now.held.count = 0 then/'

# RECIPES
# model_verify name source flags: generate, compile and run one verifier
define model_verify
	rumur --quiet --threads $(MODEL_THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	/usr/bin/time -f '%e s' -o $(MODEL_BUILD)/$(1).time \
		timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
		echo $$? > $(MODEL_BUILD)/$(1).status
endef

define model_pass
	$(call model_verify,$(1),model/$(1).m,$(MODEL_FLAGS_$(1)))
	@test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log || \
		{ grep -A 3 'error trace for\|violated\|not hit' $(MODEL_BUILD)/$(1).log; \
		echo "model: $(1) failed with status $$(cat $(MODEL_BUILD)/$(1).status), see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "model: $(1) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -n 1) in $$(cat $(MODEL_BUILD)/$(1).time)"

endef

define model_mutant
	sed $(MODEL_EDIT_$(1)) model/$(MODEL_OF_$(1)).m > $(MODEL_BUILD)/mutant-$(1).m
	@! cmp -s model/$(MODEL_OF_$(1)).m $(MODEL_BUILD)/mutant-$(1).m || \
		{ echo "model: mutant $(1) no longer changes model/$(MODEL_OF_$(1)).m"; exit 1; }
	$(call model_verify,mutant-$(1),$(MODEL_BUILD)/mutant-$(1).m,$(MODEL_FLAGS_$(MODEL_OF_$(1))))
	@test "$$(cat $(MODEL_BUILD)/mutant-$(1).status)" = 1 && grep -qF '$(MODEL_ERROR_$(1))' $(MODEL_BUILD)/mutant-$(1).log || \
		{ echo "model: mutant $(1) was not caught, see $(MODEL_BUILD)/mutant-$(1).log"; exit 1; }
	@echo 'model: mutant $(1) caught: $(MODEL_ERROR_$(1))'

endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@command -v timeout > /dev/null && test -x /usr/bin/time || { echo "model: timeout or /usr/bin/time is missing"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(call model_pass,protocol)
	$(call model_pass,pipeline)
	$(foreach mutant,$(MODEL_MUTANTS),$(call model_mutant,$(mutant)))

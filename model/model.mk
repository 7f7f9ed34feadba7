# PROTOCOL MODELS, run outside CI

MODEL_DIR     := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC      := cc -O2 -mcx16
PIPELINE      := model/lookup_pipeline.m
MESSAGES      := model/miss_messages.m

.PHONY: model model-broken model-tools

# CHECKED RUNS
# Each run is a copy of a model with constants set as NAME=VALUE.

MODEL_RUNS := pipeline pipeline_ways pipeline_queue pipeline_answer \
              messages messages_live messages_answer

pipeline_SOURCE        := $(PIPELINE)
pipeline_SET           :=
pipeline_ways_SOURCE   := $(PIPELINE)
pipeline_ways_SET      := PAGES=3 SCRUBBING=false
pipeline_queue_SOURCE  := $(PIPELINE)
pipeline_queue_SET     := PORTS=3 SCRUBBING=false INVALIDATORS=3
pipeline_answer_SOURCE := $(PIPELINE)
pipeline_answer_SET    := PORTS=3 SCRUBBING=false INVALIDATORS=3 ROOT_CHANGES=false \
                          ADMIT_BY_CREDIT=false WAITERS_TAKE_RESULT=true
messages_SOURCE        := $(MESSAGES)
messages_SET           :=
messages_live_SOURCE   := $(MESSAGES)
messages_live_SET      := REQUESTS=2 PROVE_ANSWERS=true
messages_answer_SOURCE := $(MESSAGES)
messages_answer_SET    := ADMIT_BY_CREDIT=false WAITERS_TAKE_RESULT=true ROOT_CHANGES=false

# BROKEN RULES
# Each must fail, and with the message given. One thread keeps the search
# breadth-first, so the counterexample is a shortest one.

MODEL_BROKEN := match_in_cycle_1 fill_split tag_after_lookup fill_during_scrub \
                clear_during_scrub fill_during_clear hold_with_replay orphan_waiter \
                fault_keeps_waiters overtaken_walk_matches megapage_one_set \
                filter_cleared_at_end stale_pointer_cached release_in_pipeline \
                replay_held_miss filled_owner_outlives_fence queued_miss_caches_pointer \
                queued_miss_fills

match_in_cycle_1_SOURCE := $(PIPELINE)
match_in_cycle_1_SET    := MATCH_STAGE=1
match_in_cycle_1_EXPECT := one walk owner per page

fill_split_SOURCE := $(PIPELINE)
fill_split_SET    := PAGES=3 SCRUBBING=false FILL_BACK_TO_BACK=false
fill_split_EXPECT := invalidation answered with an old entry in place

tag_after_lookup_SOURCE := $(PIPELINE)
tag_after_lookup_SET    := PAGES=3 SCRUBBING=false INVALIDATORS=0 FILL_BACK_TO_BACK=false
tag_after_lookup_EXPECT := hit on a translation word of another page

fill_during_scrub_SOURCE := $(PIPELINE)
fill_during_scrub_SET    := FILL_WAITS_FOR_SCRUB=false
fill_during_scrub_EXPECT := scrub rewrite restores a word

clear_during_scrub_SOURCE := $(PIPELINE)
clear_during_scrub_SET    := CLEAR_WAITS_FOR_SCRUB=false
clear_during_scrub_EXPECT := scrub rewrite restores a word

fill_during_clear_SOURCE := $(PIPELINE)
fill_during_clear_SET    := FILL_WAITS_FOR_CLEAR=false
fill_during_clear_EXPECT := fill writing under an invalidation

hold_with_replay_SOURCE := $(PIPELINE)
hold_with_replay_SET    := PORTS=3 SCRUBBING=false ADMIT_BY_CREDIT=false
hold_with_replay_EXPECT := a page is held in one way at most

orphan_waiter_SOURCE := $(PIPELINE)
orphan_waiter_SET    := SAME_CYCLE_END=false
orphan_waiter_EXPECT := waiters wait on a live owner

fault_keeps_waiters_SOURCE := $(MESSAGES)
fault_keeps_waiters_SET    := REQUESTS=2 PROVE_ANSWERS=true FAULT_RELEASES_WAITERS=false
fault_keeps_waiters_EXPECT := waiters wait on a live owner

overtaken_walk_matches_SOURCE := $(MESSAGES)
overtaken_walk_matches_SET    := OVERTAKEN_STOPS_MATCHING=false INVAL_WAITS_FOR_WALK=false
overtaken_walk_matches_EXPECT := from before a completed invalidation

megapage_one_set_SOURCE := $(MESSAGES)
megapage_one_set_SET    := MEGAPAGE_FILTER=false
megapage_one_set_EXPECT := invalidation answered with an old entry in place

filter_cleared_at_end_SOURCE := $(MESSAGES)
filter_cleared_at_end_SET    := FILTER_CLEARED_AT_START=false
filter_cleared_at_end_EXPECT := megapage piece is marked in the filter

stale_pointer_cached_SOURCE := $(MESSAGES)
stale_pointer_cached_SET    := STALE_WALK_SKIPS_CACHE=false
stale_pointer_cached_EXPECT := from before a completed invalidation

release_in_pipeline_SOURCE := $(MESSAGES)
release_in_pipeline_SET    := ADMIT_BY_CREDIT=false WAITERS_TAKE_RESULT=true RELEASE_WITHOUT_SLOT=false
release_in_pipeline_EXPECT := deadlock

replay_held_miss_SOURCE := $(MESSAGES)
replay_held_miss_SET    := ADMIT_BY_CREDIT=false HELD_MISS_REPLAYS=true
replay_held_miss_EXPECT := deadlock

filled_owner_outlives_fence_SOURCE := $(MESSAGES)
filled_owner_outlives_fence_SET    := ADMIT_BY_CREDIT=false WAITERS_TAKE_RESULT=true RELEASE_BEFORE_INVAL=false
filled_owner_outlives_fence_EXPECT := translation from before a completed invalidation

queued_miss_caches_pointer_SOURCE := $(MESSAGES)
queued_miss_caches_pointer_SET    := QUEUED_MISS_MARKED=false
queued_miss_caches_pointer_EXPECT := walk-cache pointer from before a completed invalidation

queued_miss_fills_SOURCE := $(PIPELINE)
queued_miss_fills_SET    := PORTS=3 SCRUBBING=false INVALIDATORS=3 ADMIT_BY_CREDIT=false \
                            WAITERS_TAKE_RESULT=true QUEUED_MISS_MARKED=false
queued_miss_fills_EXPECT := translation from before a completed invalidation

# TOOLS

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# BUILD ONE VERIFIER
# $(1) run name, $(2) source, $(3) NAME=VALUE settings, $(4) threads

define model_verifier
$(MODEL_DIR)/$(1): $(2) model/model.mk | model-tools
	@mkdir -p $(MODEL_DIR)
	cp $(2) $(MODEL_DIR)/$(1).m
	@for pair in $(3); do \
	  name=$$$${pair%%=*}; value=$$$${pair#*=}; \
	  sed -i "s/^\(  $$$$name *:\) [^;]*;/\1 $$$$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$$$name *: $$$$value;" $(MODEL_DIR)/$(1).m \
	    || { echo "model: $(1) has no constant $$$$name"; exit 1; }; \
	done
	rumur --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $$@ $(MODEL_DIR)/$(1).c -lpthread
endef

# CHECKED RUN
# It passes with no error and every cover hit, within the time limit.

define model_run
$(call model_verifier,$(1),$($(1)_SOURCE),$($(1)_SET),$(THREADS))

$(MODEL_DIR)/$(1).pass: $(MODEL_DIR)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_DIR)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	  grep -A2 "error trace for\|not hit" $(MODEL_DIR)/$(1).log | head -20; \
	  echo "model: $(1) FAILED"; exit 1; \
	fi; \
	echo "$(1): $$$$(grep 'states, ' $(MODEL_DIR)/$(1).log | sed 's/^[[:space:]]*//') wall $$$${seconds} s" \
	  | tee $$@
endef

# BROKEN RUN
# It fails with the expected message and prints the counterexample length.

define model_broken
$(call model_verifier,broken_$(1),$($(1)_SOURCE),$($(1)_SET),1)

$(MODEL_DIR)/broken_$(1).pass: $(MODEL_DIR)/broken_$(1)
	@timeout $(MODEL_TIMEOUT) $$< > $(MODEL_DIR)/broken_$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 0 ] || [ $$$$status -eq 124 ]; then \
	  echo "model: broken rule $(1) was not found"; exit 1; \
	fi; \
	if ! grep -q "$($(1)_EXPECT)" $(MODEL_DIR)/broken_$(1).log; then \
	  grep -A2 "error trace for" $(MODEL_DIR)/broken_$(1).log; \
	  echo "model: broken rule $(1) failed for another reason"; exit 1; \
	fi; \
	steps=$$$$(grep -c '^Rule .* fired\.$$$$' $(MODEL_DIR)/broken_$(1).log); \
	cycles=$$$$(grep -c '^Rule "cycle".* fired\.$$$$' $(MODEL_DIR)/broken_$(1).log); \
	if [ $$$$cycles -gt 0 ]; then steps="$$$$steps steps, $$$$cycles clock cycles"; else steps="$$$$steps steps"; fi; \
	echo "broken_$(1): \"$($(1)_EXPECT)\" after $$$$steps" | tee $$@
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
$(foreach run,$(MODEL_BROKEN),$(eval $(call model_broken,$(run))))

model-broken: $(foreach run,$(MODEL_BROKEN),$(MODEL_DIR)/broken_$(run).pass)

model: $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass) model-broken
	@cat $(foreach run,$(MODEL_RUNS),$(MODEL_DIR)/$(run).pass) \
	     $(foreach run,$(MODEL_BROKEN),$(MODEL_DIR)/broken_$(run).pass) > $(MODEL_DIR)/summary.txt
	@echo "model: $(words $(MODEL_RUNS)) runs passed, $(words $(MODEL_BROKEN)) broken rules found"

BUILD := ../build/model
THREADS := 4
RUMUR := rumur
CC := cc
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off --quiet
CFLAGS := -std=c11 -O2 -mcx16

MODELS := wqs_messages wqs_pipeline
LATE_MODELS := wqs_messages_late wqs_pipeline_late

# Each fault flips one constant of a model to false. The checker must then find a counterexample.
MESSAGE_FAULTS := OWNER_KEPT_UNTIL_DRAINED TAG_FREED_ONLY_ON_OK RESERVE_RESPONSE_CREDIT
PIPELINE_FAULTS := FORWARD_NEXT_FROM_S2 FORWARD_WORDS_FROM_S2 FORWARD_WORDS_FROM_S3 \
  FORWARD_HEAD_FROM_S2 FORWARD_FREE_HEAD_FROM_S2 FORWARD_FREED_SLOT_FROM_S2 \
  FORWARD_FREE_TAIL_FROM_S2 CORRECT_FREE_COUNT_FROM_S2 FOLD_S1_WORK FOLD_S1_HELD \
  ENQ_WORK_ONLY_WITH_SLOT COUNT_FROM_QUEUE_WORD RELOAD_WITHOUT_ELIGIBLE_CREDIT \
  LOCKED_FOR_ANY_OWNER LOCKED_BESIDE_UNPICKABLE_WORK
LATE_PIPELINE_FAULTS := CHECK_FORWARDED_COUNT DROP_KEEPS_COUNT CHECK_IN_DEQUEUE_MODE

FAULTS := $(MESSAGE_FAULTS:%=$(BUILD)/fail/wqs_messages-%.fail) \
  $(PIPELINE_FAULTS:%=$(BUILD)/fail/wqs_pipeline-%.fail) \
  $(BUILD)/fail/wqs_messages-DROPPED_RELEASE_FREES_TAG.fail \
  $(LATE_PIPELINE_FAULTS:%=$(BUILD)/fail/wqs_pipeline_late-%.fail)

.PHONY: all late-change check-fails clean tool
.SECONDARY:

SUMMARY = for log in $^; do echo "$$(basename $$log .log): $$(grep -A2 'Status:' $$log | tail -n 1 | sed 's/^\s*//') $$(grep 'states, .* rules fired in' $$log | sed 's/^\s*//')"; done

all: $(MODELS:%=$(BUILD)/%.log) $(LATE_MODELS:%=$(BUILD)/%.log)
	@$(SUMMARY)

late-change: $(LATE_MODELS:%=$(BUILD)/%.log)
	@$(SUMMARY)

check-fails: $(FAULTS)

clean:
	rm -rf $(BUILD)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }

$(BUILD) $(BUILD)/fail:
	mkdir -p $@

# BUILD AND RUN

$(BUILD)/%.c: %.m | tool $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(BUILD)/fail/%.c: $(BUILD)/fail/%.m | tool
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) $< -o $@ -lpthread

$(BUILD)/%.log: $(BUILD)/%
	$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	mv $@.run $@

# The late change answers an out-of-order release with status 7.
$(BUILD)/wqs_messages_late.m: wqs_messages.m | $(BUILD)
	sed 's/^  RELEASE_ORDER_CHECK: false;/  RELEASE_ORDER_CHECK: true;/' $< > $@
	grep -q '^  RELEASE_ORDER_CHECK: true;' $@

$(BUILD)/%_late.c: $(BUILD)/%_late.m | tool
	$(RUMUR) $(RUMUR_FLAGS) $< --output $@

# The pipeline's late variant also writes modes, on a cut-down slice that
# keeps each run under five minutes.
LATE_PIPELINE := -e 's/^  RELEASE_ORDER_CHECK: false;/  RELEASE_ORDER_CHECK: true;/' \
  -e 's/^  MODE_WRITES: false;/  MODE_WRITES: true;/' -e 's/^  SLOTS: 3;/  SLOTS: 2;/' \
  -e 's/^ruleset last_weight: 0..1 do/ruleset last_weight: 1..1 do/' -e 's/^  weight\[0\] := 2;/  weight[0] := 1;/'

$(BUILD)/wqs_pipeline_late.m: wqs_pipeline.m | $(BUILD)
	sed $(LATE_PIPELINE) $< > $@
	test $$(grep -c -e '^  RELEASE_ORDER_CHECK: true;' -e '^  MODE_WRITES: true;' -e '^  SLOTS: 2;' \
	  -e '^ruleset last_weight: 1..1 do' -e '^  weight\[0\] := 1;' $@) -eq 5

# KNOWN BAD VARIANTS

$(BUILD)/fail/wqs_messages-%.m: wqs_messages.m | $(BUILD)/fail
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/fail/wqs_pipeline-%.m: wqs_pipeline.m | $(BUILD)/fail
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(BUILD)/fail/wqs_pipeline_late-%.m: $(BUILD)/wqs_pipeline_late.m | $(BUILD)/fail
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# After the late change a dropped release must keep its tag for the retry.
$(BUILD)/fail/wqs_messages-DROPPED_RELEASE_FREES_TAG.m: wqs_messages.m | $(BUILD)/fail
	sed -e 's/^  RELEASE_ORDER_CHECK: false;/  RELEASE_ORDER_CHECK: true;/' \
	    -e 's/^  STRAY_RELEASES: true;/  STRAY_RELEASES: false;/' \
	    -e 's/^  TAG_FREED_ONLY_ON_OK: true;/  TAG_FREED_ONLY_ON_OK: false;/' $< > $@
	test $$(grep -c '^  \(RELEASE_ORDER_CHECK: true\|STRAY_RELEASES: false\|TAG_FREED_ONLY_ON_OK: false\);' $@) -eq 3

$(BUILD)/fail/%.fail: $(BUILD)/fail/%
	@if $< > $(BUILD)/fail/$*.log 2>&1; then echo "$*: no counterexample found"; exit 1; fi
	@grep -q 'error trace for the error' $(BUILD)/fail/$*.log || { tail -n 20 $(BUILD)/fail/$*.log; exit 1; }
	@grep -A2 'error trace for the error' $(BUILD)/fail/$*.log | tail -n 1 | sed 's/^\s*/$*: /' | tee $@

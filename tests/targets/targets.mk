.PHONY: targets targets-check-fails

# TARGETS
# The targets that the sign-off command does not measure, from the routed levels, the last whole sign-off run
# of each level and the bench logs of the top's run. Nothing is rebuilt here, and a missing input fails.
TARGETS_DIR = $(BUILD)/targets
TARGETS_SLICE_SIGNOFF ?= $(BUILD)/signoff/wqs_slice
TARGETS_TOP_SIGNOFF ?= $(BUILD)/signoff/wqs_top
TARGETS_BENCH ?= $(TARGETS_TOP_SIGNOFF)/bench

TARGETS_INPUTS = --kit-lef $(PLATFORM_DIR)/lef \
	--slice-synth $(SLICE_NETLIST) --top-synth $(TOP_NETLIST) \
	--slice-def $(SLICE_DIR)/6_final.def --top-def $(TOP_DIR)/6_final.def \
	--slice-netlist $(SLICE_DIR)/6_final.v --top-netlist $(TOP_DIR)/6_final.v \
	--slice-abstract $(SLICE_VIEWS)/wqs_slice.lef \
	--slice-report $(TARGETS_SLICE_SIGNOFF)/report.json --top-report $(TARGETS_TOP_SIGNOFF)/report.json \
	--slice-limits signoff/wqs_slice.limits.toml --top-limits signoff/wqs_top.limits.toml \
	--bench $(TARGETS_BENCH) --pending signoff/pending

# $(call targets_run,OPTIONS): the real inputs, of which OPTIONS replace some
targets_run = $(PYTHON) tests/targets/targets.py $(TARGETS_INPUTS) $(1)

targets:
	@mkdir -p $(TARGETS_DIR)
	$(call targets_run) > $(TARGETS_DIR)/targets.log 2>&1 || { cat $(TARGETS_DIR)/targets.log; exit 1; }
	@cat $(TARGETS_DIR)/targets.log

# BAD INPUTS
# Each run takes the real inputs with one of them spoiled and must fail with the message that names the
# fault. A miss that is listed in the pending rows must print OPEN instead.
TARGETS_BAD = $(TARGETS_DIR)/bad
TARGETS_FIXTURES = tests/cases/targets
TARGETS_HIGH_DROP = --top-report $(TARGETS_FIXTURES)/wqs_top_report.json --slice-report $(TARGETS_FIXTURES)/wqs_slice_report.json

# $(call targets_fails,CASE,OPTIONS,MESSAGE)
define targets_fails
	! $(call targets_run,$(2)) > $(TARGETS_BAD)/$(1).log 2>&1
	grep -F '$(3)' $(TARGETS_BAD)/$(1).log || { cat $(TARGETS_BAD)/$(1).log; echo "targets: no '$(3)' in case $(1)"; exit 1; }
endef

targets-check-fails:
	rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)/bench_missing $(TARGETS_BAD)/bench_unparsed

	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 576720 192240 ) ;/' $(TOP_DIR)/6_final.def > $(TARGETS_BAD)/wide_die.def
	! cmp -s $(TOP_DIR)/6_final.def $(TARGETS_BAD)/wide_die.def
	$(call targets_fails,wide_die,--top-def $(TARGETS_BAD)/wide_die.def,die_aspect_top misses its target)

	awk '$$1 == "-" && $$2 ~ /^u_slice[01]$$/ && $$3 == "wqs_slice" { $$8 += 3240 } { print }' $(TOP_DIR)/6_final.def \
	  > $(TARGETS_BAD)/wide_channel.def
	test $$(grep -c -E '^- u_slice[01] wqs_slice \+ FIXED \( [0-9]+ 104760 \)' $(TARGETS_BAD)/wide_channel.def) -eq 2
	$(call targets_fails,wide_channel,--top-def $(TARGETS_BAD)/wide_channel.def,channel_west misses its target)

	$(call targets_fails,large_synthesis,--slice-synth $(SLICE_DIR)/6_final.v,start_utilization_slice misses its target)

	sed -E 's/^( (INV|BUF)[A-Za-z0-9]*)_ASAP7_75t_L /\1_ASAP7_75t_SL /' $(SLICE_DIR)/6_final.v > $(TARGETS_BAD)/slvt.v
	! cmp -s $(SLICE_DIR)/6_final.v $(TARGETS_BAD)/slvt.v
	$(call targets_fails,slvt,--slice-netlist $(TARGETS_BAD)/slvt.v,vt_mix_slice misses its target)

	$(call targets_fails,ir_sum,$(TARGETS_HIGH_DROP),ir_sum_vdd misses its target)

	awk '/^ *BUFx[0-9a-z]*_ASAP7_75t_[A-Z]+ [A-Za-z_]/ && renamed < 20 { sub(/_ASAP7_75t_[A-Z]+ /, "&hold_spoiled"); renamed++ } { print }' \
	  $(TOP_DIR)/6_final.v > $(TARGETS_BAD)/hold.v
	test $$(diff $(TOP_DIR)/6_final.v $(TARGETS_BAD)/hold.v | grep -c '^> .*hold_spoiled') -eq 20
	$(call targets_fails,hold_buffers,--top-netlist $(TARGETS_BAD)/hold.v,hold_buffers_top misses its target)

	grep -v '^vt_top_release ' signoff/pending > $(TARGETS_BAD)/pending_unlisted || true
	$(call targets_fails,unlisted_miss,--pending $(TARGETS_BAD)/pending_unlisted,vt_top_release misses its target)

	$(PYTHON) tests/targets/spoil_markers.py $(TARGETS_TOP_SIGNOFF)/report.json $(TARGETS_BAD)/m8_report.json \
	  $(TARGETS_BAD)/m8_markers.txt
	$(call targets_fails,m8_spacing,--top-report $(TARGETS_BAD)/m8_report.json,m8_spacing_top misses its target)

	$(call targets_fails,missing_report,--top-report $(TARGETS_BAD)/none/report.json,missing file $(TARGETS_BAD)/none/report.json)

	$(call targets_fails,wrong_report,--top-report $(TARGETS_SLICE_SIGNOFF)/report.json,$(TARGETS_SLICE_SIGNOFF)/report.json is not a report of wqs_top)

	printf 'run workload, seed 1\nBENCH PASS\n' > '$(TARGETS_BAD)/bench_missing/run.test=workload.log'
	printf 'FIGURE uniform_ops_per_cycle 3.28\n' > '$(TARGETS_BAD)/bench_missing/run.test=uniform.log'
	printf 'FIGURE hot_queue_ops_per_cycle 1.00\n' > '$(TARGETS_BAD)/bench_missing/run.test=hot_queue.log'
	printf 'FIGURE dequeue_latency_cycles 9\n' > '$(TARGETS_BAD)/bench_missing/run.test=latency.log'
	$(call targets_fails,bench_missing,--bench $(TARGETS_BAD)/bench_missing,no line FIGURE ops_per_cycle)

	cp $(TARGETS_BAD)/bench_missing/* $(TARGETS_BAD)/bench_unparsed/
	printf 'FIGURE ops_per_cycle four\n' >> '$(TARGETS_BAD)/bench_unparsed/run.test=workload.log'
	$(call targets_fails,bench_unparsed,--bench $(TARGETS_BAD)/bench_unparsed,unparsed line)

	{ cat signoff/pending; echo 'channel_west    wider than 12 um'; } > $(TARGETS_BAD)/pending_stale
	$(call targets_fails,stale_row,--pending $(TARGETS_BAD)/pending_stale,channel_west has nothing open)

	{ cat signoff/pending; echo 'die_aspect_top  3:1 while the die is widened'; } > $(TARGETS_BAD)/pending_open
	$(call targets_run,--top-def $(TARGETS_BAD)/wide_die.def --pending $(TARGETS_BAD)/pending_open) \
	  > $(TARGETS_BAD)/listed_miss.log 2>&1 || true
	grep -E '^die_aspect_top +wqs_top +3\.000 .* OPEN ' $(TARGETS_BAD)/listed_miss.log
	! grep -F 'die_aspect_top misses' $(TARGETS_BAD)/listed_miss.log
	@echo "targets: every bad input was caught"

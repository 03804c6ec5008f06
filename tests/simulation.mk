.PHONY: scan-sim scan-sim-slice scan-sim-top four-state four-state-rtl four-state-slice four-state-top backlog-sim

SCAN_SIM_DIR = $(BUILD)/scan_sim
FOUR_STATE_DIR = $(BUILD)/four_state
BACKLOG_DIR = $(BUILD)/backlog
SIM_CELLS = $(SCAN_SIM_DIR)/cells
SIM_MACROS = $(sort $(wildcard rtl/models/*.v))

# CELL MODELS
# The kit models its cells in the R threshold only. Run-time copies give the L and SL cells their own names,
# and only the L copy keeps the primitives that the cells use. Each flop's output is delayed by 10 ps, so that
# in a run without timing a flop behind more clock buffers than its neighbour still takes the old value.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
                  $(PLATFORM_DIR)/verilog/stdcell/empty.v
FLOP_DELAY = s/^\tbuf (\(QN\?\), \(int_fwire_IQN\?\));/\tbuf \#(0.01) (\1, \2);/

$(SIM_CELLS)/cells.f: $(KIT_CELL_MODELS) tests/simulation.mk
	rm -rf $(SIM_CELLS) && mkdir -p $(SIM_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '$(FLOP_DELAY)' $$model > $(SIM_CELLS)/$${name}_L.v; \
	  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '$(FLOP_DELAY)' -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(SIM_CELLS)/$${name}_SL.v; \
	done
	grep -q 'buf #(0.01) (QN' $(SIM_CELLS)/asap7sc7p5t_SEQ_*_SL.v
	ls $(SIM_CELLS)/*.v > $@

# ROUTED NETLISTS
SCAN_SLICE_DB ?= $(SLICE_DIR)/6_final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/6_final.odb

$(SCAN_SIM_DIR)/wqs_slice.v: $(SCAN_SLICE_DB) tests/scan/netlist.tcl
	@mkdir -p $(SCAN_SIM_DIR)
	NETLIST_DB=$(SCAN_SLICE_DB) NETLIST_OUT=$@ $(LAYOUT) tests/scan/netlist.tcl > $(SCAN_SIM_DIR)/netlist_slice.log 2>&1 \
	  || { tail -5 $(SCAN_SIM_DIR)/netlist_slice.log; exit 1; }

$(SCAN_SIM_DIR)/wqs_top.v: $(SCAN_TOP_DB) tests/scan/netlist.tcl
	@mkdir -p $(SCAN_SIM_DIR)
	NETLIST_DB=$(SCAN_TOP_DB) NETLIST_OUT=$@ $(LAYOUT) tests/scan/netlist.tcl > $(SCAN_SIM_DIR)/netlist_top.log 2>&1 \
	  || { tail -5 $(SCAN_SIM_DIR)/netlist_top.log; exit 1; }

# SCAN SHIFT
# The bench takes each level's count of scan flops and expects the chains that layout cuts from it. It must
# pass on the netlist and fail on a copy with two neighbouring flops of a chain swapped (slice) or with a
# chain cut (top). The top's netlist holds the slices as instances of wqs_slice, so its run takes the
# slice's netlist too and checks all twenty chains.
scan_sim_netlist = $(SIM_MACROS) $(SCAN_SIM_DIR)/wqs_slice.v
slice_scan_flops = +slice_flops=$$(grep -c '^ SDFH' $(SCAN_SIM_DIR)/wqs_slice.v)
top_scan_flops = $(slice_scan_flops) +top_flops=$$(grep -c '^ SDFH' $(SCAN_SIM_DIR)/wqs_top.v)
chain_faults = grep -A1 -E '^chain.* [1-9][0-9]* bits wrong' $(1) && grep -q 'SCAN SHIFT FAIL' $(1)

scan-sim-slice: $(SIM_CELLS)/cells.f $(SCAN_SIM_DIR)/wqs_slice.v
	{ cat $(SIM_CELLS)/cells.f; ls $(scan_sim_netlist) tests/scan/scan_shift_tb.sv; } > $(SCAN_SIM_DIR)/slice.f
	$(call simulate_netlist,scan_shift_tb,$(SCAN_SIM_DIR)/slice.f,,$(slice_scan_flops)) > $(SCAN_SIM_DIR)/slice.log 2>&1 \
	  || { grep -E '^chain|SCAN|rror' $(SCAN_SIM_DIR)/slice.log; exit 1; }
	grep -E '^chain|^[0-9]+ chains|SCAN' $(SCAN_SIM_DIR)/slice.log
	$(PYTHON) tests/scan/swap_flops.py $(SCAN_SIM_DIR)/wqs_slice.v $(SCAN_SIM_DIR)/wqs_slice_swapped.v
	sed 's|/wqs_slice.v$$|/wqs_slice_swapped.v|' $(SCAN_SIM_DIR)/slice.f > $(SCAN_SIM_DIR)/slice_swapped.f
	! $(call simulate_netlist,scan_shift_tb,$(SCAN_SIM_DIR)/slice_swapped.f,,$(slice_scan_flops)) \
	  > $(SCAN_SIM_DIR)/slice_swapped.log 2>&1
	$(call chain_faults,$(SCAN_SIM_DIR)/slice_swapped.log)
	@echo "scan shift: the swapped flops were caught"

scan-sim-top: $(SIM_CELLS)/cells.f $(SCAN_SIM_DIR)/wqs_slice.v $(SCAN_SIM_DIR)/wqs_top.v
	{ cat $(SIM_CELLS)/cells.f; ls $(scan_sim_netlist) $(SCAN_SIM_DIR)/wqs_top.v tests/scan/scan_shift_tb.sv; } \
	  > $(SCAN_SIM_DIR)/top.f
	$(call simulate_netlist,scan_shift_tb,$(SCAN_SIM_DIR)/top.f,SCAN_TOP,$(top_scan_flops)) \
	  > $(SCAN_SIM_DIR)/top.log 2>&1 || { grep -E '^chain|SCAN|rror' $(SCAN_SIM_DIR)/top.log; exit 1; }
	grep -E '^chain|^[0-9]+ chains|SCAN' $(SCAN_SIM_DIR)/top.log
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_SIM_DIR)/wqs_top.v > $(SCAN_SIM_DIR)/wqs_top_cut.v
	! cmp -s $(SCAN_SIM_DIR)/wqs_top.v $(SCAN_SIM_DIR)/wqs_top_cut.v
	sed 's|/wqs_top.v$$|/wqs_top_cut.v|' $(SCAN_SIM_DIR)/top.f > $(SCAN_SIM_DIR)/top_cut.f
	! $(call simulate_netlist,scan_shift_tb,$(SCAN_SIM_DIR)/top_cut.f,SCAN_TOP,$(top_scan_flops)) \
	  > $(SCAN_SIM_DIR)/top_cut.log 2>&1
	$(call chain_faults,$(SCAN_SIM_DIR)/top_cut.log)
	@echo "scan shift: the cut chain was caught"

scan-sim: scan-sim-slice scan-sim-top

# FOUR-STATE RESET
# The RTL of the top and its slices, the routed slice and the routed top with that slice in all four places must
# come out of reset with no control output unknown and answer every request with known data. The RTL runs on
# the project's model of the clock gate. A bad copy counts as caught only when the bench ends with exit 1 and
# names the fault, so that a crash or a time-out of the simulator is never taken for a catch.
FOUR_STATE_RTL = tests/models/ICGx1_ASAP7_75t_L.v $(SIM_MACROS) $(sort $(TOP_RTL) $(SLICE_RTL))
FOUR_STATE_TIMEOUT = 600
four_state_summary = grep -E 'control bits|requests|unknown|FOUR STATE' $(1) && grep -q 'FOUR STATE PASS' $(1)

# $(call four_state_caught,LOG,MESSAGE)
four_state_caught = grep -E 'unknown|FOUR STATE' $(1); grep -q 'FOUR STATE FAIL' $(1) && grep -q '$(2)' $(1)

# The bad RTL has the configuration gates of the scheduler shut in reset.
four-state-rtl:
	@mkdir -p $(FOUR_STATE_DIR)/bad
	ls $(FOUR_STATE_RTL) tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f
	timeout $(FOUR_STATE_TIMEOUT) $(call simulate,four_state_tb,$(FOUR_STATE_DIR)/rtl.f) > $(FOUR_STATE_DIR)/rtl.log 2>&1 \
	  || { grep -v warning $(FOUR_STATE_DIR)/rtl.log; exit 1; }
	$(call four_state_summary,$(FOUR_STATE_DIR)/rtl.log)

	sed '/config_gate/,/endgenerate/s/~rst_n | //' rtl/slice/slice_sched.v > $(FOUR_STATE_DIR)/bad/slice_sched.v
	! cmp -s rtl/slice/slice_sched.v $(FOUR_STATE_DIR)/bad/slice_sched.v
	sed 's|^rtl/slice/slice_sched.v$$|$(FOUR_STATE_DIR)/bad/slice_sched.v|' $(FOUR_STATE_DIR)/rtl.f > $(FOUR_STATE_DIR)/rtl_bad.f
	timeout $(FOUR_STATE_TIMEOUT) $(call simulate,four_state_tb,$(FOUR_STATE_DIR)/rtl_bad.f) \
	  > $(FOUR_STATE_DIR)/rtl_bad.log 2>&1; test $$? -eq 1
	$(call four_state_caught,$(FOUR_STATE_DIR)/rtl_bad.log,response .* has unknown bits)
	@echo "four-state: the configuration gates shut in reset were caught"

four-state-slice: $(SIM_CELLS)/cells.f $(SCAN_SIM_DIR)/wqs_slice.v
	@mkdir -p $(FOUR_STATE_DIR)
	{ cat $(SIM_CELLS)/cells.f; ls $(scan_sim_netlist) tests/four_state/four_state_tb.sv; } > $(FOUR_STATE_DIR)/slice.f
	timeout $(FOUR_STATE_TIMEOUT) $(call simulate_netlist,four_state_tb,$(FOUR_STATE_DIR)/slice.f,FOUR_STATE_SLICE) \
	  > $(FOUR_STATE_DIR)/slice.log 2>&1 || { grep -v warning $(FOUR_STATE_DIR)/slice.log; exit 1; }
	$(call four_state_summary,$(FOUR_STATE_DIR)/slice.log)

# The top's netlist takes the slice's netlist for all four slices. The bad copy feeds X into the reset register
# of slice 3 alone, which must show up as that slice's link_ready. It must differ from the netlist in exactly
# one line, because a renamed register would otherwise leave the copy unchanged and the run would pass.
FOUR_STATE_TOP_FAULT = / \\slice_reset_n\[3\]\$$_/,/;$$/s/\.D([^)]*)/.D(1\x27bx)/

four-state-top: $(SIM_CELLS)/cells.f $(SCAN_SIM_DIR)/wqs_slice.v $(SCAN_SIM_DIR)/wqs_top.v
	@mkdir -p $(FOUR_STATE_DIR)/bad
	{ cat $(SIM_CELLS)/cells.f; ls $(scan_sim_netlist) $(SCAN_SIM_DIR)/wqs_top.v tests/four_state/four_state_tb.sv; } \
	  > $(FOUR_STATE_DIR)/top.f
	timeout $(FOUR_STATE_TIMEOUT) $(call simulate_netlist,four_state_tb,$(FOUR_STATE_DIR)/top.f) \
	  > $(FOUR_STATE_DIR)/top.log 2>&1 || { grep -v warning $(FOUR_STATE_DIR)/top.log; exit 1; }
	$(call four_state_summary,$(FOUR_STATE_DIR)/top.log)

	sed '$(FOUR_STATE_TOP_FAULT)' $(SCAN_SIM_DIR)/wqs_top.v > $(FOUR_STATE_DIR)/bad/wqs_top.v
	test $$(diff $(SCAN_SIM_DIR)/wqs_top.v $(FOUR_STATE_DIR)/bad/wqs_top.v | grep -c '^>') -eq 1
	sed 's|^$(SCAN_SIM_DIR)/wqs_top.v$$|$(FOUR_STATE_DIR)/bad/wqs_top.v|' $(FOUR_STATE_DIR)/top.f > $(FOUR_STATE_DIR)/top_bad.f
	! cmp -s $(FOUR_STATE_DIR)/top.f $(FOUR_STATE_DIR)/top_bad.f
	timeout $(FOUR_STATE_TIMEOUT) $(call simulate_netlist,four_state_tb,$(FOUR_STATE_DIR)/top_bad.f) \
	  > $(FOUR_STATE_DIR)/top_bad.log 2>&1; test $$? -eq 1
	$(call four_state_caught,$(FOUR_STATE_DIR)/top_bad.log,^link_ready\[3\] unknown)
	@echo "four-state: the unknown reset of slice 3 was caught"

four-state: four-state-rtl four-state-slice four-state-top

# RESPONSE BACKLOG
# The sign-off bench has the twelve runs that the sign-off command takes, so this run is a bench of its own on
# the bench's client package and reference model. It backs up each slice's responses at R1 until the top must
# hold requests for the slice, and checks every answer at the client pins. The bad copy never holds them: the
# room count of every request arbiter stays in reset, and its lost responses must stop the run.
BACKLOG_FILES = $(FOUR_STATE_RTL) tb/wqs_ref_pkg.sv tb/wqs_bench_pkg.sv tests/backlog/backlog_tb.sv
BACKLOG_TIMEOUT = 300
BACKLOG_FAULT = 0,/if (!reset_n) begin/s//if (!(!reset_n)) begin/

backlog-sim:
	@mkdir -p $(BACKLOG_DIR)/bad
	ls $(BACKLOG_FILES) > $(BACKLOG_DIR)/rtl.f
	timeout $(BACKLOG_TIMEOUT) $(call simulate,backlog_tb,$(BACKLOG_DIR)/rtl.f) > $(BACKLOG_DIR)/rtl.log 2>&1 \
	  || { grep -E '^ERROR|^slice|BACKLOG' $(BACKLOG_DIR)/rtl.log; exit 1; }
	grep -E '^slice|^cycles|BACKLOG' $(BACKLOG_DIR)/rtl.log && grep -q 'BACKLOG PASS' $(BACKLOG_DIR)/rtl.log

	sed '$(BACKLOG_FAULT)' rtl/top/wqs_request_arbiter.v > $(BACKLOG_DIR)/bad/wqs_request_arbiter.v
	test $$(diff rtl/top/wqs_request_arbiter.v $(BACKLOG_DIR)/bad/wqs_request_arbiter.v | grep -c '^>') -eq 1
	sed 's|^rtl/top/wqs_request_arbiter.v$$|$(BACKLOG_DIR)/bad/wqs_request_arbiter.v|' $(BACKLOG_DIR)/rtl.f \
	  > $(BACKLOG_DIR)/rtl_bad.f
	! cmp -s $(BACKLOG_DIR)/rtl.f $(BACKLOG_DIR)/rtl_bad.f
	timeout $(BACKLOG_TIMEOUT) $(call simulate,backlog_tb,$(BACKLOG_DIR)/rtl_bad.f) > $(BACKLOG_DIR)/rtl_bad.log 2>&1; \
	  test $$? -eq 1
	grep -E '^ERROR|BACKLOG' $(BACKLOG_DIR)/rtl_bad.log; grep -q 'BACKLOG FAIL' $(BACKLOG_DIR)/rtl_bad.log \
	  && grep -q 'no response for' $(BACKLOG_DIR)/rtl_bad.log
	@echo "backlog: the room count held in reset was caught"

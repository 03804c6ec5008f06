THREADS := 4
BUILD := build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

include tools/tools.mk

.PHONY: all synth-slice floorplan-slice place-slice cts-slice route-slice final-slice extract-slice gds-slice views-slice \
        report-slice picture-slice picture-route-slice equiv-slice early-slice check-floorplan-slice ci-slice bench-top bench-slice bench-eco ci \
        synth-top early-top model clean FORCE

KIT_LIBERTY := $(shell echo 'source flow/kit.tcl; puts $$kit_lib_files' | tclsh)
MACRO_LIBERTY = $(foreach master,$(1),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
.DELETE_ON_ERROR:

all: place-slice synth-top

# STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds the hashes of the inputs and the
# settings, and is rewritten only when these differ, so that dates alone never start a stage.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# KIT VIEWS
# The run-time copy of the register file's LEF, with its M4 supply stripes 40 nm shorter at both ends (see
# flow/kit.tcl). The count makes sure that every stripe was moved and nothing else.
REGFILE_LEF = $(BUILD)/kit/fakeregfile_128x64.lef

$(REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	sed -E 's/RECT 0\.048 ([0-9.]+) 8\.312 ([0-9.]+) ;/RECT 0.088 \1 8.272 \2 ;/' $< > $@.new
	test $$(grep -c 'RECT 0.088 [0-9.]* 8.272' $@.new) -eq 88
	test $$(diff $< $@.new | grep -c '^>') -eq 88
	mv $@.new $@

# SLICE
SLICE_DIR ?= $(BUILD)/wqs_slice
SLICE_PARAMS ?=
SLICE_HIERARCHY ?= across
SLICE_RTL = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SLICE_MACROS = fakeram_256x64 fakeregfile_128x64
SLICE_SDC = constraints/wqs_slice.sdc
SLICE_NETLIST = $(SLICE_DIR)/1_synth/wqs_slice.v

$(SLICE_DIR)/stamps/synth: $(REGFILE_LEF) FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk flow/kit.tcl $(REGFILE_LEF),$(SLICE_PARAMS) $(SLICE_HIERARCHY))

$(SLICE_NETLIST): $(SLICE_DIR)/stamps/synth
	@test -f rtl/slice/wqs_slice.v || { echo "rtl/slice/wqs_slice.v is missing"; exit 1; }
	@mkdir -p $(SLICE_DIR)/logs
	SYNTH_TOP=wqs_slice SYNTH_OUT=$(SLICE_DIR)/1_synth SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_PARAMS="$(SLICE_PARAMS)" SYNTH_BLACKBOXES= SYNTH_HIERARCHY=$(SLICE_HIERARCHY) SIGNOFF_MODE=flow \
	$(SYNTHESIZE) > $(SLICE_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/count_cells.py $@ > $(SLICE_DIR)/1_synth/counts.txt
	@cat $(SLICE_DIR)/1_synth/counts.txt

$(SLICE_DIR)/stamps/floorplan: $(SLICE_NETLIST) $(REGFILE_LEF) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SDC) flow/slice/floorplan.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk $(REGFILE_LEF))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/floorplan.tcl > $(SLICE_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/2_floorplan.log; exit 1; }

$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.odb $(SLICE_SDC) flow/slice/place.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/stamps/place
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/place.tcl > $(SLICE_DIR)/logs/3_place.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/3_place.log; exit 1; }

$(SLICE_DIR)/stamps/cts: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$(SLICE_DIR)/3_place.odb $(SLICE_SDC) flow/slice/cts.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk,$(CTS_ARGS))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/stamps/cts
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow CTS_ARGS="$(CTS_ARGS)" \
	$(LAYOUT) flow/slice/cts.tcl > $(SLICE_DIR)/logs/4_cts.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/4_cts.log; exit 1; }
	@grep '^cts: ' $(SLICE_DIR)/logs/4_cts.log

$(SLICE_DIR)/stamps/route: $(SLICE_DIR)/4_cts.odb FORCE
	$(call stamp,$(SLICE_DIR)/4_cts.odb $(SLICE_SDC) flow/slice/route.tcl flow/kit.tcl tools/tools.mk)

$(SLICE_DIR)/5_route.odb: $(SLICE_DIR)/stamps/route
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/route.tcl > $(SLICE_DIR)/logs/5_route.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/5_route.log; exit 1; }
	@grep '^route: ' $(SLICE_DIR)/logs/5_route.log

$(SLICE_DIR)/stamps/final: $(SLICE_DIR)/5_route.odb FORCE
	$(call stamp,$(SLICE_DIR)/5_route.odb $(SLICE_SDC) flow/slice/final.tcl flow/kit.tcl tools/tools.mk)

# The final stage writes the database, DEF and netlist together.
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/stamps/final
	BUILD_DIR=$(SLICE_DIR) \
	$(LAYOUT) flow/slice/final.tcl > $(SLICE_DIR)/logs/6_final.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/6_final.log; exit 1; }

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v: $(SLICE_DIR)/6_final.odb

# Extraction writes the SPEF that the views read, and reports timing in both modes at each corner.
$(SLICE_DIR)/stamps/extract: $(SLICE_DIR)/6_final.odb FORCE
	$(call stamp,$(SLICE_DIR)/6_final.odb $(SLICE_SDC) flow/slice/extract.tcl flow/kit.tcl tools/tools.mk)

$(SLICE_DIR)/6_final.spef: $(SLICE_DIR)/stamps/extract
	BUILD_DIR=$(SLICE_DIR) \
	$(LAYOUT) flow/slice/extract.tcl > $(SLICE_DIR)/logs/6_extract.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/6_extract.log; exit 1; }
	@grep '^extract: ' $(SLICE_DIR)/logs/6_extract.log

# GDS
# The kit's cell layouts replace the LEF abstracts in the routed DEF. The memories have no layout in the kit,
# so they stay black boxes, drawn by their LEF pins.
SLICE_LEFS = $(shell echo 'source flow/kit.tcl; puts $$kit_lef_files' | tclsh) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(REGFILE_LEF)
SLICE_LAYOUTS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(SLICE_DIR)/stamps/gds: $(SLICE_DIR)/6_final.def FORCE
	$(call stamp,$(SLICE_DIR)/6_final.def flow/merge_gds.py,$(SLICE_LEFS) $(SLICE_LAYOUTS))

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/stamps/gds
	klayout -zz -rd def_file=$(SLICE_DIR)/6_final.def -rd top=wqs_slice -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(SLICE_LEFS)" -rd layouts="$(SLICE_LAYOUTS)" -rd allow_empty='fake.*' -rd out=$@ \
	  -r flow/merge_gds.py > $(SLICE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/6_gds.log; exit 1; }
	@grep '^merge_gds: ' $(SLICE_DIR)/logs/6_gds.log

# VIEWS
# The top sees each slice through an abstract and one timing view a corner, from the routed slice. Each view
# is written in a session of its own.
SLICE_VIEWS ?= $(SLICE_DIR)/views
SLICE_CORNERS = slow typical fast
SLICE_VIEW_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/wqs_slice_$(corner).lib)

$(SLICE_DIR)/stamps/views: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef FORCE
	$(call stamp,$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_SDC) flow/slice/views.tcl flow/kit.tcl tools/tools.mk)

$(SLICE_VIEWS)/wqs_slice_%.lib: $(SLICE_DIR)/stamps/views
	@mkdir -p $(SLICE_VIEWS)
	BUILD_DIR=$(SLICE_DIR) SLICE_VIEWS=$(SLICE_VIEWS) VIEW_CORNER=$* SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/views.tcl > $(SLICE_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/views_$*.log; exit 1; }

$(SLICE_VIEWS)/wqs_slice.lef: $(SLICE_VIEWS)/wqs_slice_slow.lib
# Each view's session also writes the mean clock arrival of the slice's registers, which the top balances to.
$(SLICE_VIEWS)/wqs_slice_slow_clock.txt $(SLICE_VIEWS)/wqs_slice_typical_clock.txt $(SLICE_VIEWS)/wqs_slice_fast_clock.txt: \
  $(SLICE_VIEWS)/wqs_slice_%_clock.txt: $(SLICE_VIEWS)/wqs_slice_%.lib
	@test -f $@ || { echo "$@ was not written by the views"; exit 1; }

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.odb
cts-slice: $(SLICE_DIR)/4_cts.odb
route-slice: $(SLICE_DIR)/5_route.odb
final-slice: $(SLICE_DIR)/6_final.odb
extract-slice: $(SLICE_DIR)/6_final.spef
gds-slice: $(SLICE_DIR)/6_final.gds
views-slice: $(SLICE_VIEW_LIBS) $(SLICE_VIEWS)/wqs_slice.lef

# SLICE CHECKS
SLICE_SIGNOFF ?= signoff/wqs_slice.toml
SLICE_EQUIV = $(abspath $(shell realpath -m $(SLICE_DIR)))/equiv

report-slice: $(SLICE_DIR)/3_place.odb
	for mode in func shift; do \
	  REPORT_DB=$(SLICE_DIR)/3_place.odb REPORT_SDC=$(SLICE_SDC) REPORT_MACROS="$(SLICE_MACROS)" \
	  REPORT_OUT=$(SLICE_DIR)/reports/place_$$mode SIGNOFF_MODE=$$mode \
	  $(LAYOUT) flow/report_timing.tcl > $(SLICE_DIR)/logs/report_$$mode.log 2>&1 \
	    || { tail -5 $(SLICE_DIR)/logs/report_$$mode.log; exit 1; }; \
	  cat $(SLICE_DIR)/reports/place_$$mode.summary; \
	done

picture-slice: $(SLICE_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(SLICE_MACROS)" PICTURE_DEF=$(SLICE_DIR)/3_place.def \
	PICTURE_WIDTH=1200 PICTURE_PNG=runs/wqs_slice_place.png openroad -exit -no_splash flow/picture.tcl \
	  > $(SLICE_DIR)/logs/picture.log 2>&1

runs/wqs_slice_route.png: $(SLICE_DIR)/6_final.def flow/slice/picture_route.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS="$(SLICE_MACROS)" PICTURE_DEF=$(SLICE_DIR)/6_final.def \
	PICTURE_WIDTH=800 PICTURE_PNG=$@ openroad -exit -no_splash flow/slice/picture_route.tcl \
	  > $(SLICE_DIR)/logs/picture_route.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/picture_route.log; exit 1; }

picture-route-slice: runs/wqs_slice_route.png

# The check must pass on the placed slice and fail on a copy with a descriptor bank turned upside down.
check-floorplan-slice: $(SLICE_DIR)/3_place.odb
	@mkdir -p $(SLICE_DIR)/checks
	CHECK_DEF=$(SLICE_DIR)/3_place.def CHECK_COUNTS=$(SLICE_DIR)/1_synth/counts.txt \
	$(LAYOUT) flow/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan.log 2>&1 \
	  || { grep -E 'FAULT|check_floorplan|Error' $(SLICE_DIR)/logs/check_floorplan.log; exit 1; }
	grep -E '^(start|scan|SLVT|check_floorplan)' $(SLICE_DIR)/logs/check_floorplan.log
	sed -E '0,/(fakeram_256x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) [A-Z]+ ;/s//\1 S ;/' $(SLICE_DIR)/3_place.def \
	  > $(SLICE_DIR)/checks/upside_down.def
	! CHECK_DEF=$(SLICE_DIR)/checks/upside_down.def CHECK_COUNTS=$(SLICE_DIR)/1_synth/counts.txt \
	  $(LAYOUT) flow/check_floorplan.tcl > $(SLICE_DIR)/logs/check_floorplan_upside_down.log 2>&1
	grep -q 'u_macro is R180, not R0 or MY' $(SLICE_DIR)/logs/check_floorplan_upside_down.log
	@echo "check_floorplan: the upside-down bank was caught"

equiv-slice: $(SLICE_DIR)/3_place.odb
	rm -rf $(SLICE_EQUIV) && mkdir -p $(SLICE_EQUIV)/in
	cp -r $(SLICE_DIR)/1_synth/stages $(SLICE_EQUIV)/in/stages
	$(call reference,wqs_slice,$(KIT_LIBERTY) $(call MACRO_LIBERTY,$(SLICE_MACROS)),$(SLICE_EQUIV)/in/ref.v,$(SLICE_RTL)) \
	  > $(SLICE_DIR)/logs/reference.log 2>&1 || { tail -5 $(SLICE_DIR)/logs/reference.log; exit 1; }
	NETLIST_DB=$(SLICE_DIR)/3_place.odb NETLIST_OUT=$(SLICE_EQUIV)/in/wqs_slice.v \
	$(LAYOUT) flow/netlist_without_scan_out.tcl > $(SLICE_DIR)/logs/equiv_netlist.log 2>&1
	$(call equivalence_job,tools/equivalence_slice.yml,$(KIT_LIBERTY) $(call MACRO_LIBERTY,$(SLICE_MACROS)),$(SLICE_EQUIV)/job.yml)
	$(call equivalence,$(SLICE_EQUIV))

early-slice: $(SLICE_DIR)/3_place.odb
	signoff run $(SLICE_SIGNOFF) --early $(SLICE_DIR)/3_place.def

# TOP
TOP_DIR ?= $(BUILD)/wqs_top
TOP_RTL = $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/slice/wqs_slice.v
TOP_SDC = constraints/wqs_top.sdc
TOP_NETLIST = $(TOP_DIR)/1_synth/wqs_top.v

$(TOP_DIR)/stamps/synth: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk flow/kit.tcl)

$(TOP_NETLIST): $(TOP_DIR)/stamps/synth
	@mkdir -p $(TOP_DIR)/logs
	SYNTH_TOP=wqs_top SYNTH_OUT=$(TOP_DIR)/1_synth SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_MACROS=fakeregfile_64x64 SYNTH_PARAMS= SYNTH_BLACKBOXES=wqs_slice SYNTH_HIERARCHY=across SIGNOFF_MODE=flow \
	$(SYNTHESIZE) > $(TOP_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/count_cells.py $@ > $(TOP_DIR)/1_synth/counts.txt
	@cat $(TOP_DIR)/1_synth/counts.txt

synth-top: $(TOP_NETLIST)

TOP_SIGNOFF ?= signoff/wqs_top.toml

# The early run of the top times its paths into the slices by views of the placed slice, so that CI needs no
# routed slice.
SLICE_PLACE_VIEWS = $(SLICE_DIR)/place_views
SLICE_PLACE_VIEW_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_PLACE_VIEWS)/wqs_slice_$(corner).lib)

$(SLICE_DIR)/stamps/place_views: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$(SLICE_DIR)/3_place.odb $(SLICE_SDC) flow/slice/place_views.tcl flow/kit.tcl tools/tools.mk)

$(SLICE_PLACE_VIEWS)/wqs_slice_%.lib: $(SLICE_DIR)/stamps/place_views
	@mkdir -p $(SLICE_PLACE_VIEWS)
	SLICE_DIR=$(SLICE_DIR) SLICE_VIEWS=$(SLICE_PLACE_VIEWS) VIEW_CORNER=$* SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/place_views.tcl > $(SLICE_DIR)/logs/place_views_$*.log 2>&1 \
	  || { tail -20 $(SLICE_DIR)/logs/place_views_$*.log; exit 1; }

$(SLICE_PLACE_VIEWS)/wqs_slice.lef: $(SLICE_PLACE_VIEWS)/wqs_slice_slow.lib

early-top: $(TOP_NETLIST) $(SLICE_PLACE_VIEW_LIBS) $(SLICE_PLACE_VIEWS)/wqs_slice.lef
	signoff run $(TOP_SIGNOFF) --early $(TOP_NETLIST) -D slice_views=$(SLICE_PLACE_VIEWS)

# CI
# The slice through placement, its constraints, floorplan, scan and equivalence, and both levels' early runs.
ci-slice: report-slice check-floorplan-slice equiv-slice early-slice early-top

# The bench with its mutants and coverage at both levels; the slice is tested where it stands in the top's bench.
# CI runs these beside the flow checks (make -j3 ci), so each takes five cores of the fifteen.
SIGNOFF_JOBS ?= 5

bench-top:
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_top -j $(SIGNOFF_JOBS)

bench-slice:
	signoff run $(SLICE_SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench_slice -j $(SIGNOFF_JOBS)

# The patched bench on the patched RTL, by the ECO top's configuration, which reads the patched copy alone and
# needs no ECO layout. The ECO slice's configuration needs the ECO layout's frozen table, so it runs in make signoff.
# The ECO designs name the copy under build/, so another build folder would leave them reading a stale copy.
bench-eco: eco-source eco/rtl.patch eco/tb.patch eco/doc.patch
	@test $$(realpath -m $(ECO_SOURCE)) = $$(realpath -m build/eco/src) \
	  || { echo "bench-eco: the ECO designs read build/eco/src, not $(ECO_SOURCE)"; exit 1; }
	signoff run $(TOP_ECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench_eco -j $(SIGNOFF_JOBS)

ci: bench-top bench-slice ci-slice bench-eco backlog-sim

include flow/top.mk
include flow/flat.mk
include flow/handoff.mk
include tests/simulation.mk
include tests/targets/targets.mk
include flow/eco.mk

# HOLD BUFFERS
# The hold buffers of each level's final layout, by what they drive and by what their strings end on.
.PHONY: hold-buffers
hold-buffers: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	for level in $(SLICE_DIR) $(TOP_DIR); do \
	  HOLD_DB=$$level/6_final.odb $(LAYOUT) flow/hold_buffers.tcl > $$level/logs/hold_buffers.log 2>&1 \
	    || { tail -5 $$level/logs/hold_buffers.log; exit 1; }; \
	  grep '^hold_buffers: ' $$level/logs/hold_buffers.log; \
	done

# SIGN-OFF
# Every level is built from its RTL to GDS and judged by the sign-off command, one whole run at a time, and
# then by the project's own checks, and the late change's ECO after them. All of them run even after a
# failure, and the target fails at the end.
SIGNOFF_RUN_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS = scan-sim four-state backlog-sim flat-timing targets
.PHONY: signoff signoff-slice signoff-top signoff-layouts

signoff-layouts: gds-slice views-slice extract-slice gds-top extract-top

signoff-slice: gds-slice extract-slice power-tables
	signoff run $(SLICE_SIGNOFF) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

signoff-top: gds-top extract-top power-tables
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-layouts
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# MODEL
model:
	$(MAKE) -C model

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

FORCE:

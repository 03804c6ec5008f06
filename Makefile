THREADS := 4
BUILD := build
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS

include tools/tools.mk

.PHONY: all synth-slice floorplan-slice place-slice report-slice picture-slice equiv-slice early-slice \
        check-floorplan-slice ci-slice bench-top bench-slice ci synth-top early-top model clean FORCE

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

# SLICE
SLICE_DIR ?= $(BUILD)/wqs_slice
SLICE_PARAMS ?=
SLICE_HIERARCHY ?= across
SLICE_RTL = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
SLICE_MACROS = fakeram_256x64 fakeregfile_128x64
SLICE_SDC = constraints/wqs_slice.sdc
SLICE_NETLIST = $(SLICE_DIR)/1_synth/wqs_slice.v

$(SLICE_DIR)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk flow/kit.tcl,$(SLICE_PARAMS) $(SLICE_HIERARCHY))

$(SLICE_NETLIST): $(SLICE_DIR)/stamps/synth
	@test -f rtl/slice/wqs_slice.v || { echo "rtl/slice/wqs_slice.v is missing"; exit 1; }
	@mkdir -p $(SLICE_DIR)/logs
	SYNTH_TOP=wqs_slice SYNTH_OUT=$(SLICE_DIR)/1_synth SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_PARAMS="$(SLICE_PARAMS)" SYNTH_BLACKBOXES= SYNTH_HIERARCHY=$(SLICE_HIERARCHY) SIGNOFF_MODE=flow \
	$(SYNTHESIZE) > $(SLICE_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/count_cells.py $@ > $(SLICE_DIR)/1_synth/counts.txt
	@cat $(SLICE_DIR)/1_synth/counts.txt

$(SLICE_DIR)/stamps/floorplan: $(SLICE_NETLIST) FORCE
	$(call stamp,$(SLICE_NETLIST) $(SLICE_SDC) flow/slice/floorplan.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/stamps/floorplan
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/floorplan.tcl > $(SLICE_DIR)/logs/2_floorplan.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/2_floorplan.log; exit 1; }

$(SLICE_DIR)/stamps/place: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/2_floorplan.odb $(SLICE_SDC) flow/slice/place.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/stamps/place
	BUILD_DIR=$(SLICE_DIR) SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/place.tcl > $(SLICE_DIR)/logs/3_place.log 2>&1 || { tail -20 $(SLICE_DIR)/logs/3_place.log; exit 1; }

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
place-slice: $(SLICE_DIR)/3_place.odb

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

early-top: $(TOP_NETLIST) slice-views
	signoff run $(TOP_SIGNOFF) --early $(TOP_NETLIST)

# CI
# The slice through placement, its constraints, floorplan, scan and equivalence, and both levels' early runs.
ci-slice: report-slice check-floorplan-slice equiv-slice early-slice early-top

# The bench with its mutants at both levels; the slice is tested where it stands in the top's bench.
# CI runs these two beside the flow checks (make -j3 ci), so each takes five cores of the fifteen.
SIGNOFF_JOBS ?= 5

bench-top:
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench_top -j $(SIGNOFF_JOBS)

bench-slice:
	signoff run $(SLICE_SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench_slice -j $(SIGNOFF_JOBS)

ci: bench-top bench-slice ci-slice

include flow/top.mk

# MODEL
model:
	$(MAKE) -C model

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

FORCE:

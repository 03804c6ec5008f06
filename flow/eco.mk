include tools/eco.mk

# ECO
# The late change is made on the frozen routed slice. The frozen RTL, scripts and documents stay as they are,
# and the patches in eco/ are applied to a copy of them under the build folder.
.PHONY: eco-source eco-synth eco-slice eco-markers eco-extract eco-views eco-gds eco-top eco-frozen eco-moved eco-rerouted eco-cone-timing targets-eco \
        signoff-slice-eco signoff-top-eco signoff-eco

ECO_SOURCE = $(BUILD)/eco/src
ECO_DIR ?= $(BUILD)/wqs_slice_eco
ECO_TOP_DIR ?= $(BUILD)/wqs_top_eco
ECO_PATCHES = $(wildcard eco/rtl.patch) $(wildcard eco/doc.patch) $(wildcard eco/tb.patch)
ECO_COPIED = $(sort $(wildcard rtl/*/*.v tb/* doc/*.rst designs/*.json))

# PATCHED SOURCES
# The patches go on in a fixed order, RTL first, and the stage fails on any hunk that does not apply exactly.
$(BUILD)/eco/stamps/source: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES))

$(ECO_SOURCE)/applied: $(BUILD)/eco/stamps/source
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)
	for file in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SOURCE) --forward --fuzz=0 --no-backup-if-mismatch -r - < $$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-source: $(ECO_SOURCE)/applied

# SYNTHESIS
# The patched RTL with the slice's own settings.
ECO_RTL = $(sort $(wildcard rtl/common/*.v rtl/slice/*.v))
ECO_SYNTH_RTL = $(addprefix $(ECO_SOURCE)/,$(ECO_RTL))
ECO_NETLIST = $(ECO_DIR)/1_synth/wqs_slice.v

$(ECO_DIR)/stamps/synth: $(ECO_SOURCE)/applied $(REGFILE_LEF) FORCE
	$(call stamp,$(ECO_SYNTH_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk flow/kit.tcl $(REGFILE_LEF),$(SLICE_PARAMS) $(SLICE_HIERARCHY))

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	@mkdir -p $(ECO_DIR)/logs
	SYNTH_TOP=wqs_slice SYNTH_OUT=$(ECO_DIR)/1_synth SYNTH_FILES="$(ECO_SYNTH_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_MACROS="$(SLICE_MACROS)" SYNTH_PARAMS="$(SLICE_PARAMS)" SYNTH_BLACKBOXES= SYNTH_HIERARCHY=$(SLICE_HIERARCHY) SIGNOFF_MODE=flow \
	$(SYNTHESIZE) > $(ECO_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1; }
	$(PYTHON) flow/count_cells.py $@ > $(ECO_DIR)/1_synth/counts.txt

eco-synth: $(ECO_NETLIST)

# CONES
# The register inputs whose function changed, and the cells that rebuild them from the new netlist. The patch
# reuses nets of the routed netlist by their routed names, and the routed netlist with the patch applied is
# proved against the new one by the equivalence check, register by register.
ECO_LIBERTY = $(KIT_LIBERTY) $(call MACRO_LIBERTY,$(SLICE_MACROS))
ECO_PATCH = $(ECO_DIR)/patch.txt

$(ECO_DIR)/stamps/cones: $(ECO_NETLIST) $(SLICE_NETLIST) $(SLICE_DIR)/6_final.v FORCE
	$(call stamp,$(ECO_NETLIST) $(SLICE_NETLIST) $(SLICE_DIR)/6_final.v flow/eco/cones.py tools/prove_netlists.py tools/eco.mk)

$(ECO_PATCH): $(ECO_DIR)/stamps/cones
	@mkdir -p $(ECO_DIR)/cones
	$(PYTHON) flow/eco/cones.py --frozen $(SLICE_NETLIST) --changed $(ECO_NETLIST) --routed $(SLICE_DIR)/6_final.v \
	  --work $(ECO_DIR)/cones --patch $@ --prove "$(call prove_netlists,wqs_slice,$(ECO_DIR)/cones/proof,$(ECO_LIBERTY),scan_en,scan_out)" \
	  $(ECO_LIBERTY) > $(ECO_DIR)/logs/cones.log 2>&1 || { tail -20 $(ECO_DIR)/logs/cones.log; exit 1; }
	@grep -v '^cones: changed' $(ECO_DIR)/logs/cones.log

# LAYOUT
# The ECO starts from the frozen slice's routed database and writes its own final database, DEF and netlist.
# The new cells are spread to a local density of 0.7 with two free sites on each side. Placed at the mean of
# their neighbours alone, they crowded the flow unit, and global routing ended with an overflow of 22,596 (143
# once spread). The routed layout is repaired with a setup margin of 15 ps as the stage's own extraction reads
# it, which is about 12 ps lower than sign-off's (+9.6 against +21.9 ps on the same layout).
ECO_DENSITY = 0.7
ECO_PADDING = 2
ECO_ROUTED_MARGIN = 15
# The stage times the slice in the layout flow's mode, as its route stage did, so that repair sees scan_en.
ECO_SETTINGS = ECO_DENSITY=$(ECO_DENSITY) ECO_PADDING=$(ECO_PADDING) ECO_ROUTED_MARGIN=$(ECO_ROUTED_MARGIN) SIGNOFF_MODE=flow

$(ECO_DIR)/stamps/final: $(ECO_PATCH) $(SLICE_DIR)/6_final.odb FORCE
	$(call stamp,$(ECO_PATCH) $(SLICE_DIR)/6_final.odb $(SLICE_SDC) flow/eco/eco.tcl flow/kit.tcl tools/tools.mk,$(ECO_SETTINGS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/final
	BUILD_DIR=$(ECO_DIR) FROZEN_DB=$(SLICE_DIR)/6_final.odb ECO_PATCH=$(ECO_PATCH) $(ECO_SETTINGS) \
	$(LAYOUT) flow/eco/eco.tcl > $(ECO_DIR)/logs/6_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_eco.log; exit 1; }
	@grep '^eco: ' $(ECO_DIR)/logs/6_eco.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/eco_nets.txt: $(ECO_DIR)/6_final.odb

eco-slice: $(ECO_DIR)/6_final.odb

# MARKERS
# A stage whose detailed routing leaves violations fails and keeps its database as 6_eco_failed.odb. This sorts
# the router's markers by place and measures each place: the nets in them, touched or not, the cell density,
# the new cells and the free access points on their pins, and the track use by layer.
eco-markers:
	ECO_DB=$(ECO_DIR)/6_eco_failed.odb ECO_DRC=$(ECO_DIR)/reports/eco_route_drc.rpt ECO_NETS=$(ECO_DIR)/eco_nets.txt \
	ECO_CELLS=$(ECO_DIR)/eco_cells.txt ECO_REPORT=$(ECO_DIR)/reports/eco_markers.txt \
	$(LAYOUT) flow/eco/route_markers.tcl > $(ECO_DIR)/logs/eco_markers.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_markers.log; exit 1; }
	@cat $(ECO_DIR)/reports/eco_markers.txt

# EXTRACTION, GDS AND VIEWS
# The slice's own scripts and merge, run in the ECO folder.
$(ECO_DIR)/stamps/extract: $(ECO_DIR)/6_final.odb FORCE
	$(call stamp,$(ECO_DIR)/6_final.odb $(SLICE_SDC) flow/slice/extract.tcl flow/kit.tcl tools/tools.mk)

$(ECO_DIR)/6_final.spef: $(ECO_DIR)/stamps/extract
	BUILD_DIR=$(ECO_DIR) \
	$(LAYOUT) flow/slice/extract.tcl > $(ECO_DIR)/logs/6_extract.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_extract.log; exit 1; }
	@grep '^extract: ' $(ECO_DIR)/logs/6_extract.log

$(ECO_DIR)/stamps/gds: $(ECO_DIR)/6_final.def FORCE
	$(call stamp,$(ECO_DIR)/6_final.def flow/merge_gds.py,$(SLICE_LEFS) $(SLICE_LAYOUTS))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/gds
	klayout -zz -rd def_file=$(ECO_DIR)/6_final.def -rd top=wqs_slice -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(SLICE_LEFS)" -rd layouts="$(SLICE_LAYOUTS)" -rd allow_empty='fake.*' -rd out=$@ \
	  -r flow/merge_gds.py > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }
	@grep '^merge_gds: ' $(ECO_DIR)/logs/6_gds.log

ECO_VIEWS = $(ECO_DIR)/views
ECO_VIEW_LIBS = $(foreach corner,$(SLICE_CORNERS),$(ECO_VIEWS)/wqs_slice_$(corner).lib)

$(ECO_DIR)/stamps/views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef FORCE
	$(call stamp,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(SLICE_SDC) flow/slice/views.tcl flow/kit.tcl tools/tools.mk)

$(ECO_VIEWS)/wqs_slice_%.lib: $(ECO_DIR)/stamps/views
	@mkdir -p $(ECO_VIEWS)
	BUILD_DIR=$(ECO_DIR) SLICE_VIEWS=$(ECO_VIEWS) VIEW_CORNER=$* SIGNOFF_MODE=flow \
	$(LAYOUT) flow/slice/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1 || { tail -20 $(ECO_DIR)/logs/views_$*.log; exit 1; }

$(ECO_VIEWS)/wqs_slice.lef: $(ECO_VIEWS)/wqs_slice_slow.lib

eco-extract: $(ECO_DIR)/6_final.spef
eco-gds: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_VIEW_LIBS) $(ECO_VIEWS)/wqs_slice.lef

# TOP ON THE ECO SLICE
# The top's routed DEF is left as it is. Its GDS is assembled again with the ECO slice's GDS in place of the
# frozen one, in a folder of its own.
ECO_TOP_LEFS = $(shell echo 'source flow/kit.tcl; puts $$kit_lef_files' | tclsh) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(ECO_VIEWS)/wqs_slice.lef

$(ECO_TOP_DIR)/stamps/gds: $(TOP_DIR)/6_final.def $(ECO_DIR)/6_final.gds $(ECO_VIEWS)/wqs_slice.lef FORCE
	$(call stamp,$(TOP_DIR)/6_final.def $(ECO_DIR)/6_final.gds $(ECO_VIEWS)/wqs_slice.lef flow/merge_gds.py,$(ECO_TOP_LEFS) $(SLICE_LAYOUTS))

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/stamps/gds
	@mkdir -p $(ECO_TOP_DIR)/logs
	klayout -zz -rd def_file=$(TOP_DIR)/6_final.def -rd top=wqs_top -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ECO_TOP_LEFS)" -rd layouts="$(SLICE_LAYOUTS)" -rd blocks="$(ECO_DIR)/6_final.gds" -rd allow_empty='fake.*' \
	  -rd out=$@ -r flow/merge_gds.py > $(ECO_TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(ECO_TOP_DIR)/logs/gds.log

# The top's database, DEF, netlist and SPEF are the frozen ones, copied, so that the ECO's folder holds the
# whole level for its sign-off and its hand-off.
$(ECO_TOP_DIR)/6_final.%: $(TOP_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

eco-top: $(ECO_TOP_DIR)/6_final.gds $(addprefix $(ECO_TOP_DIR)/6_final.,def v spef odb)

# MOVED CELLS
# At most 3% of the cell instances outside the change's cone may move. The check must also fail on a copy of
# the ECO DEF in which cells outside the cone are shifted by one site.
eco-moved: $(ECO_DIR)/6_final.def
	$(PYTHON) flow/eco/moved_cells.py --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
	  --cells $(ECO_DIR)/eco_cells.txt --limit 3.0
	@mkdir -p $(ECO_DIR)/checks
	$(PYTHON) flow/eco/moved_cells.py --shift 4 --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
	  --cells $(ECO_DIR)/eco_cells.txt --write $(ECO_DIR)/checks/shifted.def
	! $(PYTHON) flow/eco/moved_cells.py --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/checks/shifted.def \
	  --cells $(ECO_DIR)/eco_cells.txt --limit 3.0 > $(ECO_DIR)/logs/moved_shifted.log 2>&1
	grep -q 'over the limit' $(ECO_DIR)/logs/moved_shifted.log
	@echo "moved_cells: the shifted copy was caught"

# REROUTED NETS
# At most 3% of the signal nets whose pins the ECO left alone may have their wires changed. A miss listed in
# signoff/pending under eco_rerouted_nets is reported open, and a row with nothing open fails. The check must
# also fail on a copy of the ECO DEF in which 5% of those nets are moved by one track.
eco-rerouted: $(ECO_DIR)/6_final.def
	@mkdir -p $(ECO_DIR)/checks
	$(PYTHON) flow/eco/rerouted_nets.py --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
	  --touched $(ECO_DIR)/eco_nets.txt --limit 3.0 --list $(ECO_DIR)/checks/rerouted_nets.txt --pending signoff/pending
	$(PYTHON) flow/eco/rerouted_nets.py --reroute 5 --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
	  --touched $(ECO_DIR)/eco_nets.txt --write $(ECO_DIR)/checks/rerouted.def
	! $(PYTHON) flow/eco/rerouted_nets.py --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/checks/rerouted.def \
	  --touched $(ECO_DIR)/eco_nets.txt --limit 3.0 > $(ECO_DIR)/logs/rerouted_copy.log 2>&1
	grep -q 'over the limit' $(ECO_DIR)/logs/rerouted_copy.log
	@echo "rerouted_nets: the rerouted copy was caught"

# TIMING BY CONE
# The worst setup at SS and hold at FF of the register inputs that the patch rebuilds, and of every other
# endpoint, on the frozen and on the ECO slice, each with its own extracted parasitics.
eco-cone-timing: $(ECO_DIR)/6_final.spef $(SLICE_DIR)/6_final.spef
	@mkdir -p $(ECO_DIR)/checks
	for level in frozen eco; do \
	  if [ $$level = frozen ]; then folder=$(SLICE_DIR); else folder=$(ECO_DIR); fi; \
	  TIMING_DB=$$folder/6_final.odb TIMING_SPEF=$$folder/6_final.spef ECO_PATCH=$(ECO_PATCH) TIMING_LABEL=$$level \
	  $(LAYOUT) flow/eco/cone_timing.tcl > $(ECO_DIR)/logs/cone_timing_$$level.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/cone_timing_$$level.log; exit 1; }; \
	done
	@grep -h '^cone_timing: ' $(ECO_DIR)/logs/cone_timing_frozen.log $(ECO_DIR)/logs/cone_timing_eco.log

# TARGETS
# The targets that the sign-off command does not measure, on the ECO slice in the frozen top, read from the
# two ECO sign-off runs. Nothing is rebuilt here, and a missing input fails.
ECO_TARGETS_INPUTS = --slice-synth $(ECO_NETLIST) --slice-def $(ECO_DIR)/6_final.def \
	--slice-netlist $(ECO_DIR)/6_final.v --slice-abstract $(ECO_VIEWS)/wqs_slice.lef \
	--top-def $(ECO_TOP_DIR)/6_final.def --top-netlist $(ECO_TOP_DIR)/6_final.v \
	--slice-report $(BUILD)/signoff/wqs_slice-eco/report.json --top-report $(BUILD)/signoff/wqs_top-eco/report.json \
	--bench $(BUILD)/signoff/wqs_top-eco/bench

targets-eco:
	@mkdir -p $(TARGETS_DIR)
	$(call targets_run,$(ECO_TARGETS_INPUTS)) > $(TARGETS_DIR)/targets_eco.log 2>&1 \
	  || { cat $(TARGETS_DIR)/targets_eco.log; exit 1; }
	@cat $(TARGETS_DIR)/targets_eco.log

# SIGN-OFF
# The slice's frozen table names the cells that the ECO removed, so it is written from the ECO's list.
SLICE_ECO_SIGNOFF ?= signoff/wqs_slice_eco.toml
TOP_ECO_SIGNOFF ?= signoff/wqs_top_eco.toml

$(ECO_DIR)/frozen.toml: $(ECO_DIR)/6_final.odb flow/eco/moved_cells.py
	$(PYTHON) flow/eco/moved_cells.py --frozen $(SLICE_DIR)/6_final.def --eco $(ECO_DIR)/6_final.def \
	  --cells $(ECO_DIR)/eco_cells.txt --table $@

eco-frozen: $(ECO_DIR)/frozen.toml

signoff-slice-eco: eco-gds eco-extract eco-frozen eco-source power-tables
	signoff run $(SLICE_ECO_SIGNOFF) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

signoff-top-eco: eco-top eco-views extract-top eco-source power-tables
	signoff run $(TOP_ECO_SIGNOFF) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

# The slice first, since the top's run reads the slice's verdict, then the moved-cell and rerouted-net targets,
# flat timing and the other targets.
signoff-eco:
	status=0; \
	$(MAKE) signoff-slice-eco || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) eco-moved || status=1; \
	$(MAKE) eco-rerouted || status=1; \
	$(MAKE) eco-cone-timing || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	$(MAKE) targets-eco || status=1; \
	exit $$status

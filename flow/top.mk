# SLICE VIEWS
# The top is placed on the routed slice's abstract and timing views.
.PHONY: slice-views floorplan-top grid-top place-top report-top picture-top cts-top route-top final-top extract-top gds-top

slice-views: views-slice

# TOP LAYOUT
# Each stage reads the checkpoint of the one before and writes its own, as .odb and .def.
# Every stage that sources design.tcl reads the slice's abstract and slow view, so both are hashed with the
# scripts. Without them a timing-driven placement made on an older slice was kept after the slice was rebuilt.
TOP_VIEWS = $(SLICE_VIEWS)/wqs_slice.lef $(SLICE_VIEWS)/wqs_slice_slow.lib
TOP_SCRIPTS = flow/top/design.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk $(TOP_VIEWS)

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	BUILD_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) SIGNOFF_MODE=$(2) CTS_ARGS="$(CTS_ARGS)" \
	$(LAYOUT) flow/top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) flow/top/floorplan.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,flow)

$(TOP_DIR)/stamps/grid: $(TOP_DIR)/2_1_floorplan.odb $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_DIR)/2_1_floorplan.odb flow/top/grid.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/2_2_grid.odb: $(TOP_DIR)/stamps/grid
	$(call top_stage,grid,flow)

$(TOP_DIR)/stamps/global_place: $(TOP_DIR)/2_2_grid.odb $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_DIR)/2_2_grid.odb $(TOP_SDC) flow/top/global_place.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/stamps/global_place
	$(call top_stage,global_place,flow)

$(TOP_DIR)/stamps/detail_place: $(TOP_DIR)/3_1_global_place.odb $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_DIR)/3_1_global_place.odb $(TOP_SDC) flow/top/detail_place.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/3_2_detail_place.odb: $(TOP_DIR)/stamps/detail_place
	$(call top_stage,detail_place,flow)

$(TOP_DIR)/reports/place_setup.rpt: $(TOP_DIR)/3_2_detail_place.odb flow/top/report_place.tcl $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_stage,report_place,func)
	@grep -E "^(setup|worst slack|tns|spine utilization)" $(TOP_DIR)/logs/report_place.log

# The tree and the router time with the slice's slow and fast views.
TOP_CORNER_VIEWS = $(TOP_VIEWS) $(SLICE_VIEWS)/wqs_slice_fast.lib $(SLICE_VIEWS)/wqs_slice_slow_clock.txt

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/3_2_detail_place.odb $(TOP_CORNER_VIEWS) FORCE
	$(call stamp,$(TOP_DIR)/3_2_detail_place.odb $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/cts.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk,$(CTS_ARGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,cts,flow)
	@grep '^cts: ' $(TOP_DIR)/logs/cts.log

$(TOP_DIR)/stamps/route: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_CORNER_VIEWS) flow/top/route.tcl flow/kit.tcl tools/tools.mk)

# Detailed routing of the top takes 8 threads. The override keeps them when THREADS is given on the command
# line (make THREADS=4), so that every make routes at the same count.
$(TOP_DIR)/5_route.odb: private override THREADS = 8
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/route
	$(call top_stage,route,flow)
	@grep '^route: ' $(TOP_DIR)/logs/route.log

$(TOP_DIR)/stamps/final: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$(TOP_DIR)/5_route.odb flow/top/final.tcl flow/kit.tcl tools/tools.mk)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/stamps/final
	$(call top_stage,final,flow)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/stamps/extract: $(TOP_DIR)/6_final.odb $(SLICE_VIEW_LIBS) FORCE
	$(call stamp,$(TOP_DIR)/6_final.odb $(TOP_SDC) $(SLICE_VIEW_LIBS) flow/top/extract.tcl flow/kit.tcl tools/tools.mk)

$(TOP_DIR)/6_final.spef: $(TOP_DIR)/stamps/extract
	$(call top_stage,extract,func)
	@grep '^extract: ' $(TOP_DIR)/logs/extract.log

# GDS
# The top's DEF is drawn from the kit's cell layouts, and each slice's abstract is replaced by the routed
# slice's own GDS. The memories stay black boxes. The slice's GDS is hashed into the stamp but is no
# prerequisite, so that this target never streams it again. The slice's sign-off holds for that file alone.
TOP_LEFS = $(shell echo 'source flow/kit.tcl; puts $$kit_lef_files' | tclsh) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEWS)/wqs_slice.lef
TOP_BLOCK_LAYOUTS = $(SLICE_DIR)/6_final.gds

$(TOP_DIR)/stamps/gds: $(TOP_DIR)/6_final.def FORCE
	$(call stamp,$(TOP_DIR)/6_final.def $(TOP_BLOCK_LAYOUTS) flow/merge_gds.py,$(TOP_LEFS) $(SLICE_LAYOUTS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/stamps/gds
	klayout -zz -rd def_file=$(TOP_DIR)/6_final.def -rd top=wqs_top -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_LEFS)" -rd layouts="$(SLICE_LAYOUTS)" -rd blocks="$(TOP_BLOCK_LAYOUTS)" -rd allow_empty='fake.*' \
	  -rd out=$@ -r flow/merge_gds.py > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@grep '^merge_gds: ' $(TOP_DIR)/logs/gds.log

floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
grid-top: $(TOP_DIR)/2_2_grid.odb
place-top: $(TOP_DIR)/3_2_detail_place.odb
report-top: $(TOP_DIR)/reports/place_setup.rpt
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/5_route.odb
final-top: $(TOP_DIR)/6_final.odb
extract-top: $(TOP_DIR)/6_final.spef
gds-top: $(TOP_DIR)/6_final.gds

# PICTURE
runs/wqs_top_place.png: $(TOP_DIR)/3_2_detail_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/3_2_detail_place.def PICTURE_PNG=$@ SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

runs/wqs_top_route.png: $(TOP_DIR)/6_final.def flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/6_final.def PICTURE_PNG=$@ SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/logs/picture_route.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture_route.log; exit 1; }

picture-top: runs/wqs_top_place.png runs/wqs_top_route.png

# POWER TABLES
# The feed points of both sign-off configurations come from the layouts: the top's at the chip's bumps over its
# M9 straps, the slice's at the stacked vias that the top places over its pins. Sign-off compares the committed
# tables with these ([[rebuilt]]), and make update-power-tables copies them over the committed ones.
POWER_DIR = $(BUILD)/power
.PHONY: power-tables update-power-tables grid-check-top ir-straps-top

$(POWER_DIR)/wqs_top_power.toml: $(TOP_DIR)/6_final.def flow/top/bump_sources.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/bump_sources.py $(TOP_DIR)/6_final.def > $@.new && mv $@.new $@

$(POWER_DIR)/wqs_slice_power.toml: $(TOP_DIR)/6_final.def $(SLICE_DIR)/6_final.def flow/slice_feed_points.py
	@mkdir -p $(@D)
	$(PYTHON) flow/slice_feed_points.py --top $(TOP_DIR)/6_final.def --slice $(SLICE_DIR)/6_final.def > $@.new && mv $@.new $@

power-tables: $(POWER_DIR)/wqs_top_power.toml $(POWER_DIR)/wqs_slice_power.toml

update-power-tables: power-tables
	cp $(POWER_DIR)/wqs_top_power.toml signoff/wqs_top_power.toml
	cp $(POWER_DIR)/wqs_slice_power.toml signoff/wqs_slice_power.toml

# The grid is judged at global route, before detailed routing. The power and IR checks extract the routed nets,
# which a layout at global route does not have, so they judge the routed layout, whose grid is the same.
grid-check-top: $(TOP_DIR)/6_final.def
	signoff run $(TOP_SIGNOFF) --only grid -D top_def=$(TOP_DIR)/5_1_global_route.def \
	  --out $(BUILD)/signoff/wqs_top_global -j $(SIGNOFF_RUN_JOBS)
	signoff run $(TOP_SIGNOFF) --only power,ir,grid --out $(BUILD)/signoff/wqs_top_grid -j $(SIGNOFF_RUN_JOBS)

# For comparison only: the top's drop with every M9 strap fed over its whole length, as release 1.0 was judged.
# The configuration is the top's without its bump table.
ir-straps-top: $(TOP_DIR)/6_final.def
	@mkdir -p $(BUILD)/signoff
	sed -e 's|^include = .*|include = "signoff/wqs_top.limits.toml"|' -e '/^\[\[rebuilt\]\]/,/^built = /d' \
	  $(TOP_SIGNOFF) > $(BUILD)/signoff/wqs_top_straps.toml
	signoff run $(BUILD)/signoff/wqs_top_straps.toml --only power,ir --out $(BUILD)/signoff/wqs_top_straps \
	  -j $(SIGNOFF_RUN_JOBS)

# GRID RECORDS
# The top's M8 by kind, with the gaps that the deck's M8.S.8 marks in the top's last sign-off run; the drop
# of each rail split by layer, at the top on the powers of its last run and each slice's power in its own
# run, and in the slice fed at the top's stacked vias; and a picture
# of one slice pin line with its M5, stacked vias and M8.
.PHONY: m8-table-top drop-split-top drop-split-slice picture-grid-top
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/wqs_top
SLICE_SIGNOFF_DIR ?= $(BUILD)/signoff/wqs_slice

m8-table-top: $(TOP_DIR)/6_final.def
	$(PYTHON) flow/top/m8_table.py $(TOP_DIR)/6_final.def --markers $(TOP_SIGNOFF_DIR)/drc/violations.txt

drop-split-top: $(TOP_DIR)/6_final.def
	SLICE_VIEWS=$(SLICE_VIEWS) $(PYTHON) flow/top/drop_split.py --level top --def $(TOP_DIR)/6_final.def \
	  --signoff $(TOP_SIGNOFF_DIR) --out $(TOP_DIR)/reports/drop_split \
	  --slice-mw $$($(PYTHON) -c "import json; print(json.load(open('$(SLICE_SIGNOFF_DIR)/report.json'))['figures']['power_mw'])")

drop-split-slice: $(SLICE_DIR)/6_final.def $(REGFILE_LEF)
	$(PYTHON) flow/top/drop_split.py --level slice --def $(SLICE_DIR)/6_final.def --signoff $(SLICE_SIGNOFF_DIR) \
	  --sources signoff/wqs_slice_power.toml --out $(SLICE_DIR)/reports/drop_split

runs/top_grid_pin_line.png: $(TOP_DIR)/6_final.gds flow/top/picture_grid.py
	klayout -zz -rd gds=$(TOP_DIR)/6_final.gds -rd window="160 140.5 172 149" -rd title="u_slice0 pin line" \
	  -rd out=$@ -r flow/top/picture_grid.py

picture-grid-top: runs/top_grid_pin_line.png

# HOLD BUDGET
# The routed top's clock arrivals by class of sink at each corner, and the hold budget at FF of every client
# input bit and of each class of endpoint under 60 ps.
HOLD_BUDGET_DIR = $(TOP_DIR)/reports/hold_budget
.PHONY: hold-budget-top
hold-budget-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef
	@mkdir -p $(HOLD_BUDGET_DIR)
	for corner in slow typical fast; do \
	  BUDGET_CORNER=$$corner BUDGET_DIR=$(HOLD_BUDGET_DIR) BUDGET_DB=$(TOP_DIR)/6_final.odb \
	  BUDGET_SPEF=$(TOP_DIR)/6_final.spef BUILD_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(LAYOUT) flow/top/hold_budget.tcl > $(TOP_DIR)/logs/hold_budget_$$corner.log 2>&1 \
	    || { tail -5 $(TOP_DIR)/logs/hold_budget_$$corner.log; exit 1; }; \
	  grep '^hold_budget: ' $(TOP_DIR)/logs/hold_budget_$$corner.log; \
	done
	$(PYTHON) flow/top/hold_budget.py $(HOLD_BUDGET_DIR)/client.json $(HOLD_BUDGET_DIR)/endpoints.json

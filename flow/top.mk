# SLICE VIEWS
# The top is placed on the routed slice's abstract and timing views.
.PHONY: slice-views floorplan-top grid-top place-top report-top picture-top

slice-views: views-slice

# TOP LAYOUT
# Each stage reads the checkpoint of the one before and writes its own, as .odb and .def.
TOP_SCRIPTS = flow/top/design.tcl flow/kit.tcl flow/scan.tcl tools/tools.mk
TOP_VIEWS = $(SLICE_VIEWS)/wqs_slice.lef $(SLICE_VIEWS)/wqs_slice_slow.lib

define top_stage
	@mkdir -p $(TOP_DIR)/logs
	BUILD_DIR=$(TOP_DIR) SLICE_VIEWS=$(SLICE_VIEWS) SIGNOFF_MODE=$(2) \
	$(LAYOUT) flow/top/$(1).tcl > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }
endef

$(TOP_DIR)/stamps/floorplan: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS) flow/top/floorplan.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,flow)

$(TOP_DIR)/stamps/grid: $(TOP_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/2_1_floorplan.odb flow/top/grid.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/2_2_grid.odb: $(TOP_DIR)/stamps/grid
	$(call top_stage,grid,flow)

$(TOP_DIR)/stamps/global_place: $(TOP_DIR)/2_2_grid.odb FORCE
	$(call stamp,$(TOP_DIR)/2_2_grid.odb $(TOP_SDC) flow/top/global_place.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/3_1_global_place.odb: $(TOP_DIR)/stamps/global_place
	$(call top_stage,global_place,flow)

$(TOP_DIR)/stamps/detail_place: $(TOP_DIR)/3_1_global_place.odb FORCE
	$(call stamp,$(TOP_DIR)/3_1_global_place.odb $(TOP_SDC) flow/top/detail_place.tcl $(TOP_SCRIPTS))

$(TOP_DIR)/3_2_detail_place.odb: $(TOP_DIR)/stamps/detail_place
	$(call top_stage,detail_place,flow)

$(TOP_DIR)/reports/place_setup.rpt: $(TOP_DIR)/3_2_detail_place.odb flow/top/report_place.tcl $(TOP_SDC) $(TOP_SCRIPTS)
	$(call top_stage,report_place,func)
	@grep -E "^(setup|worst slack|tns|spine utilization)" $(TOP_DIR)/logs/report_place.log

floorplan-top: $(TOP_DIR)/2_1_floorplan.odb
grid-top: $(TOP_DIR)/2_2_grid.odb
place-top: $(TOP_DIR)/3_2_detail_place.odb
report-top: $(TOP_DIR)/reports/place_setup.rpt

# PICTURE
runs/wqs_top_place.png: $(TOP_DIR)/3_2_detail_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/3_2_detail_place.def PICTURE_PNG=$@ SLICE_VIEWS=$(SLICE_VIEWS) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

picture-top: runs/wqs_top_place.png

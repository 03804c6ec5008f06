# HAND-OFF
# Each level's files for the chip team are gathered from its build folder into $(HANDOFF_DIR)/LEVEL, checked,
# and listed with their hashes in manifest.sha256. Nothing is built here: a missing input fails the level.
# The ECO's levels build the same way from their own folders, once these exist.
.PHONY: handoff handoff-eco handoff-wqs_slice handoff-wqs_top handoff-wqs_slice_eco handoff-wqs_top_eco

HANDOFF_DIR ?= $(BUILD)/handoff
SLICE_ECO_DIR ?= $(BUILD)/wqs_slice_eco
TOP_ECO_DIR ?= $(BUILD)/wqs_top_eco
FLAT_ECO_DIR ?= $(BUILD)/flat_eco
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = flow/handoff/corner.tcl flow/handoff/sdc.tcl flow/handoff/check.py flow/kit.tcl tools/tools.mk \
	/opt/signoff/sdc.tcl

# $(call handoff_files,CELL): the files of one level, by name
handoff_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
	$(1)_clock_$(corner).txt) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_BUDGETS = wqs_slice_budgets.csv wqs_slice_budgets_func.csv wqs_slice_budgets_shift.csv

# CHECK AND MANIFEST
# The check must pass on the level's files and fail on a copy whose slow view is the fast one. The manifest is
# written last, so a level without one was not checked.
handoff_check = $(PYTHON) flow/handoff/check.py --cell $(HANDOFF_CELL_$(1)) --kit-lib $(PLATFORM_DIR)/lib/NLDM \
	--def $(firstword $(filter %/6_final.def,$(HANDOFF_INPUTS_$(1)))) $(if $(filter wqs_top,$(HANDOFF_CELL_$(1))),--lef-pins) \
	--folder $(2) $(HANDOFF_FILES_$(1))

# LEVELS
# $(call handoff_level,LEVEL,KIND,BUILD FOLDER,SLICE FOLDER,FLAT FOLDER); the slice folder holds the views
# that a top was built on, and the flat folder the budgets that a slice closed.
define handoff_level
HANDOFF_CELL_$(1) = wqs_$(2)
HANDOFF_FILES_$(1) = $$(call handoff_files,wqs_$(2)) $(if $(filter slice,$(2)),$$(HANDOFF_BUDGETS))
HANDOFF_INPUTS_$(1) = $(addprefix $(3)/,6_final.gds 6_final.def 6_final.v 6_final.spef 6_final.odb) constraints/wqs_$(2).sdc \
	$(if $(filter slice,$(2)),$(addprefix $(3)/views/,wqs_slice.lef $(foreach corner,$(HANDOFF_CORNERS),wqs_slice_$(corner).lib)) \
	  constraints/wqs_slice_budgets.csv $(5)/handoff_func.csv $(5)/handoff_shift.csv, \
	  $(foreach corner,$(HANDOFF_CORNERS),$(4)/views/wqs_slice_$(corner).lib))
HANDOFF_SESSION_$(1) = HANDOFF_KIND=$(2) HANDOFF_SOURCE=$(3) HANDOFF_SLICE_VIEWS=$(4)/views HANDOFF_OUT=$(HANDOFF_DIR)/$(1)

$(HANDOFF_DIR)/$(1)/stamps/inputs: FORCE
	@for file in $$(HANDOFF_INPUTS_$(1)); do test -f $$$$file || { echo "handoff $(1): $$$$file is missing"; exit 1; }; done
	$$(call stamp,$$(HANDOFF_INPUTS_$(1)) $$(HANDOFF_SCRIPTS),$(3) $(4) $(5))

$(HANDOFF_DIR)/$(1)/wqs_$(2).gds: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(3)/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/wqs_$(2).v: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(3)/6_final.v $$@

# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction.
$(HANDOFF_DIR)/$(1)/wqs_$(2)_%.spef: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(3)/6_final.spef $$@

$(HANDOFF_DIR)/$(1)/wqs_$(2)_%.sdc: $(HANDOFF_DIR)/$(1)/stamps/inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_SESSION_$(1)) HANDOFF_MODE=$$* \
	$$(LAYOUT) flow/handoff/sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/logs/sdc_$$*.log; exit 1; }

# One corner a session: the clock report, and at the top the timing model and, at the slow corner, the abstract.
$(HANDOFF_DIR)/$(1)/wqs_$(2)_clock_%.txt: $(HANDOFF_DIR)/$(1)/stamps/inputs
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$$(HANDOFF_SESSION_$(1)) HANDOFF_CORNER=$$* \
	$$(LAYOUT) flow/handoff/corner.tcl > $(HANDOFF_DIR)/$(1)/logs/corner_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/logs/corner_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/manifest.sha256: $$(addprefix $(HANDOFF_DIR)/$(1)/,$$(HANDOFF_FILES_$(1)))
	$$(call handoff_check,$(1),$(HANDOFF_DIR)/$(1))
	rm -rf $(HANDOFF_DIR)/checks/$(1) && mkdir -p $(HANDOFF_DIR)/checks/$(1)
	for file in $$(HANDOFF_FILES_$(1)); do ln -s $$(abspath $(HANDOFF_DIR)/$(1))/$$$$file $(HANDOFF_DIR)/checks/$(1)/$$$$file; done
	ln -sf $$(abspath $(HANDOFF_DIR)/$(1))/wqs_$(2)_fast.lib $(HANDOFF_DIR)/checks/$(1)/wqs_$(2)_slow.lib
	! $$(call handoff_check,$(1),$(HANDOFF_DIR)/checks/$(1)) > $(HANDOFF_DIR)/checks/$(1).log 2>&1
	grep -q 'wqs_$(2)_slow.lib has nom_voltage 0.77' $(HANDOFF_DIR)/checks/$(1).log
	@echo "handoff check: the fast view in the slow view's place was caught"
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(HANDOFF_FILES_$(1)) > manifest.sha256.new && mv manifest.sha256.new manifest.sha256

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.sha256
	@cat $(HANDOFF_DIR)/$(1)/manifest.sha256
endef

# SLICE
# The slice's abstract and timing views are those of its own flow, which the top was built on.
define handoff_slice
$(HANDOFF_DIR)/$(1)/wqs_slice.lef: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(2)/views/wqs_slice.lef $$@

$(HANDOFF_DIR)/$(1)/wqs_slice_%.lib: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(2)/views/wqs_slice_$$*.lib $$@

$(HANDOFF_DIR)/$(1)/wqs_slice_budgets.csv: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp constraints/wqs_slice_budgets.csv $$@

$(HANDOFF_DIR)/$(1)/wqs_slice_budgets_%.csv: $(HANDOFF_DIR)/$(1)/stamps/inputs
	cp $(3)/handoff_$$*.csv $$@
endef

# TOP
define handoff_top
$(HANDOFF_DIR)/$(1)/wqs_top_%.lib: $(HANDOFF_DIR)/$(1)/wqs_top_clock_%.txt ;

$(HANDOFF_DIR)/$(1)/wqs_top.lef: $(HANDOFF_DIR)/$(1)/wqs_top_clock_slow.txt ;
endef

$(eval $(call handoff_level,wqs_slice,slice,$(SLICE_DIR),$(SLICE_DIR),$(FLAT_DIR)))
$(eval $(call handoff_slice,wqs_slice,$(SLICE_DIR),$(FLAT_DIR)))
$(eval $(call handoff_level,wqs_top,top,$(TOP_DIR),$(SLICE_DIR),$(FLAT_DIR)))
$(eval $(call handoff_top,wqs_top))
$(eval $(call handoff_level,wqs_slice_eco,slice,$(SLICE_ECO_DIR),$(SLICE_ECO_DIR),$(FLAT_ECO_DIR)))
$(eval $(call handoff_slice,wqs_slice_eco,$(SLICE_ECO_DIR),$(FLAT_ECO_DIR)))
$(eval $(call handoff_level,wqs_top_eco,top,$(TOP_ECO_DIR),$(SLICE_ECO_DIR),$(FLAT_ECO_DIR)))
$(eval $(call handoff_top,wqs_top_eco))

handoff: handoff-wqs_slice handoff-wqs_top
handoff-eco: handoff-wqs_slice_eco handoff-wqs_top_eco

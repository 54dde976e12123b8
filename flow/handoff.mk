# Final layout and hand-off views

.PHONY: final gds views test-handoff test-check-abstract test-check-views test-merge-gds

ROUTED_DB = $(FLOW_BUILD)/$(ROUTED_STAGE).odb
FINAL_DEF = $(FLOW_BUILD)/final.def
FINAL_NETLIST = $(FLOW_BUILD)/final.v
FINAL_GDS = $(FLOW_BUILD)/final.gds
VIEW_DIR = $(FLOW_BUILD)/views
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FLOW_BUILD)/final.png
gds: $(FINAL_GDS)

# Content stamps of the scripts, as for the layout stages
FINAL_INPUTS := flow/final.tcl flow/common.tcl flow/checks.tcl flow/netlist.tcl flow/merge_gds.py flow/final_image.tcl \
  tools/tools.mk
$(FLOW_BUILD)/final.stamp: FORCE
	@$(call stamp,$@,$(FINAL_INPUTS),$(PLATFORM_DIR) $(SRAMS) $(SCAN_OUTPUTS))

# Final DEF, written from the routed database
$(FINAL_DEF): $(ROUTED_DB) $(FLOW_BUILD)/final.stamp
	@echo "flow: final DEF from $(ROUTED_STAGE)"
	FINAL_STAGE=$(ROUTED_STAGE) $(call layout,flow/final.tcl,$(FLOW_BUILD)/final.log)

# Final netlist, without taps, fill and decaps but with the scan ports
$(FINAL_NETLIST): $(ROUTED_DB) $(FLOW_BUILD)/final.stamp
	@echo "flow: final netlist from $(ROUTED_STAGE)"
	@mkdir -p $(NETLIST_DIR)
	NETLIST_STAGE=$(ROUTED_STAGE) NETLIST_DIR=$(NETLIST_DIR) SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	  $(call layout,flow/netlist.tcl,$(NETLIST_DIR)/$(ROUTED_STAGE).log)
	cp $(NETLIST_DIR)/$(ROUTED_STAGE).v $@
	@grep -q -E '^\s*input \[[0-9]+:0\] scan_in;' $@ && grep -q -E '^\s*output \[[0-9]+:0\] scan_out;' $@ \
	  || { echo "final: $@ lacks the scan ports"; rm -f $@; exit 1; }
	@! grep -q -E '^\s*(TAPCELL|FILLER|DECAP)\S* ' $@ || { echo "final: $@ holds taps, fill or decaps"; rm -f $@; exit 1; }

# GDS merge of the final DEF with the kit's cell layouts
# The kit's SRAMs come with no layout, so they are named as the only cells
# allowed to stay empty.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call merge_gds,DEF,TOP,LEFS,GDS_FILES,OUT,LOG)
merge_gds = $(HANDOFF_PYTHON) flow/merge_gds.py --def $(1) --top $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(3) --gds $(4) --no-layout $(SRAMS) --out $(5) > $(6) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|merge)' $(6); exit $$status

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_BUILD)/final.stamp
	@echo "flow: GDS merge"
	@$(call merge_gds,$(FINAL_DEF),$(TOP),$(GDS_LEFS),$(GDS_CELLS),$@,$(FLOW_BUILD)/merge_gds.log)

# Picture of the final layout
$(FLOW_BUILD)/final.png: $(FINAL_DEF) $(FLOW_BUILD)/final.stamp
	IMAGE_DEF=$(FINAL_DEF) IMAGE_BASE=$(CURDIR)/$(FLOW_BUILD)/final \
	  $(call picture,flow/final_image.tcl,$(FLOW_BUILD)/final_image.log)

# Hand-off views
# One timing model per mode and corner, one extraction per corner and one
# constraint file per mode, each from a session of its own.
VIEW_CORNERS := ss tt ff
VIEW_MODE_FILES := $(SIGNOFF_MODES)
VIEW_MODES := $(foreach mode,$(VIEW_MODE_FILES),$(firstword $(subst =, ,$(mode))))
DRIVER_SDC := constraints/drivers.sdc
RESERVED_LAYERS := M6 M7
RESERVED_PERIOD := 4
VIEW_LEF = $(VIEW_DIR)/$(TOP).lef
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
comma := ,
mode_sdc = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_MODE_FILES))))
VIEW_INPUTS := flow/abstract.tcl flow/rules.tcl flow/check_abstract.py flow/views.tcl flow/checks.tcl flow/check_views.py \
  tools/tools.mk $(LAYOUT_HOOKS) $(sort $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))))
VIEW_STAMP = $(FLOW_BUILD)/views.stamp
view_session = VIEW_INPUT=$(ROUTED_DB) VIEW_CORNER=$(1) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef

$(VIEW_STAMP): FORCE
	@$(call stamp,$@,$(VIEW_INPUTS),$(PLATFORM_DIR) $(VIEW_CORNERS) $(VIEW_MODE_FILES) $(RESERVED_LAYERS) $(RESERVED_PERIOD))

views: $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS)
	@test -n "$(VIEW_MODES)" || { echo "views: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@for mode in $(VIEW_MODES); do \
	  echo "views: models of mode $$mode against each other and the abstract"; \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$${mode}_$(corner).lib) --spef $(VIEW_SPEFS) || exit 1; \
	done
	@cd $(VIEW_DIR) && ls -l --block-size=K $(notdir $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS))

# LEF abstract with the reserved tracks open, checked from the kit's tracks
check_abstract = $(HANDOFF_PYTHON) flow/check_abstract.py --lef $(1) --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --layers $(RESERVED_LAYERS) --period $(RESERVED_PERIOD)

$(VIEW_LEF): $(ROUTED_DB) $(VIEW_STAMP)
	@echo "views: LEF abstract"
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_INPUT=$(ROUTED_DB) ABSTRACT_LEF=$@ $(call layout,flow/abstract.tcl,$(FLOW_BUILD)/views_abstract.log)
	@$(call check_abstract,$@) || { rm -f $@; exit 1; }

# Extraction of each corner
$(VIEW_DIR)/$(TOP)_%.spef: $(ROUTED_DB) $(VIEW_STAMP)
	@echo "views: extraction at $*"
	@mkdir -p $(VIEW_DIR)
	$(call view_session,$*) VIEW_EXTRACT=1 $(call layout,flow/views.tcl,$(FLOW_BUILD)/views_spef_$*.log)

# Timing model of each mode and corner, from the mode's own constraints
# The drivers are left out, because the chip drives the ports itself.
define liberty_view
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_DIR)/$(TOP)_$(2).spef $(ROUTED_DB) $(VIEW_STAMP)
	@echo "views: timing model of mode $(1) at $(2)"
	$$(call view_session,$(2)) VIEW_SDC="$(filter-out $(DRIVER_SDC),$(call mode_sdc,$(1)))" VIEW_LIBERTY=$$@ \
	  $$(call layout,flow/views.tcl,$(FLOW_BUILD)/views_$(1)_$(2).log)
	@grep '^views: ' $(FLOW_BUILD)/views_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

# Constraints of each mode as the timer holds them, drivers included
define constraints_view
$(VIEW_DIR)/$(TOP)_$(1).sdc: $(VIEW_DIR)/$(TOP)_ss.spef $(ROUTED_DB) $(VIEW_STAMP)
	@echo "views: constraints of mode $(1)"
	$$(call view_session,ss) VIEW_SDC="$(call mode_sdc,$(1))" VIEW_CONSTRAINTS=$$@ \
	  $$(call layout,flow/views.tcl,$(FLOW_BUILD)/views_sdc_$(1).log)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call constraints_view,$(mode))))

# Tests of the hand-off checks
# Each must refuse a missing input and fail on its bad case. The model check
# is given the slow model in place of the typical one, as a session with
# every corner loaded would write it.
test-handoff: test-check-abstract test-merge-gds test-check-views

test-check-abstract:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing abstract must fail the check, \
	  $(call check_abstract,tests/cases/no_such_abstract.lef) > $(TEST_DIR)/abstract_missing.log, \
	  $(TEST_DIR)/abstract_missing.log,"^FAIL input")
	@$(call expect_failure,obstructions and a pin on reserved tracks and an open block track must fail, \
	  $(call check_abstract,tests/cases/abstract_bad.lef) > $(TEST_DIR)/abstract_bad.log, \
	  $(TEST_DIR)/abstract_bad.log,"^FAIL reserved-open: 6 " "M6 track 12 at 0.784 um is covered" \
	  "M7 track 4 at 0.272 um is covered" "^FAIL reserved-pins: 1 " "holds pin data_on_reserved" \
	  "^FAIL block-covered: " "M6 track 1 at 0.080 um is open")
	@echo "test: the abstract check failed as it should"

test-merge-gds:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing DEF must fail the merge, \
	  $(call merge_gds,tests/cases/no_such_layout.def,gds_case,$(GDS_LEFS),$(GDS_CELLS),$(TEST_DIR)/gds_missing.gds,$(TEST_DIR)/gds_missing.log), \
	  $(TEST_DIR)/gds_missing.log,"^FAIL input")
	@echo "test: the case must merge with every via and cell"
	@$(call merge_gds,tests/cases/gds_case.def,gds_case,$(GDS_LEFS),$(GDS_CELLS),$(TEST_DIR)/gds_case.gds,$(TEST_DIR)/gds_case.log)
	@$(call expect_failure,a merge without the technology LEF and the LVT layouts must fail, \
	  $(call merge_gds,tests/cases/gds_case.def,gds_case,$(filter-out %_tech_1x_201209.lef,$(GDS_LEFS)),$(filter-out %_L_220121a.gds,$(GDS_CELLS)),$(TEST_DIR)/gds_bad.gds,$(TEST_DIR)/gds_bad.log), \
	  $(TEST_DIR)/gds_bad.log,"^FAIL cells: 1 of 2 placed masters have no layout: INVx1_ASAP7_75t_L" \
	  "^FAIL vias: no via shapes on V2")
	@echo "test: the merge check failed as it should"

test-check-views: $(VIEW_LEF) $(VIEW_LIBERTY)
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing model must fail the check, \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) --liberty tests/cases/no_such_model.lib \
	    > $(TEST_DIR)/views_missing.log, \
	  $(TEST_DIR)/views_missing.log,"^FAIL input")
	@$(call expect_failure,a typical model with the slow delays must fail the check, \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) \
	    --liberty $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ss.lib $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ss.lib \
	    $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ff.lib > $(TEST_DIR)/views_order.log, \
	  $(TEST_DIR)/views_order.log,"^FAIL corner-order")
	@$(call expect_failure,constraints with a driving cell must be refused for a timing model, \
	  $(call view_session,ss) VIEW_SDC="$(call mode_sdc,$(firstword $(VIEW_MODES)))" VIEW_LIBERTY=$(TEST_DIR)/driven.lib \
	    $(call layout_run,flow/views.tcl,$(TEST_DIR)/views_driven.log), \
	  $(TEST_DIR)/views_driven.log,"sets a driving cell")
	@echo "test: the model check and the model session failed as they should"

# Final layout and hand-off views

.PHONY: final gds views check-readback test-handoff test-check-abstract test-check-views test-merge-gds \
  test-check-readback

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
# $(call merge_gds,DEF,TOP,LEFS,GDS_FILES,OUT,LOG[,NO_LAYOUT])
merge_gds = $(HANDOFF_PYTHON) flow/merge_gds.py --def $(1) --top $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(3) --gds $(4) --no-layout $(or $(7),$(SRAMS)) --out $(5) > $(6) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|merge)' $(6); exit $$status

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_BUILD)/final.stamp
	@echo "flow: GDS merge"
	@$(call merge_gds,$(FINAL_DEF),$(TOP),$(GDS_LEFS),$(GDS_CELLS),$@,$(FLOW_BUILD)/merge_gds.log)

# Picture of the final layout
$(FLOW_BUILD)/final.png: $(FINAL_DEF) $(FLOW_BUILD)/final.stamp
	IMAGE_DEF=$(FINAL_DEF) IMAGE_BASE=$(CURDIR)/$(FLOW_BUILD)/final \
	  $(call picture,flow/final_image.tcl,$(FLOW_BUILD)/final_image.log)

# Hand-off views
# One timing model and one constraint file per mode and corner, and one
# extraction per corner, each from a session of its own.
VIEW_CORNERS := ss tt ff
VIEW_MODE_FILES := $(SIGNOFF_MODES)
VIEW_MODES := $(foreach mode,$(VIEW_MODE_FILES),$(firstword $(subst =, ,$(mode))))
DRIVER_SDC := constraints/drivers.sdc
RESERVED_LAYERS := M6 M7
RESERVED_PERIOD := 4
SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
SUPPLY_LAYER := M9
# Edge and layer of each interface's pins, as the floorplan places them
PIN_PLAN := plane*=west:M4 resync_*=west:M4 clk_*=west:M6 egress_*=east:M4 axi_*=north:M5 rst_*=south:M5 scan_*=south:M5
VIEW_LEF = $(VIEW_DIR)/$(TOP).lef
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))
comma := ,
mode_sdc = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_MODE_FILES))))
VIEW_INPUTS := flow/abstract.tcl flow/rules.tcl flow/check_abstract.py flow/views.tcl flow/extract.tcl flow/checks.tcl \
  flow/check_views.py \
  tools/tools.mk $(LAYOUT_HOOKS) $(sort $(foreach mode,$(VIEW_MODES),$(call mode_sdc,$(mode))))
VIEW_STAMP = $(FLOW_BUILD)/views.stamp
view_session = VIEW_INPUT=$(ROUTED_DB) VIEW_CORNER=$(1) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$(1).spef

$(VIEW_STAMP): FORCE
	@$(call stamp,$@,$(VIEW_INPUTS),$(PLATFORM_DIR) $(VIEW_CORNERS) $(VIEW_MODE_FILES) $(RESERVED_LAYERS) $(RESERVED_PERIOD) \
    $(SIGNAL_LAYERS) $(SUPPLY_LAYER) "$(PIN_PLAN)")

views: $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS) $(FINAL_DEF)
	@test -n "$(VIEW_MODES)" || { echo "views: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@for mode in $(VIEW_MODES); do \
	  echo "views: models of mode $$mode against each other, the abstract and the die"; \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) --def $(FINAL_DEF) \
	    --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$${mode}_$(corner).lib) --spef $(VIEW_SPEFS) || exit 1; \
	done
	@cd $(VIEW_DIR) && ls -l --block-size=K $(notdir $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_LIBERTY) $(VIEW_SDCS))

# LEF abstract with the reserved tracks open, checked from the kit's tracks
# and against the final DEF's die and pins
# $(call check_abstract,LEF,DEF,PLAN)
check_abstract = $(HANDOFF_PYTHON) flow/check_abstract.py --lef $(1) --def $(2) --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --layers $(RESERVED_LAYERS) --period $(RESERVED_PERIOD) \
  --signal-layers $(SIGNAL_LAYERS) --supply-layer $(SUPPLY_LAYER) $(if $(3),--plan $(foreach rule,$(3),'$(rule)'))

$(VIEW_LEF): $(ROUTED_DB) $(FINAL_DEF) $(VIEW_STAMP)
	@echo "views: LEF abstract"
	@mkdir -p $(VIEW_DIR)
	ABSTRACT_INPUT=$(ROUTED_DB) ABSTRACT_LEF=$@ $(call layout,flow/abstract.tcl,$(FLOW_BUILD)/views_abstract.log)
	@$(call check_abstract,$@,$(FINAL_DEF),$(PIN_PLAN)) || { rm -f $@; exit 1; }

# Extraction of each corner from the final DEF, by the open tool as in
# sign-off
EXTRACTOR := openroad
corner_tag = $(subst ff,FF,$(subst tt,TT,$(subst ss,SS,$(1))))
corner_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(subst _SS_,_$(1)_,$(LIBERTY_GROUPS))))) \
  $(foreach sram,$(SRAMS),$(LIBERTY_DIR)/$(sram).lib)
# $(call extract_session,CORNER,DEF,SPEF,LOG)
extract_session = EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) EXTRACT_LEFS="$(GDS_LEFS)" \
  EXTRACT_LIBERTY="$(call corner_liberty,$(call corner_tag,$(1)))" \
  $(EXTRACTOR) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/extract.tcl > $(4) 2>&1

$(VIEW_DIR)/$(TOP)_%.spef: $(FINAL_DEF) $(VIEW_STAMP)
	@echo "views: extraction at $*"
	@mkdir -p $(VIEW_DIR)
	@$(call extract_session,$*,$(FINAL_DEF),$@.new,$(FLOW_BUILD)/views_spef_$*.log) && test -s $@.new \
	  || { tail -n 20 $(FLOW_BUILD)/views_spef_$*.log; echo "failed: flow/extract.tcl, log in $(FLOW_BUILD)/views_spef_$*.log"; \
	    rm -f $@.new; exit 1; }
	@grep '^extract: wrote' $(FLOW_BUILD)/views_spef_$*.log
	@mv $@.new $@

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

# Constraints of each mode and corner as the timer holds them, drivers
# included
# The port budgets count from a register near the mean clock arrival, which
# differs between corners, so each corner's view is written in a session of
# that corner alone.
define constraints_view
$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEW_DIR)/$(TOP)_$(2).spef $(ROUTED_DB) $(VIEW_STAMP)
	@echo "views: constraints of mode $(1) at $(2)"
	$$(call view_session,$(2)) VIEW_SDC="$(call mode_sdc,$(1))" VIEW_CONSTRAINTS=$$@ \
	  $$(call layout,flow/views.tcl,$(FLOW_BUILD)/views_sdc_$(1)_$(2).log)
	@grep '^views: ' $(FLOW_BUILD)/views_sdc_$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call constraints_view,$(mode),$(corner)))))

# Read-back of the views in a plain timing session
# Each mode and corner is read by the open timer from the views alone and the
# kit's cell views of that corner, with no script of the flow, and its worst
# slacks are compared with sign-off's report.
TIMER := sta
READBACK_DIR = $(FLOW_BUILD)/readback
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
# $(call readback_session,MODE,CORNER,NETLIST,SPEF,SDC,LOG,REPORT)
readback_session = READBACK_TOP=$(TOP) READBACK_MODE=$(1) READBACK_CORNER=$(2) \
  READBACK_LIBERTY="$(call corner_liberty,$(call corner_tag,$(2)))" READBACK_NETLIST=$(3) READBACK_SPEF=$(4) \
  READBACK_SDC=$(5) READBACK_REPORT=$(7) $(TIMER) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/readback.tcl > $(6) 2>&1
READBACK_LOGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(READBACK_DIR)/$(mode)_$(corner).log))
check_readback = $(HANDOFF_PYTHON) flow/check_readback.py --top $(TOP) --repository $(CURDIR)

define readback_view
$(READBACK_DIR)/$(1)_$(2).log: $(VIEW_DIR)/$(TOP)_$(2).spef $(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc $(FINAL_NETLIST) flow/readback.tcl
	@echo "readback: mode $(1) at $(2)"
	@mkdir -p $(READBACK_DIR)
	@$$(call readback_session,$(1),$(2),$(FINAL_NETLIST),$(VIEW_DIR)/$(TOP)_$(2).spef,$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc,$$@.new,$(READBACK_DIR)/$(1)_$(2).rpt) \
	  || { tail -n 20 $$@.new; echo "readback: the session failed, log in $$@.new"; exit 1; }
	@grep '^readback: figures' $$@.new
	@mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call readback_view,$(mode),$(corner)))))

check-readback: $(READBACK_LOGS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDCS)
	@test -n "$(VIEW_MODES)" || { echo "readback: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@$(check_readback) --report $(SIGNOFF_REPORT) --figures $(READBACK_LOGS) --sdc $(VIEW_SDCS) \
	  --lef $(VIEW_LEF) --liberty $(VIEW_LIBERTY) --spef $(VIEW_SPEFS)

# The read-back must fail on scripts in a constraint view, pins that differ,
# a missing extraction and figures off sign-off's
test-check-readback:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a constraint view that reads scripts must fail, \
	  $(check_readback) --sdc tests/cases/readback_source.sdc > $(TEST_DIR)/readback_source.log, \
	  $(TEST_DIR)/readback_source.log,"^FAIL sdc-scripts: 3 " "line 3: source /opt/signoff/sdc.tcl" \
	  "line 5: source flow/checks.tcl" "line 6 names constraints/func.sdc")
	@$(call expect_failure,a model with a pin missing and one turned and a wider bus must fail, \
	  $(HANDOFF_PYTHON) flow/check_readback.py --top readback_case --repository $(CURDIR) \
	    --lef tests/cases/readback_case.lef --liberty tests/cases/readback_pins_bad.lib > $(TEST_DIR)/readback_pins.log, \
	  $(TEST_DIR)/readback_pins.log,"^FAIL pins: 4 " "lacks pin ready" "data_out is output in the abstract and input" \
	  "bus data_in is .1:0. of 2 bits in the abstract and .2:0. of 3 bits")
	@$(call expect_failure,a missing extraction must fail the session, \
	  $(call readback_session,func,ss,tests/cases/readback_case.v,tests/cases/no_such_view.spef,tests/cases/readback_case.sdc,$(TEST_DIR)/readback_spef.log,$(TEST_DIR)/readback_spef.rpt), \
	  $(TEST_DIR)/readback_spef.log,"readback: cannot read tests/cases/no_such_view.spef")
	@$(call expect_failure,a slack 10 ps off sign-off's and a mode not read back must fail, \
	  $(check_readback) --report tests/cases/readback_report.json --figures tests/cases/readback_figures.log \
	    > $(TEST_DIR)/readback_figures.log, \
	  $(TEST_DIR)/readback_figures.log,"^FAIL figures: 2 " "func at ss setup: 30.0 ps read back" \
	  "mode shift at SS was not read back")
	@$(call expect_failure,a missing sign-off report must fail, \
	  $(check_readback) --report tests/cases/no_such_report.json --figures tests/cases/readback_figures.log \
	    > $(TEST_DIR)/readback_report.log, \
	  $(TEST_DIR)/readback_report.log,"^FAIL input" "cannot read tests/cases/no_such_report.json")
	@echo "test: the read-back failed as it should"

# Tests of the hand-off checks
# Each must refuse a missing input and fail on its bad case. The model check
# is given the slow model in place of the typical one, as a session with
# every corner loaded would write it.
test-handoff: test-check-abstract test-merge-gds test-check-views test-check-readback

test-check-abstract:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing abstract must fail the check, \
	  $(call check_abstract,tests/cases/no_such_abstract.lef,tests/cases/abstract_case.def) > $(TEST_DIR)/abstract_missing.log, \
	  $(TEST_DIR)/abstract_missing.log,"^FAIL input")
	@$(call expect_failure,a missing DEF must fail the check, \
	  $(call check_abstract,tests/cases/abstract_pins_bad.lef,tests/cases/no_such_layout.def) > $(TEST_DIR)/abstract_no_def.log, \
	  $(TEST_DIR)/abstract_no_def.log,"^FAIL input" "cannot read tests/cases/no_such_layout.def")
	@$(call expect_failure,obstructions and a pin on reserved tracks and an open block track must fail, \
	  $(call check_abstract,tests/cases/abstract_bad.lef,tests/cases/abstract_case.def) > $(TEST_DIR)/abstract_bad.log, \
	  $(TEST_DIR)/abstract_bad.log,"^FAIL reserved-open: 6 " "M6 track 12 at 0.784 um is covered" \
	  "M7 track 4 at 0.272 um is covered" "^FAIL reserved-pins: 1 " "holds pin data_on_reserved" \
	  "^FAIL block-covered: " "M6 track 1 at 0.080 um is open")
	@$(call expect_failure,a size other than the die and pins and supplies off their edge and layer must fail, \
	  $(call check_abstract,tests/cases/abstract_pins_bad.lef,tests/cases/abstract_case.def,data_*=west:M6) \
	    > $(TEST_DIR)/abstract_pins.log, \
	  $(TEST_DIR)/abstract_pins.log,"^FAIL size: 1 " "SIZE 2.000 BY 2.048 um" \
	  "^FAIL pin-sides: 1 " "data_between on the south edge" \
	  "^FAIL pin-layers: 1 " "data_on_reserved on M5" \
	  "^FAIL pin-plan: 2 " "^FAIL supply-pins: 1 " "VDD on M8" \
	  "^FAIL obstructed: 6 " "no obstruction on M1")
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
	@echo "test: the SRAMs must stay empty references and be counted"
	@$(call merge_gds,tests/cases/gds_sram_case.def,gds_sram_case,$(GDS_LEFS),$(GDS_CELLS),$(TEST_DIR)/gds_sram.gds,$(TEST_DIR)/gds_sram.log)
	@grep -q "^PASS references: 1 of 3 masters are empty cell references.*fakeram7_256x32 with 2 instances" $(TEST_DIR)/gds_sram.log \
	  || { echo "test: no count of the SRAM references in $(TEST_DIR)/gds_sram.log"; exit 1; }
	@$(call expect_failure,an SRAM that is not named as shipped without a layout must fail, \
	  $(call merge_gds,tests/cases/gds_sram_case.def,gds_sram_case,$(GDS_LEFS),$(GDS_CELLS),$(TEST_DIR)/gds_sram_bad.gds,$(TEST_DIR)/gds_sram_bad.log,fakeram7_64x256), \
	  $(TEST_DIR)/gds_sram_bad.log,"^FAIL cells: 1 of 3 placed masters have no layout: fakeram7_256x32")
	@echo "test: the merge check failed as it should"

test-check-views: $(VIEW_LEF) $(VIEW_LIBERTY) $(FINAL_DEF)
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing model must fail the check, \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) --def $(FINAL_DEF) --liberty tests/cases/no_such_model.lib \
	    > $(TEST_DIR)/views_missing.log, \
	  $(TEST_DIR)/views_missing.log,"^FAIL input")
	@$(call expect_failure,a typical model with the slow delays must fail the check, \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) --def $(FINAL_DEF) \
	    --liberty $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ss.lib $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ss.lib \
	    $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ff.lib > $(TEST_DIR)/views_order.log, \
	  $(TEST_DIR)/views_order.log,"^FAIL corner-order")
	@sed -f tests/cases/liberty_cell_area.sed $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ss.lib > $(TEST_DIR)/views_area.lib
	@$(call expect_failure,a slow model with the sum of the cell areas must fail the check, \
	  $(HANDOFF_PYTHON) flow/check_views.py --top $(TOP) --lef $(VIEW_LEF) --def $(FINAL_DEF) \
	    --liberty $(TEST_DIR)/views_area.lib $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_tt.lib \
	    $(VIEW_DIR)/$(TOP)_$(firstword $(VIEW_MODES))_ff.lib > $(TEST_DIR)/views_area.log, \
	  $(TEST_DIR)/views_area.log,"^FAIL area: 1 " "views_area.lib gives area 37928.747 um2")
	@$(call expect_failure,constraints with a driving cell must be refused for a timing model, \
	  $(call view_session,ss) VIEW_SDC="$(call mode_sdc,$(firstword $(VIEW_MODES)))" VIEW_LIBERTY=$(TEST_DIR)/driven.lib \
	    $(call layout_run,flow/views.tcl,$(TEST_DIR)/views_driven.log), \
	  $(TEST_DIR)/views_driven.log,"sets a driving cell")
	@$(call expect_failure,a missing DEF must fail the extraction, \
	  $(call extract_session,ss,tests/cases/no_such_layout.def,$(TEST_DIR)/no_such_layout.spef,$(TEST_DIR)/views_extract.log), \
	  $(TEST_DIR)/views_extract.log,"extract: cannot read tests/cases/no_such_layout.def")
	@echo "test: the model check and the view sessions failed as they should"

# Barbet-HDC build

.DEFAULT_GOAL := all

include flow/config.mk
include $(sort $(wildcard tools/*.mk))

# Fall back on rtl/*.sv while design.json lists no files
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export PLATFORM_DIR FLOW_THREADS FLOW_BUILD
export FLOW_TOP := $(TOP)
export FLOW_SDC

.PHONY: all synth floorplan scan taps pdn place stitch detail report images layout check-floorplan \
        test-check-floorplan tool-versions clean-flow

all: layout

# Synthesis
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v
export FLOW_NETLIST := $(SYNTH_NETLIST)

synth: $(SYNTH_DIR)/synth.v

$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl flow/config.mk
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json or rtl/"; exit 1; }
	@test -n "$(FLOW_SDC)" || { echo "synth: no constraints in design.json"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/synth_cells.txt

# Layout stages, each restartable from the database of the one before
STAGE_SCRIPTS := flow/common.tcl flow/rules.tcl flow/config.mk $(FLOW_SDC)

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/1_floorplan.log)
$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/1_floorplan.odb flow/scan_swap.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/scan_swap.tcl,$(FLOW_BUILD)/2_scan.log)
$(FLOW_BUILD)/3_taps.odb: $(FLOW_BUILD)/2_scan.odb flow/taps.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/taps.tcl,$(FLOW_BUILD)/3_taps.log)
$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_taps.odb flow/pdn.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/pdn.tcl,$(FLOW_BUILD)/4_pdn.log)
$(FLOW_BUILD)/5_global.odb: $(FLOW_BUILD)/4_pdn.odb flow/global_place.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/global_place.tcl,$(FLOW_BUILD)/5_global.log)
$(FLOW_BUILD)/6_stitch.odb: $(FLOW_BUILD)/5_global.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_BUILD)/6_stitch.log)
$(FLOW_BUILD)/7_detail.odb: $(FLOW_BUILD)/6_stitch.odb flow/detail_place.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/detail_place.tcl,$(FLOW_BUILD)/7_detail.log)
$(FLOW_BUILD)/reports/placed_summary.txt: $(FLOW_BUILD)/7_detail.odb flow/report_placed.tcl $(STAGE_SCRIPTS)
	$(call layout,flow/report_placed.tcl,$(FLOW_BUILD)/8_report.log)
	cat $@

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
taps: $(FLOW_BUILD)/3_taps.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_global.odb
stitch: $(FLOW_BUILD)/6_stitch.odb
detail: $(FLOW_BUILD)/7_detail.odb
report: $(FLOW_BUILD)/reports/placed_summary.txt
layout: report images check-floorplan

# Run one stage again with all after it: make redo-pdn
STAGES := floorplan scan taps pdn global stitch detail
redo-%:
	@stage=$$(echo $(STAGES) | tr ' ' '\n' | grep -n -x '$*' | cut -d: -f1); \
	test -n "$$stage" || { echo "redo: stages are $(STAGES)"; exit 1; }; \
	for number in $$(seq $$stage 7); do rm -f $(FLOW_BUILD)/$${number}_*.odb; done
	rm -f $(FLOW_BUILD)/reports/placed_summary.txt
	$(MAKE) report

# Pictures of the placed layout, its cell density and its routing congestion
images: $(FLOW_BUILD)/7_detail.png

$(FLOW_BUILD)/7_detail.png: $(FLOW_BUILD)/7_detail.odb flow/image.tcl flow/rules.tcl
	IMAGE_DEF=$(FLOW_BUILD)/7_detail.def IMAGE_BASE=$(CURDIR)/$(FLOW_BUILD)/7_detail \
	  $(call picture,flow/image.tcl,$(FLOW_BUILD)/image.log)

# Floorplan and scan targets, on the placed design and the floorplan it grew from
check-floorplan: $(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/7_detail.odb
	CHECK_DEF=$(FLOW_BUILD)/7_detail.def CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/4_pdn.def \
	  $(call layout_run,flow/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|check)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must refuse a missing layout and a layout that breaks the floorplan
test-check-floorplan:
	@echo "test: a missing layout must fail the check"
	@! CHECK_DEF=tests/cases/no_such_layout.def $(call layout_run,flow/check_floorplan.tcl,$(FLOW_BUILD)/check_missing.log)
	@grep 'cannot read' $(FLOW_BUILD)/check_missing.log
	@echo "test: a layout that breaks the floorplan must fail the check"
	@! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def $(call layout_run,flow/check_floorplan.tcl,$(FLOW_BUILD)/check_bad.log)
	@grep -E '^FAIL' $(FLOW_BUILD)/check_bad.log
	@for item in utilization macros pins reserved; do \
	  grep -q "^FAIL $$item" $(FLOW_BUILD)/check_bad.log || { echo "test: no failure of $$item"; exit 1; }; done
	@echo "test: the check failed as it should"

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.log $(FLOW_BUILD)/*.png $(FLOW_BUILD)/reports

# Threshold share and utilization of the routed layout

.PHONY: check-slvt check-utilization test-check-slvt test-check-utilization report-cells test-report-cells

# The core was sized for the cells after the scan-flop swap, so the floorplan
# is measured in the first database that holds the scan flops.
UTILIZATION_FLOORPLAN_STAGE := 2_scan

check_cells = $(call layout_run,flow/check_cells.tcl,$(1)); status=$$?; \
  grep -E '^(PASS|FAIL|check|cells|threshold|utilization)' $(1); exit $$status

check-slvt: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	@(CHECK_INPUT=$(FLOW_BUILD)/$(ROUTED_STAGE).odb CHECK_ITEMS=slvt \
	  $(call check_cells,$(FLOW_BUILD)/check_slvt.log))

check-utilization: $(FLOW_BUILD)/$(ROUTED_STAGE).odb $(FLOW_BUILD)/$(UTILIZATION_FLOORPLAN_STAGE).odb
	@(CHECK_INPUT=$(FLOW_BUILD)/$(ROUTED_STAGE).odb CHECK_ITEMS=utilization \
	  CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/$(UTILIZATION_FLOORPLAN_STAGE).def \
	  $(call check_cells,$(FLOW_BUILD)/check_utilization.log))

# The SLVT check must refuse a missing layout and count standard cells alone
test-check-slvt:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing layout must fail the SLVT check, \
	  CHECK_INPUT=tests/cases/no_such_layout.odb CHECK_ITEMS=slvt $(call check_cells,$(TEST_DIR)/slvt_missing.log), \
	  $(TEST_DIR)/slvt_missing.log,"^FAIL input")
	@$(call expect_failure,three SLVT cells of eight must fail with fill and taps and the SRAM left out, \
	  CHECK_INPUT=tests/cases/slvt_bad.def CHECK_ITEMS=slvt $(call check_cells,$(TEST_DIR)/slvt_bad.log), \
	  $(TEST_DIR)/slvt_bad.log,"^FAIL slvt: 37.5% of 8 standard cells are SLVT (3)" \
	  "^cells: 8 standard cells. 3 fill and decap. 2 taps. 1 SRAMs" "^threshold L  *2 cells")
	@echo "test: the SLVT check failed as it should"

# The utilization check must refuse a missing layout or floorplan, a floorplan
# off its goal, a cell not placed, and a layout on another core with its SRAM
# outside the core
test-check-utilization:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing layout must fail the utilization check, \
	  CHECK_INPUT=tests/cases/no_such_layout.odb CHECK_ITEMS=utilization \
	  CHECK_FLOORPLAN_DEF=tests/cases/utilization_bad.def $(call check_cells,$(TEST_DIR)/utilization_missing.log), \
	  $(TEST_DIR)/utilization_missing.log,"^FAIL input")
	@$(call expect_failure,a missing floorplan must fail the utilization check, \
	  CHECK_INPUT=tests/cases/utilization_bad.def CHECK_ITEMS=utilization \
	  CHECK_FLOORPLAN_DEF=tests/cases/no_such_floorplan.def $(call check_cells,$(TEST_DIR)/utilization_no_floorplan.log), \
	  $(TEST_DIR)/utilization_no_floorplan.log,"^FAIL floorplan-utilization: cannot read")
	@$(call expect_failure,a floorplan at 75% and a cell not placed must fail, \
	  CHECK_INPUT=tests/cases/utilization_bad.def CHECK_ITEMS=utilization \
	  CHECK_FLOORPLAN_DEF=tests/cases/utilization_bad.def $(call check_cells,$(TEST_DIR)/utilization_bad.log), \
	  $(TEST_DIR)/utilization_bad.log,"^FAIL floorplan-utilization: 75.0% in utilization_bad.def" \
	  "^FAIL utilization: 1 standard cells not placed. such as u_loose")
	@$(call expect_failure,a layout on another core with its SRAM outside must fail, \
	  CHECK_INPUT=tests/cases/slvt_bad.def CHECK_ITEMS=utilization \
	  CHECK_FLOORPLAN_DEF=tests/cases/utilization_bad.def $(call check_cells,$(TEST_DIR)/utilization_moved.log), \
	  $(TEST_DIR)/utilization_moved.log,"^FAIL floorplan-utilization: the core of utilization_bad.def" \
	  "^FAIL utilization: 12065.2% in slvt_bad.def. so cells overlap")
	@echo "test: the utilization check failed as it should"

# Standard cells by kind, stage by stage, from the synthesized netlist to the routed layout
# The report reads every stage's database in one session, so it follows the
# chain of stages that feeds the routed layout and leaves the placed report out.
CELL_STAGES := 1_floorplan 2_scan 3_taps 4_pdn 5_global 6_stitch 7_detail 9_gates 10_trunk 11_cts 12_scan_order 13_route \
  $(ROUTED_STAGE)
report_cells = $(call layout_run,flow/count_cells.tcl,$(1)); status=$$?; \
  grep -E '^(PASS|FAIL|cells |table|hold|spares|  )' $(1); exit $$status

# Hold buffers are sorted by the load at the end of their chains after the
# clock tree's repair and on the routed layout
CELL_HOLD_STAGES := 12_scan_order $(ROUTED_STAGE)

report-cells: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	@(CELLS_INPUTS="$(SYNTH_NETLIST) $(foreach stage,$(CELL_STAGES),$(FLOW_BUILD)/$(stage).odb)" \
	  CELLS_HOLD_STAGES="$(CELL_HOLD_STAGES)" \
	  $(call report_cells,$(FLOW_BUILD)/report_cells.log))

# The report must refuse a missing database, a cell that no stage names and a
# hold buffer that ends at no load
test-report-cells:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing database must fail the cell report, \
	  CELLS_INPUTS="$(SYNTH_NETLIST) tests/cases/no_such_layout.odb" $(call report_cells,$(TEST_DIR)/cells_missing.log), \
	  $(TEST_DIR)/cells_missing.log,"^FAIL input: cannot read tests/cases/no_such_layout.odb")
	@$(call expect_failure,cells of no known kind must fail the cell report, \
	  CELLS_INPUTS="tests/cases/slvt_bad.def tests/cases/cells_unknown.def" \
	  $(call report_cells,$(TEST_DIR)/cells_unknown.log), \
	  $(TEST_DIR)/cells_unknown.log,"^FAIL kinds: 2 cells of cells_unknown have no kind" "rebuffer5" "mystery_buffer")
	@$(call expect_failure,a hold buffer with no load and a stage not read must fail the hold sort, \
	  CELLS_INPUTS="tests/cases/hold_loads.def tests/cases/hold_loads.def" CELLS_HOLD_STAGES="hold_loads no_such_stage" \
	  $(call report_cells,$(TEST_DIR)/cells_hold.log), \
	  $(TEST_DIR)/cells_hold.log,"^hold hold_loads  *7 hold buffers. 5 ending chains. 1 inside chains" \
	  "^hold hold_loads  *scan input  *1  *1" "^hold hold_loads  *fakeram7_256x32  *1  *2" \
	  "^FAIL hold: 1 hold buffers of hold_loads end at no load. such as hold7" \
	  "^FAIL hold: no input of stage no_such_stage")
	@echo "test: the cell report failed as it should"

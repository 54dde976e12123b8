# Barbet-HDC build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash

# Keep build/ a plain folder where the checkout has none
$(shell [ -d build ] || mkdir -p build)

include flow/config.mk
include $(sort $(wildcard tools/*.mk))

# Fall back on rtl/*.sv while design.json lists no files
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

export PLATFORM_DIR FLOW_THREADS FLOW_BUILD

# Another global placement draw: make FLOW_PLACE_SEED=2
FLOW_PLACE_SEED ?=
export FLOW_PLACE_SEED
export FLOW_TOP := $(TOP)
export FLOW_SDC

.PHONY: all synth floorplan scan taps pdn place stitch detail report gates trunk cts scan-order route eco images layout netlist \
        ci ci-flow flow-checks equiv equiv-final early signoff-ci check-floorplan \
        test-check-floorplan test-check-flow test-check-spares test-equiv tool-versions clean-flow FORCE \
        check-routed test-check-routed check-clocks test-check-clocks ci-scan signoff signoff-run \
        bumps check-bumps test-check-bumps

all: layout

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates,
# because a fresh checkout gives every file a new date while build/ is kept.
# Each stamp lists the hashes of a stage's inputs beside its database and is
# rewritten only when they differ, so its date moves only then.
# $(call stamp,STAMP,FILES,TEXT)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' $(3); } > $(1).new \
  || { rm -f $(1).new; echo "stamp: cannot hash the inputs of $(notdir $(1))"; exit 1; }; \
  if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "stamp: inputs of $(notdir $(1)) changed"; fi

$(FLOW_BUILD)/tools.stamp: FORCE
	@$(call stamp,$@,/dev/null,"$$( { $(TOOL_VERSIONS); } 2>&1 | tr '\n' ' ' )")

# Synthesis
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk flow/config.mk $(FLOW_BUILD)/tools.stamp
export FLOW_NETLIST := $(SYNTH_NETLIST)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.stamp: $(FLOW_BUILD)/tools.stamp FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json or rtl/"; exit 1; }
	@test -n "$(FLOW_SDC)" || { echo "synth: no constraints in design.json"; exit 1; }
	@$(call stamp,$@,$(SYNTH_INPUTS),$(RTL_FILES) $(FLOW_THREADS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "flow: synthesis"
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(FLOW_SDC),$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/synth_cells.txt

# Layout stages, each restartable from the database of the one before
# $(call layout_stage,STAGE,SCRIPT,PREVIOUS_STAMP,PREVIOUS_RESULT[,OTHER_SCRIPTS])
STAGE_INPUTS := flow/common.tcl flow/checks.tcl flow/spare_guard.tcl flow/rules.tcl flow/config.mk $(FLOW_SDC) \
  tools/tools.mk $(LAYOUT_HOOKS)
define layout_stage
$(FLOW_BUILD)/$(1).stamp: $(3) FORCE
	@$$(call stamp,$$@,$(2) $(5) $(STAGE_INPUTS) $(3),$(FLOW_THREADS) $(FLOW_PLACE_SEED))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp | $(4)
	@echo "flow: $(1)"
	$$(call layout,$(2),$(FLOW_BUILD)/$(1).log)
endef
$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/synth.stamp,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_scan,flow/scan_swap.tcl,$(FLOW_BUILD)/1_floorplan.stamp,$(FLOW_BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_taps,flow/taps.tcl,$(FLOW_BUILD)/2_scan.stamp,$(FLOW_BUILD)/2_scan.odb))
$(eval $(call layout_stage,4_pdn,flow/pdn.tcl,$(FLOW_BUILD)/3_taps.stamp,$(FLOW_BUILD)/3_taps.odb))
$(eval $(call layout_stage,5_global,flow/global_place.tcl,$(FLOW_BUILD)/4_pdn.stamp,$(FLOW_BUILD)/4_pdn.odb))
$(eval $(call layout_stage,6_stitch,flow/scan_stitch.tcl,$(FLOW_BUILD)/5_global.stamp,$(FLOW_BUILD)/5_global.odb,flow/spares.tcl flow/spare_sites.tcl flow/trunk_points.tcl))
$(eval $(call layout_stage,7_detail,flow/detail_place.tcl,$(FLOW_BUILD)/6_stitch.stamp,$(FLOW_BUILD)/6_stitch.odb))
$(eval $(call layout_stage,8_report,flow/report_placed.tcl,$(FLOW_BUILD)/7_detail.stamp,$(FLOW_BUILD)/7_detail.odb,flow/route_rules.tcl))

# Clock trunks, trees and routing, after the placed stages
# Each reads the modes of the sign-off configuration for its repairs.
export FLOW_MODES = $(SIGNOFF_MODES)
$(eval $(call layout_stage,9_gates,flow/clock_gates.tcl,$(FLOW_BUILD)/7_detail.stamp,$(FLOW_BUILD)/7_detail.odb))
$(eval $(call layout_stage,10_trunk,flow/trunk.tcl,$(FLOW_BUILD)/9_gates.stamp,$(FLOW_BUILD)/9_gates.odb,flow/trunk_points.tcl))
$(eval $(call layout_stage,11_cts,flow/cts.tcl,$(FLOW_BUILD)/10_trunk.stamp,$(FLOW_BUILD)/10_trunk.odb))
$(eval $(call layout_stage,12_scan_order,flow/scan_order.tcl,$(FLOW_BUILD)/11_cts.stamp,$(FLOW_BUILD)/11_cts.odb))
$(eval $(call layout_stage,13_route,flow/route.tcl,$(FLOW_BUILD)/12_scan_order.stamp,$(FLOW_BUILD)/12_scan_order.odb,flow/route_rules.tcl))
$(eval $(call layout_stage,14_eco,flow/eco.tcl,$(FLOW_BUILD)/13_route.stamp,$(FLOW_BUILD)/13_route.odb,flow/extract.tcl flow/route_rules.tcl))

floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
taps: $(FLOW_BUILD)/3_taps.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
place: $(FLOW_BUILD)/5_global.odb
stitch: $(FLOW_BUILD)/6_stitch.odb
detail: $(FLOW_BUILD)/7_detail.odb
report: $(FLOW_BUILD)/8_report.odb
	@cat $(FLOW_BUILD)/reports/placed_summary.txt
gates: $(FLOW_BUILD)/9_gates.odb
trunk: $(FLOW_BUILD)/10_trunk.odb
cts: $(FLOW_BUILD)/11_cts.odb
	@cat $(FLOW_BUILD)/reports/cts_tree_figures.txt
scan-order: $(FLOW_BUILD)/12_scan_order.odb
	@cat $(FLOW_BUILD)/reports/cts_repaired_figures.txt
route: $(FLOW_BUILD)/13_route.odb
eco: $(FLOW_BUILD)/14_eco.odb
	@cat $(FLOW_BUILD)/reports/eco_figures.txt
layout: report images check-floorplan

# Run one stage again with all after it: make redo-pdn
STAGES := floorplan scan taps pdn global stitch detail report
redo-%:
	@stage=$$(echo $(STAGES) | tr ' ' '\n' | grep -n -x '$*' | cut -d: -f1); \
	test -n "$$stage" || { echo "redo: stages are $(STAGES)"; exit 1; }; \
	for number in $$(seq $$stage 8); do rm -f $(FLOW_BUILD)/$${number}_*.odb; done
	$(MAKE) report

# Pictures of the placed layout, its cell density and its routing congestion
images: $(FLOW_BUILD)/7_detail.png

$(FLOW_BUILD)/7_detail.png: $(FLOW_BUILD)/7_detail.odb flow/image.tcl flow/rules.tcl flow/route_rules.tcl
	IMAGE_DEF=$(FLOW_BUILD)/7_detail.def IMAGE_BASE=$(CURDIR)/$(FLOW_BUILD)/7_detail \
	  $(call picture,flow/image.tcl,$(FLOW_BUILD)/image.log)

# Flow checks
# The flow runs through detailed placement, so that the chains are stitched
# and every cell is legal. The constraints of every mode are then read on the
# placed design, and the SRAMs and supplies are checked once.
CHECK_STAGE := 7_detail
check_flow = $(call layout_run,flow/check_flow.tcl,$(1)); status=$$?; \
  grep -E '^(PASS|FAIL|  |check:)' $(1); exit $$status
SIGNOFF_MODES = $(shell python3 -c 'import tomllib; modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("mode", []); \
  print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in modes))' 2>/dev/null)

ci-flow: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@$(MAKE) --no-print-directory flow-checks

flow-checks:
	@test -n "$(SIGNOFF_MODES)" || { echo "check: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@echo "check: SRAMs and supplies of $(CHECK_STAGE)"
	@(CHECK_INPUT=$(FLOW_BUILD)/$(CHECK_STAGE).odb $(call check_flow,$(FLOW_BUILD)/check_layout.log))
	@for mode in $(SIGNOFF_MODES); do \
	  echo "check: constraints of mode $${mode%%=*}"; \
	  (CHECK_INPUT=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_MODE=$${mode%%=*} CHECK_SDC=$${mode#*=} \
	    $(call check_flow,$(FLOW_BUILD)/check_$${mode%%=*}.log)) || exit 1; \
	done

# Each flow check must refuse a missing layout and fail on its bad input
TEST_DIR := $(FLOW_BUILD)/tests
expect_failure = echo "test: $(1)"; ( $(2) ) > /dev/null; status=$$?; \
  if [ $$status -eq 0 ]; then echo "test: the check passed, log in $(3)"; exit 1; fi; \
  for pattern in $(4); do grep -q -- "$$pattern" $(3) || { echo "test: no '$$pattern' in $(3)"; exit 1; }; done

test-check-flow: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing layout must fail the check, \
	  CHECK_INPUT=tests/cases/no_such_layout.odb $(call check_flow,$(TEST_DIR)/missing.log), \
	  $(TEST_DIR)/missing.log,"^FAIL input")
	@$(call expect_failure,port budgets left out must leave endpoints untimed, \
	  CHECK_INPUT=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_MODE=untimed \
	  CHECK_SDC="constraints/drivers.sdc tests/cases/untimed.sdc" $(call check_flow,$(TEST_DIR)/untimed.log), \
	  $(TEST_DIR)/untimed.log,"^FAIL endpoints-untimed" "^PASS constraints-untimed")
	@$(call expect_failure,a constraint on a port that does not exist must fail, \
	  CHECK_INPUT=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_MODE=unmatched \
	  CHECK_SDC="constraints/drivers.sdc constraints/func.sdc tests/cases/unmatched.sdc" \
	  $(call check_flow,$(TEST_DIR)/unmatched.log), \
	  $(TEST_DIR)/unmatched.log,"^FAIL constraints-unmatched" "plane4_data")
	@$(call expect_failure,illegal SRAMs must fail, \
	  CHECK_INPUT=tests/cases/macros_bad.def CHECK_ITEMS=macros $(call check_flow,$(TEST_DIR)/macros.log), \
	  $(TEST_DIR)/macros.log,"^FAIL macros" "u_turned is turned" "u_outside leaves" "u_off_grid lies off" \
	  "u_legal overlaps u_overlap" "u_loose is placed" "check_placement")
	@$(call expect_failure,unconnected supplies must fail, \
	  CHECK_INPUT=tests/cases/supply_bad.def CHECK_ITEMS=supplies $(call check_flow,$(TEST_DIR)/supplies.log), \
	  $(TEST_DIR)/supplies.log,"^FAIL supplies" "u_third/VDD is unconnected" "check_power_grid VSS")
	@echo "test: every flow check failed on its bad input"

# The spare guard must fail on spares removed, moved, resized or reconnected
test-check-spares: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,spares out of plan must fail the guard, \
	  SPARE_STAGE=$(CHECK_STAGE) $(call layout_run,tests/cases/spare_faults.tcl,$(TEST_DIR)/spares.log), \
	  $(TEST_DIR)/spares.log,"spare_full001_xor is missing" "spare_full002_nand0 stands at" \
	  "spare_full003_inv0 is INVx2_ASAP7_75t_R" "spare_full004_nor1/A is off spare_full004_low" \
	  "spare_full005_flop is clocked from clock gate" "spare cells of $(CHECK_STAGE) are not as planned")
	@echo "test: the spare guard failed as it should"

# Netlist of the last stage, written from its database
NETLIST_DIR := $(FLOW_BUILD)/netlist
NETLIST := $(NETLIST_DIR)/$(CHECK_STAGE).functional.v

netlist: $(NETLIST)

# The netlist with its scan ports is written beside the functional copy
$(NETLIST_DIR)/$(CHECK_STAGE).v: $(NETLIST)
	@test -f $@ || { echo "netlist: $@ was not written"; exit 1; }

$(NETLIST): $(FLOW_BUILD)/$(CHECK_STAGE).odb flow/netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_STAGE=$(CHECK_STAGE) NETLIST_DIR=$(NETLIST_DIR) SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	  $(call layout,flow/netlist.tcl,$(NETLIST_DIR)/netlist.log)

# Equivalence of the placed netlist and the RTL
EQUIV_DIR := $(FLOW_BUILD)/equiv
EQUIV_BUDGET_S := 1800
EQUIV_INPUTS := $(RTL_FILES) tools/equiv.sh tools/tools.mk flow/config.mk \
  $(FLOW_BUILD)/$(CHECK_STAGE).stamp flow/netlist.tcl

$(FLOW_BUILD)/equiv.stamp: $(FLOW_BUILD)/$(CHECK_STAGE).stamp FORCE
	@$(call stamp,$@,$(EQUIV_INPUTS),$(CLOCK_PORTS) $(SCAN_HOLD) $(SCAN_OUTPUTS))

equiv: $(FLOW_BUILD)/equiv.pass

$(FLOW_BUILD)/equiv.pass: $(FLOW_BUILD)/equiv.stamp $(NETLIST)
	@rm -f $@
	@$(call equivalence,$(EQUIV_DIR)/placed,$(NETLIST))
	@cp $(FLOW_BUILD)/equiv.stamp $@

# Equivalence of the final netlist and the RTL
# The chains are reordered after the placed netlist is written, so this proof
# reads the routed netlist. Its copy without the scan outputs is written with
# final.v.
# The routed netlist is proved equal to the placed netlist register by
# register, and the placed netlist equal to the RTL. A direct proof against
# the RTL finds no relation between the registers, because the clock gate
# stage splits each gate into regional copies that the RTL lacks.
FINAL_FUNCTIONAL = $(NETLIST_DIR)/$(ROUTED_STAGE).functional.v

equiv-final: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/equiv.pass
	@test -f $(FINAL_FUNCTIONAL) || { echo "equiv: $(FINAL_FUNCTIONAL) was not written"; exit 1; }
	@$(call equivalence_of_netlists,$(EQUIV_DIR)/final,$(NETLIST),$(FINAL_FUNCTIONAL))

# The proof must fail on a netlist with two outputs swapped
test-equiv: $(NETLIST)
	@echo "test: a netlist with two outputs swapped must fail the proof"
	@mkdir -p $(TEST_DIR)
	@sed -f tests/cases/equiv_fault.sed $(NETLIST) > $(TEST_DIR)/equiv_fault.v
	@! cmp -s $(NETLIST) $(TEST_DIR)/equiv_fault.v || { echo "test: the fault matched no output"; exit 1; }
	@diff $(NETLIST) $(TEST_DIR)/equiv_fault.v | grep '^[<>]' | head -n 2
	@$(call equivalence,$(EQUIV_DIR)/fault,$(TEST_DIR)/equiv_fault.v); status=$$?; \
	if [ $$status -ne 1 ]; then echo "test: the proof ended with $$status, not 1 (not equivalent)"; exit 1; fi
	@echo "test: the proof failed as it should"

# Early sign-off on the placed DEF
SIGNOFF_EARLY_DIR := build/signoff_early
EARLY_INPUTS := signoff/*.toml design.json constraints/*.sdc $(FLOW_BUILD)/$(CHECK_STAGE).stamp

$(FLOW_BUILD)/early.stamp: $(FLOW_BUILD)/$(CHECK_STAGE).stamp FORCE
	@$(call stamp,$@,$(EARLY_INPUTS),"$$(signoff --version 2>&1)")

early: $(FLOW_BUILD)/early.pass

$(FLOW_BUILD)/early.pass: $(FLOW_BUILD)/early.stamp | $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/$(CHECK_STAGE).def --out $(SIGNOFF_EARLY_DIR)
	@cp $(FLOW_BUILD)/early.stamp $@

# Bump feed points of the sign-off configuration
# The committed points must equal those written from the power grid stage,
# so that the static drop is judged at the bumps of this die and M9 mesh.
# make bumps writes them again after the die or the mesh has moved.
BUMPS_FILE ?= signoff/barbet_hdc.bumps.toml
BUILT_BUMPS := $(FLOW_BUILD)/bumps.toml

$(BUILT_BUMPS): $(FLOW_BUILD)/4_pdn.odb signoff/bump_sources.tcl
	tclsh signoff/bump_sources.tcl $(FLOW_BUILD)/4_pdn.def $@

bumps: $(BUILT_BUMPS)
	cp $(BUILT_BUMPS) signoff/barbet_hdc.bumps.toml

check-bumps: $(BUILT_BUMPS)
	@echo "check: bump feed points of $(BUMPS_FILE) against $(BUILT_BUMPS)"
	@if cmp -s $(BUMPS_FILE) $(BUILT_BUMPS); then echo "PASS bumps: $(BUMPS_FILE) holds the points of 4_pdn.def"; \
	else echo "FAIL bumps: $(BUMPS_FILE) differs from the points of 4_pdn.def (make bumps writes them)"; \
	  diff $(BUMPS_FILE) $(BUILT_BUMPS) | head -n 6; exit 1; fi

# The check must fail on the points of an earlier, wider die
test-check-bumps: $(BUILT_BUMPS)
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,points with pads past the east edge must fail the check, \
	  $(MAKE) --no-print-directory check-bumps BUMPS_FILE=tests/cases/bumps_stale.toml > $(TEST_DIR)/bumps_stale.log 2>&1, \
	  $(TEST_DIR)/bumps_stale.log,"^FAIL bumps" "300.800")
	@echo "test: the bump check failed as it should"

# Sign-off checks that CI runs on every landing
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out build/signoff_ci

# Floorplan and scan targets, on the placed design and the floorplan it grew from
check-floorplan: $(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/7_detail.odb
	CHECK_DEF=$(FLOW_BUILD)/7_detail.def CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/4_pdn.def \
	  $(call layout_run,flow/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log); \
	  status=$$?; grep -E '^(PASS|FAIL|check)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The check must refuse a missing layout and a layout that breaks the floorplan
test-check-floorplan:
	@mkdir -p $(TEST_DIR)
	@echo "test: a missing layout must fail the check"
	@! CHECK_DEF=tests/cases/no_such_layout.def $(call layout_run,flow/check_floorplan.tcl,$(TEST_DIR)/floorplan_missing.log)
	@grep 'cannot read' $(TEST_DIR)/floorplan_missing.log
	@echo "test: a layout that breaks the floorplan must fail the check"
	@! CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
	  $(call layout_run,flow/check_floorplan.tcl,$(TEST_DIR)/floorplan_bad.log)
	@grep -E '^FAIL' $(TEST_DIR)/floorplan_bad.log
	@for item in utilization macros pins reserved; do \
	  grep -q "^FAIL $$item" $(TEST_DIR)/floorplan_bad.log || { echo "test: no failure of $$item"; exit 1; }; done
	@echo "test: the check failed as it should"

# Routed-design counts and clock tree figures, on the routed database
ROUTED_STAGE := 14_eco
check_routed = CHECK_CLOCKS="$(CLOCK_PORTS)" $(call layout_run,flow/check_routed.tcl,$(1)); status=$$?; \
  grep -E '^(PASS|FAIL|count|check|  )' $(1); exit $$status

check-routed: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	@(CHECK_INPUT=$(FLOW_BUILD)/$(ROUTED_STAGE).odb $(call check_routed,$(FLOW_BUILD)/check_routed.log))

# The check must refuse a missing layout and count every fault of the bad case
test-check-routed:
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing layout must fail the routed check, \
	  CHECK_INPUT=tests/cases/no_such_layout.odb $(call check_routed,$(TEST_DIR)/routed_missing.log), \
	  $(TEST_DIR)/routed_missing.log,"^FAIL input")
	@$(call expect_failure,trunk wire on M3 and signal wire on a reserved track and an unpadded flop must fail, \
	  CHECK_INPUT=tests/cases/routed_bad.def CHECK_CLOCKS=clk_core $(call layout_run,flow/check_routed.tcl,$(TEST_DIR)/routed_bad.log), \
	  $(TEST_DIR)/routed_bad.log,"^FAIL trunk-layers: 2 " "clk_core_trunk_root wire M3" \
	  "^FAIL reserved-tracks: 1 " "data wire M6" "^FAIL padding: 1 " "flop_tight .* beside inverter_tight")
	@$(call expect_failure,a trunk jog on M4 beside a pin and a via stack that reaches no pin must fail, \
	  CHECK_INPUT=tests/cases/routed_jog_bad.def CHECK_CLOCKS=clk_core $(call layout_run,flow/check_routed.tcl,$(TEST_DIR)/routed_jog.log), \
	  $(TEST_DIR)/routed_jog.log,"^FAIL trunk-layers: 2 " "clk_core_trunk_root wire M4 .* nearest pin clk_core_tap_buffer_east/A" \
	  "clk_core_trunk_root pad M5 .* reaches no pin" "^count trunk-wire-segments-M4: 1 segments" \
	  "^count trunk-via-landings-M2: 7 shapes" "^PASS reserved-tracks" "^PASS padding")
	@echo "test: the routed check failed as it should"

CLOCK_CORNERS := ss tt ff
CLOCK_MODES = $(SIGNOFF_MODES)
report_clocks = $(call layout_run,flow/report_clocks.tcl,$(1)); status=$$?; \
  grep -E '^(PASS|FAIL|clock|slew|check|  )' $(1); exit $$status

# Each corner and mode is timed in a session of its own
check-clocks: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	@test -n "$(CLOCK_MODES)" || { echo "check: no modes read from $(SIGNOFF_CONFIG)"; exit 1; }
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  echo "check: clocks of mode $${mode%%=*} at $$corner"; \
	  (CHECK_INPUT=$(FLOW_BUILD)/$(ROUTED_STAGE).odb CHECK_MODE=$${mode%%=*} CHECK_SDC=$${mode#*=} CHECK_CORNER=$$corner \
	    CHECK_CLOCKS="$(CLOCK_PORTS)" $(call report_clocks,$(FLOW_BUILD)/clocks_$${mode%%=*}_$$corner.log)) || failed=1; \
	done; done; exit $$failed

# The report must refuse a missing layout and constraints that leave a clock out
test-check-clocks: $(FLOW_BUILD)/$(ROUTED_STAGE).odb
	@mkdir -p $(TEST_DIR)
	@$(call expect_failure,a missing layout must fail the clock report, \
	  CHECK_INPUT=tests/cases/no_such_layout.odb CHECK_MODE=func CHECK_SDC="constraints/drivers.sdc constraints/func.sdc" \
	  CHECK_CORNER=ss CHECK_CLOCKS="$(CLOCK_PORTS)" $(call report_clocks,$(TEST_DIR)/clocks_missing.log), \
	  $(TEST_DIR)/clocks_missing.log,"^FAIL input")
	@$(call expect_failure,constraints without clk_axi must fail the clock report, \
	  CHECK_INPUT=$(FLOW_BUILD)/$(ROUTED_STAGE).odb CHECK_MODE=one_clock CHECK_SDC=tests/cases/one_clock.sdc \
	  CHECK_CORNER=ss CHECK_CLOCKS="$(CLOCK_PORTS)" $(call report_clocks,$(TEST_DIR)/clocks_one.log), \
	  $(TEST_DIR)/clocks_one.log,"^FAIL clock-clk_axi" "^clock clk_core ss")
	@echo "test: the clock report failed as it should"

# Continuous integration
# Every step runs, each in its own make, and any failure fails the build.
CI_STEPS := signoff-ci ci-flow equiv early check-floorplan test-check-floorplan test-check-flow test-check-spares test-equiv \
  check-bumps test-check-bumps ci-scan test-check-slvt test-check-utilization test-report-cells test-check-abstract \
  test-merge-gds test-check-readback

# Shift through the chains of the placed netlist, and see the shift fail on its bad inputs
ci-scan: $(NETLIST_DIR)/$(CHECK_STAGE).v
	@$(MAKE) --no-print-directory scan-shift test-scan-shift SCAN_NETLIST=$(NETLIST_DIR)/$(CHECK_STAGE).v

ci:
	@passed=0; failed=0; failures=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; step_start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - step_start )) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "ci: $$step FAILED in $$(( $$(date +%s) - step_start )) s"; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all$${failures:+, failed:$$failures}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.log $(FLOW_BUILD)/*.png $(FLOW_BUILD)/*.stamp \
	  $(FLOW_BUILD)/*.pass $(FLOW_BUILD)/reports $(FLOW_BUILD)/netlist $(TEST_DIR) \
	  $(FLOW_BUILD)/final.* $(FLOW_BUILD)/views $(FLOW_BUILD)/scan

# Sign-off
# make signoff rebuilds the layout from the committed files to GDS and the
# hand-off views, runs the sign-off command on it, and then the project's own
# checks. Every step runs, and the target fails unless the command's verdict
# is SIGNOFF PASS and every check passes. SIGNOFF_ARGS=--record renews its
# figures in runs/signoff.csv.
SIGNOFF_DIR := build/signoff
SIGNOFF_STEPS := final views check-bumps signoff-run check-readback check-routed check-clocks check-slvt check-utilization \
  check-floorplan scan-shift reset-check

SIGNOFF_ARGS ?=

signoff-run: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds $(SYNTH_NETLIST)
	@rm -f $(SIGNOFF_DIR).log
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_DIR).log
	@tail -n 1 $(SIGNOFF_DIR).log | grep -q '^SIGNOFF PASS' \
	  || { echo "signoff: the verdict is not SIGNOFF PASS, report in $(SIGNOFF_DIR)/report.json"; exit 1; }

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

# Later stages and hand-off views
include $(filter-out flow/config.mk,$(sort $(wildcard flow/*.mk)))

# The metal-only ECO flow of release 1.2 in eco/ runs at commit f8255bf, on
# the RTL of commit 9f024f3, and is not part of this build.

# Proofs outside CI
include $(sort $(wildcard tests/*.mk))

# Murphi models of the context protocol and pipeline, outside CI
.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model

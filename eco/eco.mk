# Release 1.2 ECO on the frozen RTL

ECO_BUILD ?= build/eco

# The routed layout that the ECO starts from, and its netlist
# The patch is found on the routed netlist, whose cells and names the layout
# holds, since the flow removes and adds buffers after synthesis.
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE_NETLIST ?= $(ECO_BASE)/final.v
ECO_RTL_BASE ?= rtl
ECO_RTL_PATCH ?= eco/counter_freeze_rtl.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_PATCHED := $(ECO_BUILD)/rtl/patched.stamp

.PHONY: eco-rtl eco-lint

eco-rtl: $(ECO_PATCHED)

# Copy the frozen RTL and patch the copy
# The patch must apply exactly, so a dry run comes first and a copy is never
# left half patched.
$(ECO_PATCHED): $(wildcard $(ECO_RTL_BASE)/*.sv) $(ECO_RTL_PATCH)
	@test -f "$(ECO_RTL_PATCH)" || { echo "eco: no patch at $(ECO_RTL_PATCH)"; exit 1; }
	@echo "eco: copying $(ECO_RTL_BASE)/ to $(ECO_BUILD)/rtl"
	@rm -rf $(ECO_BUILD)/rtl
	@mkdir -p $(ECO_BUILD)
	@cp -r $(ECO_RTL_BASE) $(ECO_BUILD)/rtl
	@echo "eco: applying $(ECO_RTL_PATCH)"
	@patch -p1 -d $(ECO_BUILD) --dry-run --forward --batch --fuzz=0 < $(ECO_RTL_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { sed 's/^/    /' $(ECO_BUILD)/patch.log; rm -rf $(ECO_BUILD)/rtl; \
	       echo "eco: FAIL $(ECO_RTL_PATCH) does not apply to $(ECO_RTL_BASE)/"; exit 1; }
	@patch -p1 -d $(ECO_BUILD) --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_RTL_PATCH) > $(ECO_BUILD)/patch.log 2>&1 \
	  || { sed 's/^/    /' $(ECO_BUILD)/patch.log; rm -rf $(ECO_BUILD)/rtl; \
	       echo "eco: FAIL $(ECO_RTL_PATCH) does not apply to $(ECO_RTL_BASE)/"; exit 1; }
	@sed 's/^/    /' $(ECO_BUILD)/patch.log
	@touch $@

# Compile the patched RTL with the SRAM and clock gate models
eco-lint: $(ECO_PATCHED)
	$(call sim_lint,$(TOP),$(ECO_RTL_FILES) $(SIM_MODELS),$(ECO_BUILD)/lint)
	@echo "eco: the patched RTL compiles cleanly in both simulators"

# Testbench of the ECO
ECO_TB_BASE ?= tb
ECO_TB_PATCHES ?= eco/counter_freeze_tb.patch eco/counter_freeze_model.patch
ECO_TB_PATCHED := $(ECO_BUILD)/tb/patched.stamp
ECO_DESIGN := $(ECO_BUILD)/design.json

.PHONY: eco-tb eco-design eco-test test-eco-test

eco-tb: $(ECO_TB_PATCHED)

# Copy the frozen testbench and apply each patch to the copy
# As for the RTL, a dry run comes first, and the copy is removed when any
# patch does not apply exactly.
$(ECO_TB_PATCHED): $(wildcard $(ECO_TB_BASE)/*.sv $(ECO_TB_BASE)/sram/*.sv) $(ECO_TB_PATCHES)
	@echo "eco: copying $(ECO_TB_BASE)/ to $(ECO_BUILD)/tb"
	@rm -rf $(ECO_BUILD)/tb
	@mkdir -p $(ECO_BUILD)
	@cp -r $(ECO_TB_BASE) $(ECO_BUILD)/tb
	@for patch in $(ECO_TB_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  { patch -p1 -d $(ECO_BUILD) --dry-run --forward --batch --fuzz=0 < $$patch \
	    && patch -p1 -d $(ECO_BUILD) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; } \
	    > $(ECO_BUILD)/tb_patch.log 2>&1 \
	    || { sed 's/^/    /' $(ECO_BUILD)/tb_patch.log; rm -rf $(ECO_BUILD)/tb; \
	         echo "eco: FAIL $$patch does not apply to $(ECO_TB_BASE)/"; exit 1; }; \
	  sed 's/^/    /' $(ECO_BUILD)/tb_patch.log; \
	done
	@touch $@

# Write the design description of the ECO, with the patched copies and the base runs
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): design.json eco/eco_design.py $(ECO_PATCHED) $(ECO_TB_PATCHED) FORCE
	@python3 eco/eco_design.py design.json $(ECO_BUILD) $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: wrote $@"; fi

# Run the patched testbench on the patched RTL, every run of the ECO's description
eco-test: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -k bench RTL_FILES="$(ECO_RTL_FILES)" SIM_JSON=$(ECO_DESIGN) \
	  SIM_BUILD=$(ECO_BUILD)/tb_sim

# The freeze checks in the axi run must fail on the frozen RTL, which has no COUNTER_FREEZE
# Each pattern is a line that the freeze checks print whatever the error count, or
# an error that only they report, so that the 0x0018 responses of the register
# checks alone cannot pass the test. The errors ahead of the freeze checks must
# all concern the new register, so the rest of the run still holds on that RTL.
# The file list is written again on every call, because make would keep one that
# names other RTL files older than itself.
ECO_TEST_RUN := +test=axi
ECO_TEST_LOG = $(ECO_BUILD)/tests/sim/$(SIM_FOUR_STATE)/test=axi.log
ECO_TEST_PATTERNS := "write of 0x0018: response 3, expected 0" \
  "axi: counter freeze checks from both resets" \
  "reads [0-9]* while frozen, expected" \
  "directed test freeze_in_traffic failed" \
  "CELLS_OUT across a freeze, edge from T and count:.* [0-4]:1"

test-eco-test: $(ECO_DESIGN)
	@mkdir -p $(ECO_BUILD)/tests
	@echo "test: the axi run of the patched testbench on the RTL without the ECO must fail"
	@rm -f $(ECO_TEST_LOG) $(ECO_BUILD)/tests/sim/$(SIM_FOUR_STATE)/files.f
	@$(MAKE) --no-print-directory bench-four-state RTL_FILES="$(RTL_FILES)" SIM_JSON=$(ECO_DESIGN) \
	  SIM_RUNS="$(ECO_TEST_RUN)" SIM_BUILD=$(ECO_BUILD)/tests/sim > $(ECO_BUILD)/tests/make.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "test: the axi run passed, log in $(ECO_TEST_LOG)"; exit 1; fi
	@test -f $(ECO_TEST_LOG) || { tail -n 20 $(ECO_BUILD)/tests/make.log; echo "test: the axi run did not run"; exit 1; }
	@for pattern in $(ECO_TEST_PATTERNS); do \
	  grep -q -- "$$pattern" $(ECO_TEST_LOG) || { echo "test: no '$$pattern' in $(ECO_TEST_LOG)"; exit 1; }; \
	  grep -m 1 -- "$$pattern" $(ECO_TEST_LOG) | cut -c 1-150 | sed 's/^/    /'; \
	done
	@awk '/counter freeze checks from both resets/ { exit } \
	  /BENCH ERROR/ && !/0x001[89ab]|COUNTER_FREEZE/ { print "    " $$0; found = 1 } END { exit found }' < $(ECO_TEST_LOG) \
	  || { echo "test: the axi run failed on more than COUNTER_FREEZE before its freeze checks"; exit 1; }
	@echo "test: the freeze checks failed as they should"

# Synthesis of the patched RTL
# The same script, settings and constraints as the frozen netlist, so that
# the two netlists differ only where the RTL does.
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/synth.v

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/synth.stamp: $(ECO_PATCHED) $(FLOW_BUILD)/tools.stamp FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk flow/config.mk $(FLOW_BUILD)/tools.stamp,$(FLOW_THREADS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	@echo "eco: synthesis of the patched RTL"
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(FLOW_SDC),$(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/synth_cells.txt

# Spare kinds of the frozen layout
# The delay cell (HB1xp67) and the tie stay out of the mapping: the first only
# delays and the second is the low tie that every spare input already has.
ECO_SPARE_SUFFIX := _ASAP7_75t_R
ECO_SPARE_GATES := $(addsuffix $(ECO_SPARE_SUFFIX),INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO32x1 XOR2x2 BUFx2)
ECO_SPARE_FLOP := SDFHx1$(ECO_SPARE_SUFFIX)
ECO_SPARE_PER_CLUSTER := INVx1=2 NAND2x1=2 NOR2x1=2
ECO_SPARE_CLOCK := clk_core

# Largest patch taken as a metal-only change, in new cells before and after mapping
ECO_MAX_CELLS ?= 120
ECO_HOLD := $(SCAN_HOLD)
ECO_SCAN_ENABLE := $(firstword $(subst =, ,$(SCAN_HOLD)))
ECO_PYTHON ?= python3

ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_SPARE_LIBERTY := $(ECO_PATCH_DIR)/spares.lib
ECO_LOGIC := $(ECO_PATCH_DIR)/logic.v
ECO_MAPPED := $(ECO_PATCH_DIR)/mapped.v
ECO_PATCH_FILE := $(ECO_PATCH_DIR)/$(TOP).patch

.PHONY: eco-patch eco-check eco-prove test-eco-check

eco-patch: $(ECO_PATCH_FILE)
	@cat $(ECO_PATCH_DIR)/counts.txt

# Liberty of the spare functions
# Each kind also stands for the functions it gives with inputs tied low or
# joined, such as AO32x1 as a two-input OR.
$(ECO_SPARE_LIBERTY): eco/spare_liberty.py eco/netlist.py flow/config.mk eco/eco.mk
	@mkdir -p $(ECO_PATCH_DIR)
	$(ECO_PYTHON) eco/spare_liberty.py --liberty $(LIBERTY_FILES) --cells $(ECO_SPARE_GATES) \
	  --per-cluster $(ECO_SPARE_PER_CLUSTER) --out $@ --variants $(ECO_PATCH_DIR)/variants.json

# Find the substitutions and the new logic on the frozen netlist
$(ECO_LOGIC): $(ECO_BASE_NETLIST) $(ECO_NETLIST) eco/netlist.py eco/find_patch.py
	@echo "eco: searching a patch of $(ECO_BASE_NETLIST) towards $(ECO_NETLIST)"
	@mkdir -p $(ECO_PATCH_DIR)
	$(ECO_PYTHON) eco/find_patch.py --base $(ECO_BASE_NETLIST) --eco $(ECO_NETLIST) --liberty $(LIBERTY_FILES) \
	  --hold $(ECO_HOLD) --ignore-outputs $(SCAN_OUTPUTS) --collapse-buffers --scan-enable $(ECO_SCAN_ENABLE) --flop $(ECO_SPARE_FLOP) --spare-clock $(ECO_SPARE_CLOCK) \
	  --max-cells $(ECO_MAX_CELLS) \
	  --work $(ECO_PATCH_DIR) 2>&1 | tee $(ECO_PATCH_DIR)/find_patch.log; exit $${PIPESTATUS[0]}

# Map the new logic onto the spare functions
$(ECO_MAPPED): $(ECO_LOGIC) $(ECO_SPARE_LIBERTY) eco/map_patch.tcl
	ECO_LOGIC=$(ECO_LOGIC) ECO_SPARE_LIBERTY=$(ECO_SPARE_LIBERTY) ECO_MAPPED=$@ \
	  yosys -q -l $(ECO_PATCH_DIR)/map_patch.log -c eco/map_patch.tcl > /dev/null \
	  || { tail -n 20 $(ECO_PATCH_DIR)/map_patch.log; exit 1; }

# Write the patch file for the layout
$(ECO_PATCH_FILE): $(ECO_MAPPED) eco/write_patch.py
	$(ECO_PYTHON) eco/write_patch.py --record $(ECO_PATCH_DIR)/patch.json --mapped $(ECO_MAPPED) \
	  --variants $(ECO_PATCH_DIR)/variants.json --flop $(ECO_SPARE_FLOP) --max-gates $(ECO_MAX_CELLS) \
	  --out $@ --counts $(ECO_PATCH_DIR)/counts.txt

# Checks of the patch
# The patch file is applied to the text of the frozen netlist, and the result
# is proven equal to the ECO netlist point by point, and to the patched RTL.
ECO_CHECK_DIR := $(ECO_BUILD)/check
ECO_PATCHED_NETLIST := $(ECO_CHECK_DIR)/patched.v
eco_apply = $(ECO_PYTHON) eco/apply_patch.py --base $(ECO_BASE_NETLIST) --patch $(ECO_PATCH_FILE) \
  --liberty $(LIBERTY_FILES) --out $(1) $(2)
eco_check = $(ECO_PYTHON) eco/check_patch.py --patched $(1) --eco $(ECO_NETLIST) --liberty $(LIBERTY_FILES) \
  --ignore-outputs $(SCAN_OUTPUTS) \
  --hold $(ECO_HOLD) --work $(2)

eco-check: $(ECO_CHECK_DIR)/netlist.pass $(ECO_CHECK_DIR)/rtl.pass

$(ECO_PATCHED_NETLIST): $(ECO_PATCH_FILE) $(ECO_BASE_NETLIST) eco/apply_patch.py
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_apply,$@)

$(ECO_CHECK_DIR)/netlist.pass: $(ECO_PATCHED_NETLIST) $(ECO_NETLIST) eco/check_patch.py eco/find_patch.py eco/netlist.py
	@rm -f $@
	$(call eco_check,$(ECO_PATCHED_NETLIST),$(ECO_CHECK_DIR)/netlist)
	@touch $@

# Prove the patched netlist equal to the patched RTL
# The proof reads a copy without the scan outputs, as for the layout's netlists.
ECO_FUNCTIONAL_NETLIST := $(ECO_CHECK_DIR)/patched.functional.v

$(ECO_FUNCTIONAL_NETLIST): $(ECO_PATCH_FILE) $(ECO_BASE_NETLIST) eco/apply_patch.py
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_apply,$@,--remove-ports $(SCAN_OUTPUTS))

eco-prove: $(ECO_CHECK_DIR)/rtl.pass

$(ECO_CHECK_DIR)/rtl.pass: $(ECO_FUNCTIONAL_NETLIST) $(ECO_NETLIST) tools/equiv.sh tools/tools.mk
	@rm -f $@
	@$(call equivalence_with,$(ECO_CHECK_DIR)/rtl,$(ECO_FUNCTIONAL_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES))
	@touch $@

# Show that the check fails on a patch with one gate tied low
# Exit 1 is a difference found; any other status is a check that could not run.
test-eco-check: $(ECO_PATCH_FILE) $(ECO_NETLIST)
	@mkdir -p $(ECO_CHECK_DIR)/fault
	@$(call eco_apply,$(ECO_CHECK_DIR)/fault/patched.v,--drop 1)
	@$(call eco_check,$(ECO_CHECK_DIR)/fault/patched.v,$(ECO_CHECK_DIR)/fault); status=$$?; \
	if [ $$status -ne 1 ]; then echo "test: the check ended with $$status, not 1 (a difference)"; exit 1; fi; \
	echo "test: the check found the fault"

# Scan shift simulation in Poppy

SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_BUILD ?= $(FLOW_BUILD)/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_BENCH := tb/scan_shift_tb.sv
SCAN_BENCH_TOP := scan_shift_tb
SCAN_TEST_DIR = $(SCAN_BUILD)/tests

# The kit has models of the R threshold only, so the chain script
# writes L and SL wrappers around them
SCAN_KIT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACRO_MODELS = $(sort $(wildcard tb/sram/*.sv))
POPPY ?= poppy
SCAN_POPPY_FLAGS = --seed $(SCAN_SEED) --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify

# Trace the chains of a netlist, then shift through them
# $(call scan_shift,NETLIST,WORK_DIR)
scan_shift = ( test -n "$(SCAN_KIT_MODELS)" || { echo "scan: FAIL no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }; \
  mkdir -p $(2) && rm -f $(2)/scan_chains.svh $(2)/threshold_cells.v $(2)/files.f $(2)/shift.log && \
  echo "scan: tracing the chains of $(1)" && \
  python3 tb/scan_chains.py $(1) --top $(TOP) --models $(SCAN_KIT_MODELS) --macros $(SCAN_MACRO_MODELS) --out $(2) && \
  printf '%s\n' $(abspath $(1) $(2)/threshold_cells.v $(SCAN_KIT_MODELS) $(SCAN_MACRO_MODELS) $(SCAN_BENCH)) > $(2)/files.f && \
  echo "scan: shifting through the chains, log in $(2)/shift.log" && \
  start=$$(date +%s.%N) && \
  { $(POPPY) sim -f $(2)/files.f --top $(SCAN_BENCH_TOP) $(SCAN_POPPY_FLAGS) +incdir+$(abspath $(2)) \
      > $(2)/shift.log 2>&1; status=$$?; \
    grep -iE '^scan: |error' $(2)/shift.log | head -n 60; \
    echo "scan: the simulation took $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
    if [ $$status -ne 0 ] || ! grep -q '^scan: all [0-9]* chains passed' $(2)/shift.log || grep -q 'FAILED' $(2)/shift.log; then \
      echo "scan: FAIL the shift, log in $(2)/shift.log"; exit 1; \
    fi; } )

.PHONY: scan-shift test-scan-shift

scan-shift: $(SCAN_NETLIST)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD))

# The shift must refuse a missing netlist or simulator, a file that is no
# netlist, a netlist without chains, a chain that ends at the wrong output, a
# flop that never clocks and a flop that never shifts
SCAN_FAULTS := scan_no_chains scan_inputs_swapped scan_clock_stopped scan_enable_low

test-scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_TEST_DIR)
	@for fault in $(SCAN_FAULTS); do \
	  sed -f tests/cases/$$fault.sed $(SCAN_NETLIST) > $(SCAN_TEST_DIR)/$$fault.v || exit 1; \
	  ! cmp -s $(SCAN_NETLIST) $(SCAN_TEST_DIR)/$$fault.v || { echo "test: $$fault.sed changed nothing"; exit 1; }; \
	done
	@$(call expect_failure,a missing netlist must fail the scan shift, \
	  $(call scan_shift,tests/cases/no_such_netlist.v,$(SCAN_TEST_DIR)/missing) > $(SCAN_TEST_DIR)/missing.log 2>&1, \
	  $(SCAN_TEST_DIR)/missing.log,"FAIL cannot read the netlist")
	@grep 'FAIL' $(SCAN_TEST_DIR)/missing.log | sed 's/^/    /'
	@$(call expect_failure,a file that is no netlist must fail the scan shift, \
	  $(call scan_shift,tests/cases/one_clock.sdc,$(SCAN_TEST_DIR)/unread) > $(SCAN_TEST_DIR)/unread.log 2>&1, \
	  $(SCAN_TEST_DIR)/unread.log,"FAIL no module $(TOP)")
	@grep 'FAIL' $(SCAN_TEST_DIR)/unread.log | sed 's/^/    /'
	@$(call expect_failure,a netlist without scan inputs must fail the trace, \
	  $(call scan_shift,$(SCAN_TEST_DIR)/scan_no_chains.v,$(SCAN_TEST_DIR)/no_chains) \
	  > $(SCAN_TEST_DIR)/no_chains.log 2>&1, \
	  $(SCAN_TEST_DIR)/no_chains.log,"FAIL the netlist has no scan_in ports")
	@grep 'FAIL' $(SCAN_TEST_DIR)/no_chains.log | sed 's/^/    /'
	@$(call expect_failure,a missing simulator must fail the scan shift, \
	  $(MAKE) --no-print-directory scan-shift POPPY=no_such_simulator SCAN_NETLIST=$(SCAN_NETLIST) \
	  SCAN_BUILD=$(SCAN_TEST_DIR)/no_simulator > $(SCAN_TEST_DIR)/no_simulator.log 2>&1, \
	  $(SCAN_TEST_DIR)/no_simulator.log,"FAIL the shift")
	@grep 'FAIL' $(SCAN_TEST_DIR)/no_simulator.log | sed 's/^/    /'
	@grep -h 'not found' $(SCAN_TEST_DIR)/no_simulator/shift.log | sed 's/^/    /'
	@$(call expect_failure,chains 3 and 4 with swapped scan inputs must fail the trace, \
	  $(call scan_shift,$(SCAN_TEST_DIR)/scan_inputs_swapped.v,$(SCAN_TEST_DIR)/swapped) \
	  > $(SCAN_TEST_DIR)/swapped.log 2>&1, \
	  $(SCAN_TEST_DIR)/swapped.log,"FAIL chain 3 ends at scan_out\[4\]" "FAIL chain 4 ends at scan_out\[3\]")
	@grep 'FAIL' $(SCAN_TEST_DIR)/swapped.log | sed 's/^/    /'
	@$(call expect_failure,a scan flop with its clock tied low must fail the shift with unknown bits, \
	  $(call scan_shift,$(SCAN_TEST_DIR)/scan_clock_stopped.v,$(SCAN_TEST_DIR)/clock) > $(SCAN_TEST_DIR)/clock.log 2>&1, \
	  $(SCAN_TEST_DIR)/clock.log,"^scan: chain [0-9]*. [0-9]* flops. FAILED with [1-9][0-9]* unknown" "FAIL the shift")
	@grep 'FAIL' $(SCAN_TEST_DIR)/clock.log | sed 's/^/    /'
	@$(call expect_failure,a scan flop with its scan enable tied low must fail the shift, \
	  $(call scan_shift,$(SCAN_TEST_DIR)/scan_enable_low.v,$(SCAN_TEST_DIR)/enable) > $(SCAN_TEST_DIR)/enable.log 2>&1, \
	  $(SCAN_TEST_DIR)/enable.log,"^scan: chain [0-9]*. [0-9]* flops. FAILED" "FAIL the shift")
	@grep 'FAIL' $(SCAN_TEST_DIR)/enable.log | sed 's/^/    /'
	@echo "test: the scan shift failed as it should"

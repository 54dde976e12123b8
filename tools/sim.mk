# Testbench runs in Verilator and Poppy

# Edits per class of the design under the bench, 4 to 8, or empty for the design's own value
# (make bench SIM_EDITS=8 builds and runs in build/sim-edits8)
SIM_EDITS ?=
SIM_DEFINES := $(if $(SIM_EDITS),BENCH_EDITS=$(SIM_EDITS))
SIM_BUILD ?= build/sim$(if $(SIM_EDITS),-edits$(SIM_EDITS))
SIM_THREADS ?= 4
SIM_JSON := design.json

# Read the sources, the bench and its runs from design.json
sim_json = $(shell python3 -c 'import json; v = json.load(open("$(SIM_JSON)"))$(1); print(" ".join(v) if isinstance(v, list) else v)' 2>/dev/null)
SIM_RTL_FILES = $(or $(RTL_FILES),$(call sim_json,["files"]),$(sort $(wildcard rtl/*.sv)))
SIM_BENCH_FILES = $(or $(call sim_json,["bench"]["files"]),tb/hdc_ref_model.sv tb/barbet_hdc_tb.sv)
SIM_BENCH_TOP = $(or $(call sim_json,["bench"]["top"]),barbet_hdc_tb)
SIM_PERIOD_NS = $(or $(call sim_json,["clocks"][0]["period_ns"]),0.909)

# The clock gate model is read from the installed kit and never copied
SIM_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS = $(sort $(wildcard tb/sram/*.sv)) $(SIM_KIT_MODELS)
SIM_SOURCES = $(SIM_RTL_FILES) $(SIM_MODELS) $(SIM_BENCH_FILES)

# One run per line, from design.json's bench.plusargs, the full list with SIM_RUNS=all,
# or runs of your own separated by semicolons: SIM_RUNS="+test=axi;+test=ties"
SIM_RUNS ?= json
SIM_ALL_RUNS := +test=workload;+test=latency;+test=traffic +seed=1;+test=traffic +part=planes;+test=resync; \
  +test=axi;+test=ties;+test=resets +part=core;+test=resets +part=axi;+test=resets +part=both +seed=3; \
  +test=formats;+test=traffic +seed=2
ifeq ($(SIM_RUNS),all)
sim_runs = echo "$(SIM_ALL_RUNS)" | tr ';' '\n' | sed 's/^ *//'
else ifeq ($(SIM_RUNS),json)
sim_runs = python3 -c 'import json; print("\n".join(json.load(open("$(SIM_JSON)"))["bench"]["plusargs"]))'
else
sim_runs = echo "$(SIM_RUNS)" | tr ';' '\n' | sed 's/^ *//'
endif

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY $(addprefix +define+,$(SIM_DEFINES))
POPPY ?= poppy
# Folder name and bench target of the four-state simulator, for makefiles
# outside tools/
SIM_FOUR_STATE := poppy
POPPY_FLAGS := --threads 1 --timescale 1ns/1ps $(addprefix -D ,$(SIM_DEFINES))

SIM_VERILATOR_BIN := $(SIM_BUILD)/verilator/obj/bench

.PHONY: bench bench-verilator bench-poppy bench-four-state sim-build sim-run reset-check

bench: bench-verilator bench-poppy

sim-build: $(SIM_VERILATOR_BIN)

# Rewrite the defines file only when they change, so a build folder never keeps a bench of other defines
$(SIM_BUILD)/defines.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SIM_DEFINES)' | cmp -s - $@ || echo '$(SIM_DEFINES)' > $@

$(SIM_VERILATOR_BIN): $(SIM_SOURCES) $(SIM_BUILD)/defines.txt
	@test -f "$(SIM_KIT_MODELS)" || { echo "sim: kit cell models not found at $(SIM_KIT_MODELS)"; exit 1; }
	@mkdir -p $(SIM_BUILD)/verilator
	@echo "sim: building the bench in Verilator"
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(SIM_BENCH_TOP) -Mdir $(SIM_BUILD)/verilator/obj -o bench \
	  $(abspath $(SIM_SOURCES)) > $(SIM_BUILD)/verilator/build.log 2>&1 \
	  || { grep -E '%Error' $(SIM_BUILD)/verilator/build.log | head -n 20; exit 1; }

$(SIM_BUILD)/poppy/files.f: $(SIM_SOURCES)
	@test -f "$(SIM_KIT_MODELS)" || { echo "sim: kit cell models not found at $(SIM_KIT_MODELS)"; exit 1; }
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' $(abspath $(SIM_SOURCES)) > $@

# Run every listed run, report each with its time, and fail if any fails
# $(call sim_all,SIMULATOR,COMMAND)
define sim_all
	@mkdir -p $(SIM_BUILD)/$(1)
	@failed=0; runs=0; total_start=$$(date +%s.%N); \
	while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_BUILD)/$(1)/$$name.log; \
	  echo "sim: $(1) run $$name"; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|BENCH ERROR\|ProcAssertFail\|%Error' $$log; then \
	    printf 'sim: %-32s PASS %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf 'sim: %-32s FAIL %6.2f s  log %s\n' "$$name" "$$seconds" "$$log"; \
	    grep -m 5 'BENCH ERROR\|BENCH FAIL\|ProcAssertFail\|%Error' $$log | sed 's/^/    /'; \
	    failed=$$((failed + 1)); \
	  fi; \
	done < <($(sim_runs)); \
	echo "sim: $(1) took $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }") s for $$runs runs, $$failed failed"; \
	test $$runs -gt 0 || { echo "sim: no runs listed in $(SIM_JSON)"; exit 1; }; \
	test $$failed -eq 0
endef

bench-verilator: SHELL := /bin/bash
bench-verilator: $(SIM_VERILATOR_BIN)
	$(call sim_all,verilator,$(SIM_VERILATOR_BIN) +verilator+quiet)

bench-four-state: bench-poppy

bench-poppy: SHELL := /bin/bash
bench-poppy: $(SIM_BUILD)/poppy/files.f
	$(call sim_all,poppy,$(POPPY) sim $(POPPY_FLAGS) -f $(SIM_BUILD)/poppy/files.f --top $(SIM_BENCH_TOP))

# One run in both simulators: make sim-run RUN="+test=axi"
RUN ?= +test=workload
sim-run: SHELL := /bin/bash
sim-run: $(SIM_VERILATOR_BIN) $(SIM_BUILD)/poppy/files.f
	$(SIM_VERILATOR_BIN) +verilator+quiet $(RUN) +period_ns=$(SIM_PERIOD_NS)
	$(POPPY) sim $(POPPY_FLAGS) -f $(SIM_BUILD)/poppy/files.f --top $(SIM_BENCH_TOP) $(RUN) +period_ns=$(SIM_PERIOD_NS)

# Four-state run from an unknown start, failing on any unknown control output after reset
reset-check: $(SIM_BUILD)/poppy/files.f
	@mkdir -p $(SIM_BUILD)/poppy
	@echo "sim: four-state reset check"
	@$(POPPY) sim $(POPPY_FLAGS) -f $(SIM_BUILD)/poppy/files.f --top $(SIM_BENCH_TOP) +test=xcheck \
	  +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/reset_check.log 2>&1; \
	if grep -q '^BENCH PASS$$' $(SIM_BUILD)/poppy/reset_check.log \
	   && ! grep -q 'BENCH ERROR\|ProcAssertFail' $(SIM_BUILD)/poppy/reset_check.log; then \
	  echo "sim: reset check PASS"; \
	else \
	  grep -m 10 'BENCH ERROR\|BENCH FAIL\|error' $(SIM_BUILD)/poppy/reset_check.log; \
	  echo "sim: reset check FAIL, log in $(SIM_BUILD)/poppy/reset_check.log"; exit 1; \
	fi

# Compile without running, in both simulators: $(call sim_lint,TOP,FILES,BUILD_DIR)
# Verilator warns on everything but the kit's cell models, whose own text
# would fail the lint.
define sim_lint
	@test -f "$(SIM_KIT_MODELS)" || { echo "sim: kit cell models not found at $(SIM_KIT_MODELS)"; exit 1; }
	@mkdir -p $(3)
	@printf '`verilator_config\nlint_off -file "%s"\n' $(SIM_KIT_MODELS) > $(3)/kit_models.vlt
	@echo "sim: lint of $(1) in Verilator"
	@$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(1) $(3)/kit_models.vlt $(2) \
	  > $(3)/verilator.log 2>&1 || { grep -E '^%' $(3)/verilator.log | head -n 20; echo "sim: Verilator lint failed, log in $(3)/verilator.log"; exit 1; }
	@echo "sim: lint of $(1) in Poppy"
	@$(POPPY) elab --lint-only -Werror --timescale 1ns/1ps --top $(1) $(2) \
	  > $(3)/poppy.log 2>&1 || { head -n 20 $(3)/poppy.log; echo "sim: Poppy lint failed, log in $(3)/poppy.log"; exit 1; }
endef

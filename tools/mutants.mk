# Equivalence of the surviving mutants
# Each mutant copy of tests/equivalent_mutants.mk is synthesized by gatesyn
# with the flow's script and constraints, and eqcheck is asked to prove the
# netlist equal to the RTL twice: with the flow's own job (mode
# replace, registers free) and from both resets held for their minimum
# length (mode reset). Both copies keep scan_out tied low, so no port is
# removed. Only exit 0 passes. Outside CI: each job may take its whole budget.
# make equiv-mutants FLOW_THREADS=4

EQUIV_MUTANTS := 104 109
EQUIV_MUTANT_BUDGET_S ?= 1800
EQUIV_MUTANT_RESET := rst_core_n=0 rst_axi_n=0
EQUIV_MUTANT_RESET_CYCLES := 8

.PHONY: equiv-mutants

equiv-mutants: $(addprefix equiv-mutant-,$(EQUIV_MUTANTS))

# $(call equiv_mutant_job,WORK_DIR,NUMBER,MODE,RESET)
equiv_mutant_job = EQUIV_TOP=$(TOP) EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_HOLD="$(SCAN_HOLD)" EQUIV_REMOVE_PORTS= \
  EQUIV_HINTS=$(MUTANT_BUILD)/equiv/$(2)/synth/stages EQUIV_LIBS="$(LIBERTY_FILES)" EQUIV_THREADS=$(FLOW_THREADS) \
  EQUIV_BUDGET_S=$(EQUIV_MUTANT_BUDGET_S) EQUIV_MODE=$(3) EQUIV_RESET="$(4)" EQUIV_RESET_CYCLES=$(EQUIV_MUTANT_RESET_CYCLES) \
  tools/equiv.sh $(1) $(MUTANT_BUILD)/equiv/$(2)/synth/synth.v $(RTL_FILES)

equiv-mutant-%: FORCE
	@$(MAKE) --no-print-directory $(MUTANT_BUILD)/$*/rtl/patched.stamp
	@echo "mutants: synthesis of mutant $*"
	@mkdir -p $(MUTANT_BUILD)/equiv/$*/synth
	@$(call synthesize,$(MUTANT_BUILD)/equiv/$*/synth,$(FLOW_SDC),$(patsubst rtl/%,$(MUTANT_BUILD)/$*/rtl/%,$(RTL_FILES))) \
	  > $(MUTANT_BUILD)/equiv/$*/synth/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_BUILD)/equiv/$*/synth/synth.log; exit 1; }
	@failed=0; \
	for mode in replace reset; do \
	  reset=""; [ $$mode = reset ] && reset="$(EQUIV_MUTANT_RESET)"; \
	  echo "mutants: mutant $* against the RTL, mode $$mode"; \
	  $(call equiv_mutant_job,$(MUTANT_BUILD)/equiv/$*/$$mode,$*,$$mode,$$reset); \
	  status=$$?; \
	  echo "mutants: mutant $*, mode $$mode: eqcheck exit $$status"; \
	  [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Sign-off of the ECO layout
# make signoff signs off the base layout and then the ECO, each with its own
# configuration and its own folder. The ECO's configuration reads the files
# that these steps build in build/eco, so ECO_BUILD stays at its default
# there.

.PHONY: eco-signoff eco-signoff-run eco-views eco-readback eco-check-routed eco-check-clocks eco-scan-shift eco-reset-check

ECO_SIGNOFF_CONFIG := signoff/barbet_hdc_eco.toml
ECO_SIGNOFF_DIR := build/signoff_eco
# The patch is proven on the netlist by ABC (eco-check's first half); the
# sign-off's own equiv and rtl checks prove the ECO's final netlist.
ECO_SIGNOFF_STEPS := eco-final eco-design $(ECO_CHECK_DIR)/netlist.pass eco-signoff-run eco-views eco-readback \
  eco-check-routed eco-check-clocks eco-scan-shift eco-reset-check

# The configuration names build/eco; another ECO_BUILD would sign off stale files
eco-signoff-run: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_NETLIST) $(ECO_DESIGN)
	@test "$(ECO_BUILD)" = build/eco || { echo "eco: $(ECO_SIGNOFF_CONFIG) reads build/eco, not $(ECO_BUILD)"; exit 1; }
	@rm -f $(ECO_SIGNOFF_DIR).log
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_SIGNOFF_DIR).log
	@tail -n 1 $(ECO_SIGNOFF_DIR).log | grep -q '^SIGNOFF PASS' \
	  || { echo "signoff: the ECO's verdict is not SIGNOFF PASS, report in $(ECO_SIGNOFF_DIR)/report.json"; exit 1; }

# Hand-off views of the ECO layout
# The view and read-back rules of the flow run on a folder of their own that
# holds the ECO's last database as the routed stage and its final DEF,
# netlist and GDS, written after the folder's stamp so that the flow's own
# final rules, which would check the spares against the base's plan alone,
# never run there.
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_HANDOFF_STAGE := eco_time
eco_handoff_make = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_HANDOFF) ROUTED_STAGE=$(ECO_HANDOFF_STAGE) \
  ECO_BASE=$(ECO_BASE) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

$(ECO_HANDOFF)/copied.stamp: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/eco_time.odb
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/eco_time.odb $(ECO_HANDOFF)/$(ECO_HANDOFF_STAGE).odb
	@$(eco_handoff_make) $(ECO_HANDOFF)/final.stamp
	cp $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_HANDOFF)/
	@touch $@

eco-views: $(ECO_HANDOFF)/copied.stamp
	@$(eco_handoff_make) views

eco-readback: $(ECO_HANDOFF)/copied.stamp
	@$(eco_handoff_make) check-readback

# Routed-design counts and the clock check on the ECO's last database
eco-check-routed: $(ECO_HANDOFF)/copied.stamp
	@$(eco_handoff_make) check-routed

eco-check-clocks: $(ECO_HANDOFF)/copied.stamp
	@$(eco_handoff_make) check-clocks

# Scan shift through the chains of the ECO's final netlist, whose spare flop
# now holds COUNTER_FREEZE
eco-scan-shift: $(ECO_BUILD)/final.v
	@$(call scan_shift,$(ECO_BUILD)/final.v,$(ECO_BUILD)/scan)

# Four-state reset check of the patched RTL with the patched testbench
eco-reset-check: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory reset-check RTL_FILES="$(ECO_RTL_FILES)" SIM_JSON=$(ECO_DESIGN) \
	  SIM_BUILD=$(ECO_BUILD)/tb_sim

eco-signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: ECO $$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

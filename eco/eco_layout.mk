# Metal-only ECO on the routed layout

.PHONY: eco-bind eco-route eco-time eco-final eco-layout eco-base-time eco-image test-eco-layout

ECO_BUILD ?= build/eco
ECO_BASE_STAGE ?= $(ROUTED_STAGE)
ECO_PATCH ?= $(ECO_BUILD)/patch/layout.patch

# Binding, routing and timing settings
ECO_REACH ?= 25
# The tree of spare buffers: the share of a spare's load at the transition
# limit that a new net may take, the reach of a tree buffer, and the span of
# pins beyond which a cell is placed by its inputs alone
ECO_LOAD_SHARE ?= 0.65
ECO_TREE_REACH ?= 50
ECO_FANOUT_SPAN ?= 60
ECO_FROZEN_LAYERS ?= V7 M8 V8 M9
ECO_ROUTE_LAYERS ?= M2-M5
ECO_CROSS_LAYERS ?= M2-M7
ECO_DETOUR ?= 20
ECO_HOLD_MARGIN ?= 17
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_ROUNDS ?= 3
# The release target of the ECO layout's setup slack, below which a pin of
# the patch has the patch bound again by the measured slack
ECO_SETUP_TARGET ?= 30
ECO_REBIND_ROUNDS ?= 2
export ECO_REACH ECO_LOAD_SHARE ECO_TREE_REACH ECO_FANOUT_SPAN ECO_FROZEN_LAYERS ECO_ROUTE_LAYERS ECO_CROSS_LAYERS ECO_DETOUR ECO_HOLD_MARGIN ECO_SETUP_MARGIN \
  ECO_SETUP_TARGET

ECO_BASE_DB = $(ECO_BASE)/$(ECO_BASE_STAGE).odb
ECO_BASE_DEF = $(ECO_BASE)/$(ECO_BASE_STAGE).def
ECO_INPUTS := eco/patch.tcl $(STAGE_INPUTS)
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call eco_session,SCRIPT,LOG)
eco_session = FLOW_BUILD=$(ECO_BUILD) $(call layout,$(1),$(2))
# $(call eco_bind,INPUT_DB,PATCH,STAGE)
eco_bind = ECO_INPUT_DB=$(1) ECO_PATCH=$(2) ECO_STAGE=$(3) $(call eco_session,eco/bind.tcl,$(ECO_BUILD)/$(3).log)
# $(call eco_layers,DEF,OUT[,BEFORE_DEF,CHANGED])
eco_layers = python3 eco/layer_changes.py --base $(ECO_BASE_DEF) --after $(1) --tech-lef $(ECO_TECH_LEF) \
  --frozen "$(ECO_FROZEN_LAYERS)" --out $(2) $(if $(3),--before $(3) --changed $(4))
# $(call eco_route,INPUT_STAGE,STAGE)
eco_route = ECO_INPUT=$(1) ECO_STAGE=$(2) $(call eco_session,eco/route.tcl,$(ECO_BUILD)/$(2).log) && \
  $(call eco_layers,$(ECO_BUILD)/$(2).def,$(ECO_BUILD)/$(2).layers,$(ECO_BUILD)/$(1).def,$(ECO_BUILD)/$(1).nets)
# $(call eco_time,INPUT_DB,LABEL,LOG[,STAGE,HOLD_PATCH,REBIND_REQUEST])
eco_time = ECO_INPUT_DB=$(1) ECO_LABEL=$(2) ECO_STAGE=$(4) ECO_HOLD_PATCH=$(5) ECO_REBIND_REQUEST=$(6) $(call eco_session,eco/time.tcl,$(3))

# Layout patch of the patch search
$(ECO_BUILD)/patch/layout.patch: $(ECO_PATCH_FILE) eco/layout_patch.py
	$(ECO_PYTHON) eco/layout_patch.py --patch $(ECO_PATCH_FILE) --out $@

# Binding of the patch to spares
ECO_BIND_INPUTS = eco/bind.tcl $(ECO_INPUTS) $(ECO_PATCH) $(ECO_BASE_DB) $(ECO_BASE)/spares.plan $(ECO_BASE)/spares.places
$(ECO_BUILD)/eco_bind.stamp: $(ECO_PATCH) $(ECO_BASE_DB) FORCE
	@test -f $(ECO_PATCH) || { echo "eco: no patch $(ECO_PATCH)"; exit 1; }
	@test -f $(ECO_BASE_DB) || { echo "eco: no base layout $(ECO_BASE_DB)"; exit 1; }
	@$(call stamp,$@,$(ECO_BIND_INPUTS),$(ECO_REACH) $(ECO_LOAD_SHARE) $(ECO_TREE_REACH) $(ECO_FANOUT_SPAN) $(FLOW_THREADS))

$(ECO_BUILD)/eco_bind.odb: $(ECO_BUILD)/eco_bind.stamp
	@echo "eco: binding $(ECO_PATCH) to the spares of $(ECO_BASE_DB)"
	cp $(ECO_BASE)/spares.plan $(ECO_BASE)/spares.places $(ECO_BUILD)/
	$(call eco_bind,$(ECO_BASE_DB),$(ECO_PATCH),eco_bind)
	@grep -E '^eco: ' $(ECO_BUILD)/eco_bind.log

# Routing of the changed nets, with the layers that the ECO changed
ECO_ROUTE_INPUTS = eco/route.tcl flow/route_rules.tcl eco/layer_changes.py $(ECO_INPUTS) $(LAYOUT_HOOKS) $(ECO_BUILD)/eco_bind.stamp $(ECO_BASE_DEF)
$(ECO_BUILD)/eco_route.stamp: $(ECO_BUILD)/eco_bind.stamp FORCE
	@$(call stamp,$@,$(ECO_ROUTE_INPUTS),$(ECO_FROZEN_LAYERS) $(ECO_ROUTE_LAYERS) $(ECO_CROSS_LAYERS) $(ECO_DETOUR))

$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_route.stamp | $(ECO_BUILD)/eco_bind.odb
	@echo "eco: routing the changed nets"
	$(call eco_route,eco_bind,eco_route)
	@grep -E '^eco: ' $(ECO_BUILD)/eco_route.log

# Timing of the base, for comparison
ECO_BASE_INPUTS = eco/time.tcl flow/extract.tcl constraints/*.sdc $(ECO_INPUTS) $(ECO_BASE_DB) $(ECO_BASE_DEF)
$(ECO_BUILD)/eco_base.stamp: FORCE
	@$(call stamp,$@,$(ECO_BASE_INPUTS),$(SIGNOFF_MODES))

$(ECO_BUILD)/reports/eco_base_figures.txt: $(ECO_BUILD)/eco_base.stamp
	@echo "eco: timing the base"
	$(call eco_time,$(ECO_BASE_DB),eco_base,$(ECO_BUILD)/eco_base.log)

# Timing with hold repair by spares
# Each round times the layout on sign-off's extraction. While a pin of the
# patch is under the setup target, and before any hold repair, the patch is
# bound again from the base by the measured slack, routed and timed. When no
# binding reaches the target, the one of most slack at its worst pin goes
# on. Hold misses become a patch of spare buffers and delay cells in series,
# which is bound and routed as the first patch was, and timed again.
ECO_TIME_INPUTS = eco/time.tcl eco/bind.tcl eco/route.tcl flow/route_rules.tcl eco/layer_changes.py flow/extract.tcl constraints/*.sdc \
  $(ECO_INPUTS) $(LAYOUT_HOOKS) $(ECO_BUILD)/eco_route.stamp
$(ECO_BUILD)/eco_time.stamp: $(ECO_BUILD)/eco_route.stamp FORCE
	@$(call stamp,$@,$(ECO_TIME_INPUTS),$(SIGNOFF_MODES) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_ROUNDS) \
	  $(ECO_SETUP_TARGET) $(ECO_REBIND_ROUNDS) $(ECO_REACH) $(ECO_LOAD_SHARE) $(ECO_TREE_REACH) $(ECO_FANOUT_SPAN))

$(ECO_BUILD)/eco_time.odb: $(ECO_BUILD)/eco_time.stamp | $(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/reports/eco_base_figures.txt
	@rm -f $(ECO_BUILD)/eco_hold* $(ECO_BUILD)/eco_rebind* $(ECO_BUILD)/reports/eco_time_*
	@stage=eco_route; round=0; rebind=0; timing=0; settled=0; best=""; best_slack=""; \
	while true; do \
	  echo "eco: timing $$stage"; \
	  request=$$(test $$round -eq 0 -a $$settled -eq 0 && echo $(ECO_BUILD)/eco_rebind$$((rebind + 1)).request); \
	  $(call eco_time,$(ECO_BUILD)/$$stage.odb,eco_time_$$timing,$(ECO_BUILD)/eco_time_$$timing.log,eco_time,$(ECO_BUILD)/eco_hold$$((round + 1)).patch,$$request); \
	  grep -E '^eco: (hold|no hold|wrote|rebind)|^eco_time_' $(ECO_BUILD)/eco_time_$$timing.log; \
	  timing=$$((timing + 1)); \
	  if test -n "$$request" -a -f "$$request"; then \
	    slack=$$(awk '$$4 ~ /^-?[0-9.]+$$/ {print $$4}' $$(cut -d' ' -f1 $$request) | sort -g | head -n 1); \
	    if test -z "$$best" || awk "BEGIN {exit !($$slack > $$best_slack)}"; then best=$$stage; best_slack=$$slack; fi; \
	    if test $$rebind -ge $(ECO_REBIND_ROUNDS); then \
	      echo "eco: no binding reached the target of $(ECO_SETUP_TARGET) ps; timing the best, $$best ($$best_slack ps)"; \
	      stage=$$best; settled=1; continue; \
	    fi; \
	    rebind=$$((rebind + 1)); \
	    echo "eco: binding again from the base by the slack of round $$rebind"; \
	    ECO_MEASURED="$$(cat $$request)" $(call eco_bind,$(ECO_BASE_DB),$(ECO_PATCH),eco_rebind$${rebind}_bind); \
	    grep -E '^eco: .*(measured|under the target)' $(ECO_BUILD)/eco_rebind$${rebind}_bind.log; \
	    if cmp -s $(ECO_BUILD)/eco_rebind$${rebind}_bind.binding $(ECO_BUILD)/$$stage.binding; then \
	      echo "eco: round $$rebind binds as the one before; timing the best, $$best ($$best_slack ps)"; \
	      stage=$$best; settled=1; continue; \
	    fi; \
	    $(call eco_route,eco_rebind$${rebind}_bind,eco_rebind$${rebind}_route) || exit 1; \
	    stage=eco_rebind$${rebind}_route; \
	    continue; \
	  fi; \
	  test -f $(ECO_BUILD)/eco_hold$$((round + 1)).patch || break; \
	  round=$$((round + 1)); \
	  test $$round -le $(ECO_HOLD_ROUNDS) || { echo "eco: hold still misses after $(ECO_HOLD_ROUNDS) rounds of spares"; exit 1; }; \
	  echo "eco: binding and routing the hold cells of round $$round"; \
	  $(call eco_bind,$(ECO_BUILD)/$$stage.odb,$(ECO_BUILD)/eco_hold$$round.patch,eco_hold$${round}_bind); \
	  $(call eco_route,eco_hold$${round}_bind,eco_hold$${round}_route) || exit 1; \
	  stage=eco_hold$${round}_route; \
	done
	@echo "eco: base and ECO timing"
	@cat $(ECO_BUILD)/reports/eco_base_figures.txt $(ECO_BUILD)/reports/eco_time_*_figures.txt

# Final DEF, layer list, netlist and GDS
ECO_FINAL_INPUTS = eco/final.tcl eco/layer_changes.py flow/netlist.tcl flow/merge_gds.py $(ECO_INPUTS) $(ECO_BUILD)/eco_time.stamp
$(ECO_BUILD)/eco_final.stamp: $(ECO_BUILD)/eco_time.stamp FORCE
	@$(call stamp,$@,$(ECO_FINAL_INPUTS),$(ECO_FROZEN_LAYERS) $(PLATFORM_DIR) $(SRAMS))

$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco_final.stamp | $(ECO_BUILD)/eco_time.odb
	@echo "eco: final DEF"
	FINAL_STAGE=eco_time $(call eco_session,eco/final.tcl,$(ECO_BUILD)/final.log)
	@grep -E '^(spares|final):' $(ECO_BUILD)/final.log
	$(call eco_layers,$@,$(ECO_BUILD)/final.layers) || { rm -f $@; exit 1; }

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/netlist
	NETLIST_STAGE=eco_time NETLIST_DIR=$(ECO_BUILD)/netlist SCAN_OUTPUTS="$(SCAN_OUTPUTS)" \
	  $(call eco_session,flow/netlist.tcl,$(ECO_BUILD)/netlist/eco_time.log)
	cp $(ECO_BUILD)/netlist/eco_time.v $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def
	@echo "eco: GDS merge"
	@$(call merge_gds,$<,$(TOP),$(GDS_LEFS),$(GDS_CELLS),$@,$(ECO_BUILD)/merge_gds.log)

eco-bind: $(ECO_BUILD)/eco_bind.odb
eco-route: $(ECO_BUILD)/eco_route.odb
	@cat $(ECO_BUILD)/eco_route.layers
eco-base-time: $(ECO_BUILD)/reports/eco_base_figures.txt
eco-time: $(ECO_BUILD)/eco_time.odb
eco-final: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/final.layers
eco-layout: eco-final

# Each check of the ECO stages must fail on its bad input
# The cases name cells, nets and spares of the base layout, so they must be
# written again whenever the base is rebuilt.
ECO_TEST_DIR = $(ECO_BUILD)/tests
eco_test_session = FLOW_BUILD=$(ECO_TEST_DIR) $(call layout_run,$(1),$(ECO_TEST_DIR)/$(2).log)

test-eco-layout: $(ECO_BUILD)/eco_route.odb
	@mkdir -p $(ECO_TEST_DIR)
	@cp $(ECO_BASE)/spares.plan $(ECO_BASE)/spares.places $(ECO_TEST_DIR)/
	@$(call expect_failure,more XOR gates than spares within reach must fail the binding, \
	  ECO_INPUT_DB=$(ECO_BASE_DB) ECO_PATCH=tests/cases/eco_no_spare.patch ECO_STAGE=no_spare \
	  $(call eco_test_session,eco/bind.tcl,no_spare), \
	  $(ECO_TEST_DIR)/no_spare.log,"no free XOR2x2 spare within 25 um of the box" "round the pins of cell eco_parity")
	@$(call expect_failure,a spare moved from its planned place must fail the binding, \
	  ECO_INPUT_DB=$(ECO_BASE_DB) ECO_MOVED_DB=$(ECO_TEST_DIR)/moved.odb \
	  $(call eco_test_session,tests/cases/eco_spare_moved.tcl,moved_base) && \
	  ECO_INPUT_DB=$(ECO_TEST_DIR)/moved.odb ECO_PATCH=tests/cases/eco_trial.patch ECO_STAGE=moved \
	  $(call eco_test_session,eco/bind.tcl,moved), \
	  $(ECO_TEST_DIR)/moved.log,"eco: spare spare_full[0-9]*_nand[01] for cell eco_and_n stands at" "the base put it at")
	@$(call expect_failure,a net across an SRAM must fail the route while M6 and M7 are frozen, \
	  ECO_INPUT_DB=$(ECO_BASE_DB) ECO_PATCH=tests/cases/eco_cross.patch ECO_STAGE=cross_bind \
	  $(call eco_test_session,eco/bind.tcl,cross_bind) && \
	  ECO_INPUT=cross_bind ECO_STAGE=cross_route ECO_FROZEN_LAYERS="M6 M7 V7 M8 V8 M9" \
	  $(call eco_test_session,eco/route.tcl,cross_route), \
	  $(ECO_TEST_DIR)/cross_route.log,"it needs V5 M6 V6 M7" "of which M6 M7 are frozen")
	@$(call expect_failure,a frozen layer that the route changed must fail the layer list, \
	  python3 eco/layer_changes.py --base $(ECO_BASE_DEF) --after $(ECO_BUILD)/eco_route.def --tech-lef $(ECO_TECH_LEF) \
	    --frozen "M2 M8 M9" --out $(ECO_TEST_DIR)/frozen.layers > $(ECO_TEST_DIR)/frozen.log 2>&1, \
	  $(ECO_TEST_DIR)/frozen.log,"FAIL frozen layer M2 changed")
	@$(call expect_failure,a used spare off its signal and an unused spare off its tie must fail the guard, \
	  FLOW_BUILD=$(ECO_BUILD) SPARE_STAGE=eco_route $(call layout_run,tests/cases/eco_guard_faults.tcl,$(ECO_TEST_DIR)/guard.log), \
	  $(ECO_TEST_DIR)/guard.log,"the patch puts it on" "is off spare_" "spare cells of eco_route are not as planned")
	@$(call expect_failure,a trunk on M6 and M7 and a wire on a reserved track must fail the route check, \
	  FLOW_BUILD=$(ECO_BUILD) ECO_TEST_STAGE=eco_route $(call layout_run,tests/cases/eco_wire_faults.tcl,$(ECO_TEST_DIR)/wires.log), \
	  $(ECO_TEST_DIR)/wires.log,"clk_core_trunk_root has wire on M6. outside M2-M5" "clk_core_trunk_root has wire on frozen M7" \
	  "eco_test_reserved has wire on a reserved M6 track")
	@$(call expect_failure,a setup margin above the patched layout's slack must stop the timing, \
	  ECO_INPUT_DB=$(ECO_BUILD)/eco_route.odb ECO_LABEL=setup ECO_STAGE=setup ECO_SETUP_MARGIN=40 \
	  $(call eco_test_session,eco/time.tcl,setup), \
	  $(ECO_TEST_DIR)/setup.log,"FAIL setup func_ss: .* ps from .* to " "which spares cannot mend")
	@$(call expect_failure,a hold margin that the base misses at many ends must stop the timing, \
	  ECO_INPUT_DB=$(ECO_BUILD)/eco_route.odb ECO_LABEL=hold ECO_STAGE=hold ECO_HOLD_MARGIN=30 \
	  ECO_HOLD_PATCH=$(ECO_TEST_DIR)/hold.patch $(call eco_test_session,eco/time.tcl,hold), \
	  $(ECO_TEST_DIR)/hold.log,"hold misses under 30 ps. more than the 20 that spares may mend")
	@echo "test: every ECO check failed on its bad input"

# Picture of the ECO: the nets routed again and the spares in use, over the SRAMs
$(ECO_BUILD)/final.eco.png: $(ECO_BUILD)/final.def eco/eco_image.tcl
	IMAGE_DEF=$(ECO_BUILD)/final.def IMAGE_BASE=$(CURDIR)/$(ECO_BUILD)/final.eco \
	  IMAGE_BINDING=$(ECO_BUILD)/eco_time.binding IMAGE_NETS=$(ECO_BUILD)/eco_route.nets \
	  $(call picture,eco/eco_image.tcl,$(ECO_BUILD)/final_image.log)

eco-image: $(ECO_BUILD)/final.eco.png

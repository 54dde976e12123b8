# Tool commands

# Synthesis: $(call synthesize,OUT_DIR,SDC_FILES,RTL_FILES)
SYNTHESIS := gatesyn
synthesize = SYNTH_TOP=$(TOP) SYNTH_RESETS="$(RESETS)" SYNTH_OUT=$(1) SYNTH_SDC="$(2)" SYNTH_SDC_DIRS="$(SDC_DIRS)" \
  SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTHESIS) tools/synth.tcl $(3)

# Layout step: $(call layout,SCRIPT,LOG) stops make on failure, layout_run only
# returns the status
LAYOUT := laypnr
LAYOUT_HOOKS := tools/laypnr_hooks.tcl
layout_run = FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1
layout = $(layout_run) || { tail -n 20 $(2); echo "failed: $(1), log in $(2)"; exit 1; }

# The global router's line for its tightest area, from a log:
# $(call router_tightest,LOG)
router_tightest = grep -h 'GRT-9011' $(1) | sed 's/^\[INFO GRT-9011\] /congestion: router: /'

# Layout picture from a DEF: $(call picture,SCRIPT,LOG)
PICTURE := openroad
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -gui -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "failed: $(1), log in $(2)"; exit 1; }

# Equivalence of a netlist and the RTL: $(call equivalence,WORK_DIR,NETLIST)
# The reference is written from the RTL by the synthesis tool and the job
# runs in the real folder behind WORK_DIR, since the checker refuses paths
# through a link and inputs in its own folder.
EQUIVALENCE := eqcheck
equivalence = $(call equivalence_with,$(1),$(2),$(SYNTH_DIR)/stages,$(RTL_FILES))

# The same against other RTL, with the stages of the synthesis that read it:
# $(call equivalence_with,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
equivalence_with = EQUIV_TOP=$(TOP) EQUIV_CLOCKS="$(CLOCK_PORTS)" EQUIV_HOLD="$(SCAN_HOLD)" \
  EQUIV_REMOVE_PORTS="$(SCAN_OUTPUTS)" EQUIV_HINTS=$(3) EQUIV_LIBS="$(LIBERTY_FILES)" \
  EQUIV_THREADS=$(FLOW_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(2) $(4)

# A netlist against a netlist already proved, register by register:
# $(call equivalence_of_netlists,WORK_DIR,GOLDEN_NETLIST,NETLIST)
equivalence_of_netlists = EQUIV_GOLDEN_NETLIST=$(2) EQUIV_TOP=$(TOP) EQUIV_CLOCKS="$(CLOCK_PORTS)" \
  EQUIV_HOLD="$(SCAN_HOLD)" EQUIV_LIBS="$(LIBERTY_FILES)" EQUIV_THREADS=$(FLOW_THREADS) \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(3)

TOOL_VERSIONS := $(SYNTHESIS) --version; $(LAYOUT) -version; $(PICTURE) -version; $(EQUIVALENCE) --version

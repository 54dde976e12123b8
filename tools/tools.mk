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

# Layout picture from a DEF: $(call picture,SCRIPT,LOG)
PICTURE := openroad
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -no_init -no_splash -gui -exit $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); echo "failed: $(1), log in $(2)"; exit 1; }

# Equivalence: $(call equivalence,JOB)
EQUIVALENCE := eqcheck
equivalence = $(EQUIVALENCE) --config $(1)

TOOL_VERSIONS := $(SYNTHESIS) --version; $(LAYOUT) -version; $(PICTURE) -version; $(EQUIVALENCE) --version

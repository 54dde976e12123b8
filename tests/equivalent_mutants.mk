# Proofs of the surviving mutants
# The mutant check of signoff/barbet_hdc.toml leaves two control mutants
# alive (104 and 109), and a second draw of release 1.2's ECO configuration
# (--seed 2) left one more, named s2_19 here. make prove-mutants proves with
# SymbiYosys that none changes what the block does, and make
# test-prove-mutants sees each proof fail on a copy with a real fault. Each
# mutant is applied by a patch to a copy of rtl/ in MUTANT_BUILD. Both
# targets stay out of CI, because the proof of mutant 104 alone takes over
# 15 minutes.

MUTANT_BUILD ?= build/mutants
MUTANT_HARNESS := tests/equivalent_mutants
MUTANT_SBY ?= sby

# Longest run of one task, after which it counts as failed
MUTANT_TIMEOUT_S ?= 3600

.PHONY: mutant-copies mutant-task prove-mutants test-prove-mutants

# Copy the RTL and apply patches to the copy
# $(call mutant_copy,FOLDER,PATCHES) writes FOLDER/rtl. Each patch is tried
# first, and the copy is removed when one does not apply exactly.
define mutant_copy
	@echo "mutants: copying rtl to $(1)/rtl"
	@rm -rf $(1)/rtl
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@rm -f $(1)/rtl/patched.stamp
	@for patch in $(2); do \
	  echo "mutants: applying $$patch"; \
	  { patch -p1 -d $(1) --dry-run --forward --batch --fuzz=0 < $$patch \
	    && patch -p1 -d $(1) --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch; } \
	    > $(1)/patch.log 2>&1 \
	    || { sed 's/^/    /' $(1)/patch.log; rm -rf $(1)/rtl; \
	         echo "mutants: FAIL $$patch does not apply to rtl"; exit 1; }; \
	done
	@touch $(1)/rtl/patched.stamp
endef

MUTANT_104 := $(MUTANT_BUILD)/104/rtl/patched.stamp
MUTANT_104_BAD := $(MUTANT_BUILD)/104_bad/rtl/patched.stamp
MUTANT_109 := $(MUTANT_BUILD)/109/rtl/patched.stamp
MUTANT_109_BAD := $(MUTANT_BUILD)/109_bad/rtl/patched.stamp
MUTANT_S2_19 := $(MUTANT_BUILD)/s2_19/rtl/patched.stamp
MUTANT_S2_19_BAD := $(MUTANT_BUILD)/s2_19_bad/rtl/patched.stamp

mutant-copies: $(MUTANT_104) $(MUTANT_104_BAD) $(MUTANT_109) $(MUTANT_109_BAD) $(MUTANT_S2_19) $(MUTANT_S2_19_BAD)

$(MUTANT_104): $(RTL_FILES) tests/cases/mutant_104.patch
	$(call mutant_copy,$(MUTANT_BUILD)/104,tests/cases/mutant_104.patch)

$(MUTANT_104_BAD): $(RTL_FILES) tests/cases/mutant_104.patch tests/cases/mutant_104_bad.patch
	$(call mutant_copy,$(MUTANT_BUILD)/104_bad,tests/cases/mutant_104.patch tests/cases/mutant_104_bad.patch)

$(MUTANT_109): $(RTL_FILES) tests/cases/mutant_109.patch
	$(call mutant_copy,$(MUTANT_BUILD)/109,tests/cases/mutant_109.patch)

$(MUTANT_109_BAD): $(RTL_FILES) tests/cases/mutant_109_bad.patch
	$(call mutant_copy,$(MUTANT_BUILD)/109_bad,tests/cases/mutant_109_bad.patch)

$(MUTANT_S2_19): $(RTL_FILES) tests/cases/mutant_s2_19.patch
	$(call mutant_copy,$(MUTANT_BUILD)/s2_19,tests/cases/mutant_s2_19.patch)

$(MUTANT_S2_19_BAD): $(RTL_FILES) tests/cases/mutant_s2_19.patch tests/cases/mutant_s2_19_bad.patch
	$(call mutant_copy,$(MUTANT_BUILD)/s2_19_bad,tests/cases/mutant_s2_19.patch tests/cases/mutant_s2_19_bad.patch)

# Run one task of a proof and judge its end
# $(call mutant_task,SBY_FILE,TASK,EXPECTED,RUN) passes when the task ends in
# EXPECTED (PASS or FAIL), with its work in MUTANT_BUILD/RUN. SymbiYosys ends
# a proof that it cannot decide as UNKNOWN, and a task past MUTANT_TIMEOUT_S
# is stopped with no verdict, so both fail here, as does a task that does not
# run.
define mutant_task
	@mkdir -p $(MUTANT_BUILD)
	@echo "mutants: running $(2) of $(notdir $(1))"
	@start=$$(date +%s); \
	log=$(MUTANT_BUILD)/$(4).log; \
	MUTANT_RTL=$(abspath rtl) MUTANT_BUILD=$(abspath $(MUTANT_BUILD)) MUTANT_HARNESS=$(abspath $(MUTANT_HARNESS)) \
	  timeout $(MUTANT_TIMEOUT_S) $(MUTANT_SBY) -f -d $(MUTANT_BUILD)/$(4) $(1) $(2) > $$log 2>&1; \
	status=$$?; \
	done_line=$$(grep -h 'DONE (' $$log | tail -n 1 | sed 's/.*DONE (/DONE (/'); \
	echo "mutants: $(2) of $(notdir $(1)) ended $${done_line:-with no verdict} after $$(( $$(date +%s) - start )) s (sby exit $$status)"; \
	grep -h 'summary: ' $$log | grep -v 'Elapsed' | sed 's/.*summary: /mutants:   /'; \
	case "$(3)" in \
	  PASS) test $$status -eq 0 && test "$$done_line" = "DONE (PASS, rc=0)" ;; \
	  FAIL) test $$status -eq 2 && test "$$done_line" = "DONE (FAIL, rc=2)" && grep -q 'failed assertion' $$log ;; \
	  *) false ;; \
	esac || { echo "mutants: FAIL $(2) of $(notdir $(1)) should end in $(3), log in $$log"; exit 1; }
endef

# Tasks that must pass and tasks that must fail, each as FILE:TASK
# Give a shorter list to run one mutant alone, for example
# MUTANT_PROOFS='mutant_s2_19.sby:cover mutant_s2_19.sby:prove'.
MUTANT_PROOFS ?= mutant_109.sby:cover mutant_109.sby:prove mutant_109.sby:prove_z3 \
  mutant_s2_19.sby:cover mutant_s2_19.sby:prove mutant_104.sby:prove
MUTANT_BAD_PROOFS ?= mutant_109.sby:bad mutant_s2_19.sby:bad mutant_104.sby:bad

# Run each task of a list and count those that do not end as expected
# $(call mutant_tasks,LIST,EXPECTED) fails on an empty list too.
define mutant_tasks
	@start=$$(date +%s); failed=0; count=0; \
	for proof in $(1); do \
	  count=$$((count + 1)); \
	  $(MAKE) --no-print-directory mutant-task MUTANT_FILE=$(MUTANT_HARNESS)/$${proof%%:*} MUTANT_TASK=$${proof#*:} \
	    MUTANT_EXPECTED=$(2) || failed=$$((failed + 1)); \
	done; \
	echo "mutants: $$(( $$(date +%s) - start )) s in all, $$failed of $$count tasks did not end in $(2)"; \
	test $$count -gt 0 && test $$failed -eq 0
endef

# Prove every survivor
# The plane harness holds a copy of the context store's issue rule, so the
# proof stops when the rule in the RTL is no longer the copied line.
MUTANT_ISSUE_RULE := assign issue = run && !write_phase && pick_valid && !slot_take;

prove-mutants: $(RTL_FILES) $(MUTANT_104) $(MUTANT_S2_19)
	@command -v $(MUTANT_SBY) > /dev/null || { echo "mutants: $(MUTANT_SBY) not found"; exit 1; }
	@for file in rtl/hdc_ctx_store.sv $(MUTANT_HARNESS)/plane_harness.sv; do \
	  grep -qF '$(MUTANT_ISSUE_RULE)' $$file \
	    || { echo "mutants: FAIL $$file lacks the issue rule '$(MUTANT_ISSUE_RULE)'"; exit 1; }; \
	done
	$(call mutant_tasks,$(MUTANT_PROOFS),PASS)

# See each proof fail on a real fault, and the judge fail what is not a pass
# The bad copy of mutant 104 also drops the reset of request_toggle, the bad
# copy for mutant 109 lets the resequencer issue a cell before the plane has
# stored it, and the bad copy of mutant s2_19 lets ready_idle ignore a queued
# row on both sides of its miter. The plane proof without its lemmas ends
# undecided, and the proof of mutant 104 cannot end within 30 s.
test-prove-mutants: $(RTL_FILES) $(MUTANT_104) $(MUTANT_104_BAD) $(MUTANT_109_BAD) $(MUTANT_S2_19_BAD)
	@command -v $(MUTANT_SBY) > /dev/null || { echo "mutants: $(MUTANT_SBY) not found"; exit 1; }
	$(call mutant_tasks,$(MUTANT_BAD_PROOFS),FAIL)
	@echo "mutants: every proof failed on its bad copy as it should"
	@echo "mutants: a proof left undecided must fail"
	@$(MAKE) --no-print-directory mutant-task MUTANT_FILE=$(MUTANT_HARNESS)/mutant_109.sby MUTANT_TASK=no_lemmas \
	  MUTANT_EXPECTED=PASS > $(MUTANT_BUILD)/undecided.log 2>&1; \
	status=$$?; grep '^mutants: ' $(MUTANT_BUILD)/undecided.log | head -n 3 | sed 's/^mutants:/    /'; \
	test $$status -ne 0 && grep -q 'ended DONE (UNKNOWN' $(MUTANT_BUILD)/undecided.log \
	  || { echo "mutants: the undecided proof was not failed, log in $(MUTANT_BUILD)/undecided.log"; exit 1; }
	@echo "mutants: a proof stopped by the time limit must fail"
	@$(MAKE) --no-print-directory mutant-task MUTANT_FILE=$(MUTANT_HARNESS)/mutant_104.sby MUTANT_TASK=prove \
	  MUTANT_RUN=mutant_104_time_limit MUTANT_TIMEOUT_S=30 MUTANT_EXPECTED=PASS > $(MUTANT_BUILD)/time_limit.log 2>&1; \
	status=$$?; grep '^mutants: ' $(MUTANT_BUILD)/time_limit.log | head -n 2 | sed 's/^mutants:/    /'; \
	test $$status -ne 0 && grep -q 'ended with no verdict after .* (sby exit 124)' $(MUTANT_BUILD)/time_limit.log \
	  || { echo "mutants: the stopped proof was not failed, log in $(MUTANT_BUILD)/time_limit.log"; exit 1; }
	@echo "mutants: the undecided and the stopped proof both failed as they should"

# One task, for the targets above: make mutant-task MUTANT_FILE=F MUTANT_TASK=T MUTANT_EXPECTED=PASS
MUTANT_RUN ?= $(basename $(notdir $(MUTANT_FILE)))_$(MUTANT_TASK)

mutant-task:
	$(call mutant_task,$(MUTANT_FILE),$(MUTANT_TASK),$(MUTANT_EXPECTED),$(MUTANT_RUN))

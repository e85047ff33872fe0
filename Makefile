# ============================================================================
# Makefile  Build, check and hand-off targets of Dolorest-SPM
# ============================================================================
SHELL            := /bin/bash
export TMPDIR    := /tmp
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD            := build

include flow/spm_group/flow.mk
include flow/spm/flow.mk
include flow/checks.mk
include flow/handoff.mk
include tests/netlist/netlist.mk

.PHONY: ci function function-group top-early signoff signoff-group signoff-group-build signoff-top \
        power-shift-group power-shift-top model clean

# ============================================================================
# Continuous integration
# ============================================================================
CI_STEPS := function function-group group-check group-check-fails group-early top-early

# Each step runs in turn, and the count of steps closes the output.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: step $$step failed"; failed=$$((failed + 1)); break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	signoff run signoff/spm.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-spm

function-group:
	signoff run signoff/spm_group.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/ci-spm_group

# The top is not placed in CI, so its constraints are judged on its netlist
top-early: group-views spm-synth
	signoff run signoff/spm.toml --early $(SPM_TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/early-spm

# ============================================================================
# Sign-off (outside CI)
# ============================================================================
# Both levels to GDS, the sign-off command's full run at each level, and the
# project's own checks, each with the bad input it must fail on. Every step
# runs, so that every miss is known, and the count of steps closes the
# output. The group's routing alone takes about 35 minutes on 4 threads.
SIGNOFF_STEPS := signoff-group signoff-top power-shift-group power-shift-top antenna-check antenna-check-fails \
                 targets-check targets-check-fails hold-share hold-share-fails \
                 clock-tree clock-tree-fails flat-timing flat-timing-fails \
                 scan-enable-timing-group scan-enable-timing scan-enable-timing-fails joined-ir joined-ir-fails \
                 scan-shift-group scan-shift-group-fails scan-shift scan-shift-fails \
                 bist-netlist bist-netlist-fails reset-four-state reset-four-state-fails \
                 reply-lanes reply-lanes-fails handoff-lef-check-fails

# One make signoff ran 5 h 39 min with its steps in turn (r50). The steps
# now run in three waves, each once the one before has ended, the steps of
# a wave side by side: the group's sign-off run beside the top's build;
# the top's sign-off run beside the steps that read only the final layouts
# and netlists; then every other step, SIGNOFF_JOBS at a time. The group is
# built first, alone, since the top reads its final views from synthesis
# on; should that build fail, the steps run in turn. Each step's output is
# kept in $(SIGNOFF_LOGS) and printed once its wave has ended.
SIGNOFF_WAVE_1 := signoff-group
SIGNOFF_WAVE_2 := signoff-top antenna-check power-shift-group scan-shift-group scan-shift-group-fails \
                  scan-shift scan-shift-fails bist-netlist bist-netlist-fails reset-four-state \
                  reset-four-state-fails reply-lanes
SIGNOFF_WAVE_3 := $(filter-out $(SIGNOFF_WAVE_1) $(SIGNOFF_WAVE_2),$(SIGNOFF_STEPS))
SIGNOFF_BUILD_GROUP := signoff-group-build
SIGNOFF_BUILD_TOP   := spm-eco
SIGNOFF_JOBS        ?= 4
SIGNOFF_LOGS        := $(BUILD)/signoff/steps

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SIGNOFF_BUILD_GROUP); then \
	  n=0; \
	  for wave in "$(SIGNOFF_WAVE_1) $(SIGNOFF_BUILD_TOP)" "$(SIGNOFF_WAVE_2)" "$(SIGNOFF_WAVE_3)"; do \
	    n=$$((n + 1)); jobs=$$(echo $$wave | wc -w); \
	    if [ $$n -eq 3 ]; then jobs=$(SIGNOFF_JOBS); fi; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $$jobs $$(printf 'signoff-step/%s ' $$wave); \
	    for step in $$wave; do echo "==== $$step"; cat $(SIGNOFF_LOGS)/$$step.log; done; \
	  done; \
	else \
	  echo "signoff: the group's build failed; the steps run in turn"; \
	  for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-step/$$step; cat $(SIGNOFF_LOGS)/$$step.log; \
	  done; \
	fi; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else echo "signoff: step $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One step, its output and exit status kept; a step's own make runs its
# recipes in turn.
signoff-step/%:
	@start=$$(date +%s); \
	$(MAKE) -j 1 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $* > $(SIGNOFF_LOGS)/$*.log 2>&1; status=$$?; \
	echo "signoff: step $* ended with status $$status after $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_LOGS)/$*.log; \
	echo $$status > $(SIGNOFF_LOGS)/$*.status

signoff-group-build: group-finish
	$(MAKE) --no-print-directory group-eco group-views-final

signoff-group: signoff-group-build
	signoff run signoff/spm_group.toml -j 4 --out $(BUILD)/signoff/spm_group

signoff-top: spm-eco
	signoff run signoff/spm.toml -j 4 --out $(BUILD)/signoff/spm

# Power and IR drop with the scan-shift workload, on the final layouts
power-shift-group:
	signoff run signoff/spm_group_shift.toml --only power,ir -j 4 --out $(BUILD)/signoff/spm_group-shift

power-shift-top:
	signoff run signoff/spm.toml --only power,ir -D variant=-shift -D mode=shift -D test=shift -j 4 \
	  --out $(BUILD)/signoff/spm-shift

# ============================================================================
# Protocol models (outside CI)
# ============================================================================
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)/*

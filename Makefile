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

.PHONY: ci function function-group top-early signoff signoff-group signoff-top power-shift-group \
        power-shift-top model clean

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

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "signoff: step $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-group: group-finish
	$(MAKE) --no-print-directory group-eco group-views-final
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

# ============================================================================
# checks.mk  Flat timing, hold buffer, clock tree and target checks
# ============================================================================
# Each check reads a level's final database or its full sign-off run, which
# make signoff builds, and fails where one is missing.
BUILD            ?= build
CHECKS           := $(BUILD)/checks
CHECK_THREADS    := 2
GROUP_SIGNOFF    ?= $(BUILD)/signoff/spm_group
TOP_SIGNOFF      ?= $(BUILD)/signoff/spm
FLAT_MODES       := func shift capture bist
FLAT_CORNERS     := slow fast
CLOCK_MODES      := func capture

# Final databases as the sign-off configurations name them
files_entry       = $(shell sed -n '/^\[files\]/,/^\[/s/^$(2) *= *"\(.*\)"/\1/p' $(1))
GROUP_FINAL_ODB  := $(call files_entry,signoff/spm_group.toml,odb)
TOP_FINAL_ODB    := $(call files_entry,signoff/spm.toml,odb)
# Every ECO round beside a final database that had finished when it was
# written (a later round is not in it)
eco_rounds        = $(sort $(foreach round,$(wildcard $(dir $(patsubst %/,%,$(dir $(1))))eco*/), \
                      $(if $(shell test -e $(round)6_final.odb && ! test $(round)6_final.odb -nt $(1) && echo in),$(round))))

# Databases that the flow saves after each step from placement on, in flow
# order: $(1) final database, $(2) the stages of an ECO round. The final
# database itself is left out.
BASE_PASSES       := 3_place 4_cts 5_1_grt 5_route 6_final
GROUP_ECO_PASSES  := 6_1_fill 6_final
TOP_ECO_PASSES    := eco_func eco_capture eco_shift 4_cts 5_1_grt 5_route 6_1_fill 6_final
# Saved only by a round that routes the repaired top again from a new
# global route, not by one that routes the changed nets alone
TOP_ECO_ROUTING   := 4_cts 5_1_grt 5_route
round_passes      = $(foreach stage,$(2),$(if $(filter $(stage),$(TOP_ECO_ROUTING)), \
                      $(wildcard $(1)$(stage).odb),$(1)$(stage).odb))
hold_passes       = $(filter-out $(1),$(foreach stage,$(BASE_PASSES),$(dir $(patsubst %/,%,$(dir $(1))))base/$(stage).odb) \
                      $(foreach round,$(call eco_rounds,$(1)),$(call round_passes,$(round),$(2))))
GROUP_PASSES      = $(call hold_passes,$(GROUP_FINAL_ODB),$(GROUP_ECO_PASSES))
TOP_PASSES        = $(call hold_passes,$(TOP_FINAL_ODB),$(TOP_ECO_PASSES))

# The chains are stitched at placement, and an ECO keeps them.
GROUP_SCAN_CHAINS ?= $(BUILD)/spm_group/results/ihp-sg13g2/spm_group/base/scan_chains.txt
TOP_SCAN_CHAINS   ?= $(BUILD)/spm/results/ihp-sg13g2/spm/base/scan_chains.txt

GROUP_FLAT_ENV = GROUP_RUN=$(GROUP_SIGNOFF) GROUP_ODB=$(GROUP_FINAL_ODB)
TOP_FLAT_ENV   = $(GROUP_FLAT_ENV) TOP_RUN=$(TOP_SIGNOFF) TOP_ODB=$(TOP_FINAL_ODB)

.PHONY: flat-timing flat-timing-group flat-timing-fails scan-enable-timing scan-enable-timing-group \
        scan-enable-timing-fails joined-ir joined-ir-fails hold-share hold-share-group hold-share-top \
        hold-share-fails clock-tree clock-tree-group clock-tree-top clock-tree-fails targets-check \
        targets-check-group targets-check-top targets-check-fails

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for each mode and corner: $(1) output folder, $(2)
# environment, $(3) modes, $(4) script. A session passes only with its own
# verdict line and a clean exit.
define sta_sessions
	@passed=0; failed=0; \
	for mode in $(3); do for corner in $(FLAT_CORNERS); do \
	  out=$(1)/$$mode/$$corner; mkdir -p $$out; \
	  env $(2) PROJECT_ROOT=$(CURDIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$out \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit $(4) > $$out/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )' $$out/check.log || echo "FAIL no verdict in $$out/check.log"; \
	  if [ $$status -eq 0 ] && grep -q 'passed, 0 failed$$' $$out/check.log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; \
	echo "$(notdir $(1)): $$passed sessions passed, $$failed failed"; \
	test $$failed -eq 0
endef

# One openroad session for a level: $(1) log, $(2) environment, $(3) script
define odb_session
	@mkdir -p $(dir $(1)); \
	env $(2) openroad -no_splash -threads 1 -exit $(3) > $(1) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)|passed,' $(1) || echo "FAIL no verdict in $(1)"; \
	test $$status -eq 0 && grep -q 'passed, 0 failed$$' $(1)
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both levels, every mode at slow and fast, with the top's mode constraints
flat-timing:
	$(call sta_sessions,$(CHECKS)/flat_timing,$(TOP_FLAT_ENV),$(FLAT_MODES),scripts/flat_timing.tcl)

# The group alone on its own mode constraints
flat-timing-group:
	$(call sta_sessions,$(CHECKS)/flat_timing_group,$(GROUP_FLAT_ENV),$(FLAT_MODES),scripts/flat_timing.tcl)

# Ten nets missing from the fast corner's parasitics, and hold held to 0.1 ns
flat-timing-fails:
	@mkdir -p $(CHECKS)/bad
	GROUP_RUN=$(GROUP_SIGNOFF) BAD_RUN=$(CHECKS)/bad/group_run CORNER=fast_1p32V_m40C \
	  openroad -no_splash -threads 1 -exit tests/cases/bad_parasitics.tcl > $(CHECKS)/bad/parasitics.log 2>&1
	@env GROUP_RUN=$(CHECKS)/bad/group_run HOLD_MARGIN_NS=0.1 PROJECT_ROOT=$(CURDIR) FLAT_MODE=shift \
	  FLAT_CORNER=fast FLAT_OUT=$(CHECKS)/bad/flat_timing \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(CHECKS)/bad/flat_timing.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/flat_timing.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL shift/fast parasitics' $(CHECKS)/bad/flat_timing.log && \
	  grep -q '^FAIL shift/fast hold' $(CHECKS)/bad/flat_timing.log && \
	  echo "flat timing failed on the bad parasitics and the tightened hold limit as it must"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The change of test_scan_en, which every mode holds constant, against the
# test clock generator's half cycle and the four-cycle pulse gap, at slow
# and fast
scan-enable-timing:
	$(call sta_sessions,$(CHECKS)/scan_enable,$(TOP_FLAT_ENV),scan_enable,scripts/scan_enable_timing.tcl)

scan-enable-timing-group:
	$(call sta_sessions,$(CHECKS)/scan_enable_group,$(GROUP_FLAT_ENV),scan_enable,scripts/scan_enable_timing.tcl)

# A generator without the gap, where the enable gets one cycle, and a
# tester that changes the pin 2 ns after the next rising edge of test_clk
scan-enable-timing-fails:
	@mkdir -p $(CHECKS)/bad
	@env $(GROUP_FLAT_ENV) SCAN_ENABLE_CYCLES=1 PROJECT_ROOT=$(CURDIR) FLAT_CORNER=slow \
	  FLAT_OUT=$(CHECKS)/bad/scan_enable \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_enable_timing.tcl > $(CHECKS)/bad/scan_enable.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/scan_enable.log; \
	  test $$status -ne 0 && grep -q '^FAIL scan_enable/slow setup' $(CHECKS)/bad/scan_enable.log && \
	  echo "scan enable timing failed on the one-cycle gap as it must"
	@env $(TOP_FLAT_ENV) SCAN_ENABLE_INPUT_NS=7.0 PROJECT_ROOT=$(CURDIR) FLAT_CORNER=slow \
	  FLAT_OUT=$(CHECKS)/bad/scan_enable_late \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_enable_timing.tcl > $(CHECKS)/bad/scan_enable_late.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/scan_enable_late.log; \
	  test $$status -ne 0 && grep -q '^FAIL scan_enable/slow generator_setup' $(CHECKS)/bad/scan_enable_late.log && \
	  grep -q '^PASS scan_enable/slow setup' $(CHECKS)/bad/scan_enable_late.log && \
	  echo "scan enable timing failed on the late change at the generator as it must"

# ----------------------------------------------------------------------------
# Joined IR drop
# ----------------------------------------------------------------------------
# Both levels' worst drops added, for each workload
joined-ir:
	python3 scripts/joined_ir.py

# The group's runs in place of the top's, held to 0.1%
joined-ir-fails:
	@mkdir -p $(CHECKS)/bad
	@TOP_RUN=$(GROUP_SIGNOFF) TOP_SHIFT_RUN=$(GROUP_SIGNOFF)-shift JOINED_IR_LIMIT_PCT=0.1 \
	  python3 scripts/joined_ir.py > $(CHECKS)/bad/joined_ir.log 2>&1; \
	  status=$$?; cat $(CHECKS)/bad/joined_ir.log; \
	  test $$status -ne 0 && grep -q '^FAIL joined_ir func' $(CHECKS)/bad/joined_ir.log && \
	  echo "joined IR drop failed on the tightened limit as it must"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
hold-share:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-share-group || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-share-top || status=1; \
	exit $$status

hold-share-group:
	$(call odb_session,$(CHECKS)/hold_share/spm_group.log,LEVEL=spm_group LEVEL_ODB=$(GROUP_FINAL_ODB) \
	  LEVEL_PASSES="$(GROUP_PASSES)",scripts/hold_share.tcl)

hold-share-top:
	$(call odb_session,$(CHECKS)/hold_share/spm.log,LEVEL=spm LEVEL_ODB=$(TOP_FINAL_ODB) \
	  LEVEL_PASSES="$(TOP_PASSES)",scripts/hold_share.tcl)

# The group's share held to 0.5%, one hold buffer taken out of a copy of its
# final database, and global routing's database missing
hold-share-fails:
	@mkdir -p $(CHECKS)/bad
	LEVEL_ODB=$(GROUP_FINAL_ODB) BAD_ODB=$(CHECKS)/bad/hold_share.odb \
	  openroad -no_splash -threads 1 -exit tests/cases/bad_hold_buffer.tcl > $(CHECKS)/bad/hold_share_mutate.log 2>&1
	@env LEVEL=spm_group LEVEL_ODB=$(CHECKS)/bad/hold_share.odb HOLD_SHARE_LIMIT=0.5 \
	  LEVEL_PASSES="$(patsubst %/base/5_1_grt.odb,$(CHECKS)/bad/5_1_grt.odb,$(GROUP_PASSES))" \
	  openroad -no_splash -threads 1 -exit scripts/hold_share.tcl > $(CHECKS)/bad/hold_share.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/hold_share.log; \
	  test $$status -ne 0 && grep -q '^FAIL spm_group hold_share' $(CHECKS)/bad/hold_share.log && \
	  grep -q '^FAIL spm_group pass bad/5_1_grt' $(CHECKS)/bad/hold_share.log && \
	  grep -q '^FAIL spm_group hold_final' $(CHECKS)/bad/hold_share.log && \
	  grep -q '^FAIL spm_group hold_count' $(CHECKS)/bad/hold_share.log && \
	  echo "hold share failed on the tightened limit, the missing buffer and the missing pass as it must"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
clock-tree:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-group || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree-top || status=1; \
	exit $$status

clock-tree-group:
	$(call sta_sessions,$(CHECKS)/clock_tree_group,$(GROUP_FLAT_ENV),$(CLOCK_MODES),scripts/clock_tree_report.tcl)

# Flat, so that the group pins are seen from both sides
clock-tree-top:
	$(call sta_sessions,$(CHECKS)/clock_tree,$(TOP_FLAT_ENV),$(CLOCK_MODES),scripts/clock_tree_report.tcl)

# The group's pin registers held within 0.1 ns of their mean
clock-tree-fails:
	@mkdir -p $(CHECKS)/bad
	@env $(GROUP_FLAT_ENV) PIN_SKEW_NS=0.1 PROJECT_ROOT=$(CURDIR) FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_OUT=$(CHECKS)/bad/clock_tree \
	  sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_tree_report.tcl > $(CHECKS)/bad/clock_tree.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/clock_tree.log; \
	  test $$status -ne 0 && grep -q '^FAIL func/slow pins spm_group' $(CHECKS)/bad/clock_tree.log && \
	  echo "clock tree report failed on the tightened skew limit as it must"

# ----------------------------------------------------------------------------
# Utilization and scan targets
# ----------------------------------------------------------------------------
targets-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-check-group || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-check-top || status=1; \
	exit $$status

targets-check-group:
	$(call odb_session,$(CHECKS)/targets/spm_group.log,LEVEL=spm_group LEVEL_ODB=$(GROUP_FINAL_ODB) \
	  SCAN_CHAINS=$(GROUP_SCAN_CHAINS),scripts/check_targets.tcl)

targets-check-top:
	$(call odb_session,$(CHECKS)/targets/spm.log,LEVEL=spm LEVEL_ODB=$(TOP_FINAL_ODB) \
	  SCAN_CHAINS=$(TOP_SCAN_CHAINS),scripts/check_targets.tcl)

# A chain ending on the reset synchronizer's first stage, and extra cells
targets-check-fails:
	@mkdir -p $(CHECKS)/bad
	LEVEL_ODB=$(GROUP_FINAL_ODB) SCAN_CHAINS=$(GROUP_SCAN_CHAINS) BAD_ODB=$(CHECKS)/bad/targets.odb \
	  openroad -no_splash -threads 1 -exit tests/cases/bad_targets.tcl > $(CHECKS)/bad/targets_mutate.log 2>&1
	@env LEVEL=spm_group LEVEL_ODB=$(CHECKS)/bad/targets.odb SCAN_CHAINS=$(GROUP_SCAN_CHAINS) \
	  openroad -no_splash -threads 1 -exit scripts/check_targets.tcl > $(CHECKS)/bad/targets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/targets.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL utilization' $(CHECKS)/bad/targets.log && \
	  grep -q '^FAIL scan_chains' $(CHECKS)/bad/targets.log && \
	  grep -q '^FAIL chain_ends' $(CHECKS)/bad/targets.log && \
	  echo "target check failed on the bad chain end and the extra cells as it must"

# ----------------------------------------------------------------------------
# Band lanes at global route
# ----------------------------------------------------------------------------
# Span and slew of every lane at the group pins against the band's repeater
# pitch and the max transition (Design Specification, Section 6.8), on the
# top's global route before detailed routing.
TOP_GRT_ODB := $(BUILD)/spm/results/ihp-sg13g2/spm/base/5_1_grt.odb

.PHONY: reply-lanes reply-lanes-fails
reply-lanes:
	@test -e $(TOP_GRT_ODB) || { echo "FAIL no global-routed top at $(TOP_GRT_ODB)"; exit 1; }
	@mkdir -p $(CHECKS); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spm-reply-lanes \
	  SPM_LANES_ODB=$(abspath $(TOP_GRT_ODB)) SPM_LANES_STEM=5_1_reply_lanes > $(CHECKS)/reply_lanes.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/reply_lanes.log || echo "FAIL no verdict in $(CHECKS)/reply_lanes.log"; \
	  test $$status -eq 0 && test $$(grep -c '^PASS' $(CHECKS)/reply_lanes.log) -eq 2

# The same top with its band repeaters taken out
reply-lanes-fails:
	@mkdir -p $(CHECKS)/bad
	LANES_GOOD_ODB=$(TOP_GRT_ODB) LANES_BAD_ODB=$(CHECKS)/bad/lanes.odb \
	  openroad -no_splash -threads 1 -exit tests/cases/bad_lanes.tcl > $(CHECKS)/bad/lanes_mutate.log 2>&1
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spm-reply-lanes \
	  SPM_LANES_ODB=$(abspath $(CHECKS)/bad/lanes.odb) SPM_LANES_STEM=bad_reply_lanes > $(CHECKS)/bad/lanes.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/lanes.log; \
	  test $$status -ne 0 && grep -q '^FAIL repeater pitch' $(CHECKS)/bad/lanes.log && \
	  echo "lane check failed on the top without its band repeaters as it must"

# ----------------------------------------------------------------------------
# Hand-off figures
# ----------------------------------------------------------------------------
# Figures of the Integration Notes and the Scan Description, read from the
# build's final databases, sign-off runs and check logs (outside make signoff)
.PHONY: handoff-figures
handoff-figures:
	@mkdir -p $(CHECKS)
	@python3 scripts/handoff_figures.py $(BUILD) | tee $(CHECKS)/handoff_figures.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Antennas in the GDS
# ----------------------------------------------------------------------------
# The kit's antenna deck, changed so that a driver or a diode protects a gate
# only from the layer on which it joins the gate's net, and with the limit
# of a net without a diode throughout. The abstracts that sign-off's antenna
# check reads hide the wire inside the groups and the SRAMs, which this run
# sees in the GDS. A ratio up to 220 is accepted under this reading, as in
# the sign-off command's notes for the kit; every marker is listed.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK      := $(CHECKS)/antenna/strict.drc
ANTENNA_MAX_RATIO := 220
GROUP_FINAL_GDS   := $(call files_entry,signoff/spm_group.toml,gds)
TOP_FINAL_GDS     := $(call files_entry,signoff/spm.toml,gds)

.PHONY: antenna-check antenna-check-group antenna-check-top antenna-check-layout antenna-check-fails

$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@test $$(grep -c -e "'has_diode', 0" -e '"d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area' $@.new) -eq 3 || \
	  { echo "FAIL the kit's antenna deck no longer takes the strict reading's edits"; exit 1; }
	mv $@.new $@

# $(1) GDS, $(2) top cell, $(3) name
define antenna_run
	@mkdir -p $(CHECKS)/antenna
	@test -s $(1) || { echo "FAIL antenna_$(3): no GDS at $(1)"; exit 1; }
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(CHECKS)/antenna/$(3).lyrdb) > $(CHECKS)/antenna/$(3).log 2>&1 || \
	  { echo "FAIL antenna_$(3): the deck stopped, see $(CHECKS)/antenna/$(3).log"; exit 1; }
	python3 scripts/antenna_report.py $(CHECKS)/antenna/$(3).lyrdb $(3) $(ANTENNA_MAX_RATIO) \
	  | tee $(CHECKS)/antenna/$(3).txt; exit $${PIPESTATUS[0]}
endef

antenna-check:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-check-group || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-check-top || status=1; \
	exit $$status

antenna-check-group: $(ANTENNA_DECK)
	$(call antenna_run,$(GROUP_FINAL_GDS),spm_group,spm_group)

antenna-check-top: $(ANTENNA_DECK)
	$(call antenna_run,$(TOP_FINAL_GDS),spm,spm)

antenna-check-layout: $(ANTENNA_DECK)
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_NAME))

# An inverter whose input carries a bare Metal1 plate
antenna-check-fails: $(ANTENNA_DECK)
	@mkdir -p $(CHECKS)/bad
	$(PYTHON_EXE) tests/cases/bad_antenna.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(CHECKS)/bad/antenna.gds
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-check-layout \
	  ANTENNA_GDS=$(CHECKS)/bad/antenna.gds ANTENNA_TOP=bad_antenna ANTENNA_NAME=bad > $(CHECKS)/bad/antenna.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/antenna.log; \
	  test $$status -ne 0 && grep -q '^FAIL antenna_bad: [1-9][0-9]* markers over' $(CHECKS)/bad/antenna.log && \
	  echo "antenna check failed on the bad layout as it must"

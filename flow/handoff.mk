# ============================================================================
# handoff.mk  Hand-off views of both levels into build/handoff
# ============================================================================
# Every view comes from the final database that a level's sign-off
# configuration names, and from the sign-off run of exactly that database.
HANDOFF           := $(BUILD)/handoff
HANDOFF_THREADS   := 4
HANDOFF_CORNERS   := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
HANDOFF_SRAM      := RM_IHPSG13_1P_512x32_c2_bm_bist

GROUP_FINAL_GDS   := $(call files_entry,signoff/spm_group.toml,gds)
TOP_FINAL_GDS     := $(call files_entry,signoff/spm.toml,gds)
GROUP_FINAL_LEF   := $(dir $(GROUP_FINAL_ODB))spm_group.lef

# Modes as the sign-off configurations list them
toml_modes         = $(shell python3 -c 'import sys, tomllib; \
                       print(*[mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]])' $(1))
HANDOFF_MODES_spm_group  = $(call toml_modes,signoff/spm_group.toml)
HANDOFF_MODES_spm        = $(call toml_modes,signoff/spm.toml)

HANDOFF_RUN_spm_group   := $(GROUP_SIGNOFF)
HANDOFF_RUN_spm         := $(TOP_SIGNOFF)
HANDOFF_ODB_spm_group   := $(GROUP_FINAL_ODB)
HANDOFF_ODB_spm         := $(TOP_FINAL_ODB)

handoff_corner_names = $(foreach pair,$(HANDOFF_CORNERS),$(word 2,$(subst :, ,$(pair))))

HANDOFF_INPUTS = $(TOP_FINAL_ODB) $(TOP_FINAL_GDS) $(GROUP_FINAL_ODB) $(GROUP_FINAL_GDS) $(GROUP_FINAL_LEF) \
                 constraints/spm_group_views.sdc constraints/spm_func.sdc constraints/spm_shift.sdc \
                 $(foreach level,spm spm_group,$(HANDOFF_RUN_$(level))/report.json \
                   $(foreach corner,$(handoff_corner_names),$(HANDOFF_RUN_$(level))/parasitics/$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES_$(level)),$(addprefix $(HANDOFF_RUN_$(level))/timing/$(mode)/$(corner)/, \
                       effective.sdc sta.tcl))))

.PHONY: handoff handoff-inputs handoff-layout handoff-lef-check handoff-lef-check-fails handoff-models \
        handoff-copies handoff-manifest

handoff:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-inputs
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-layout
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-lef-check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-models
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-copies
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-manifest

# One manifest row: $(1) file in the hand-off folder, $(2) level, $(3) kind,
# $(4) mode, $(5) corner, $(6) source, $(7) step
handoff_row = echo "$(1),$(2),$(3),$(4),$(5),$(6),$(HANDOFF_RUN_$(2)),$$(sed -n 's/^ *"verdict": *"\([A-Z]*\)".*/\1/p' \
                $(HANDOFF_RUN_$(2))/report.json | head -1),$(HANDOFF_ODB_$(2))" >> $(HANDOFF)/logs/rows_$(7).csv

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A sign-off run must be of the final database itself: its report holds the
# database's checksum, or its parasitics belong to another layout.
handoff-inputs:
	@for setting in TOP_FINAL_ODB=$(TOP_FINAL_ODB) TOP_FINAL_GDS=$(TOP_FINAL_GDS) GROUP_FINAL_ODB=$(GROUP_FINAL_ODB) \
	                GROUP_FINAL_GDS=$(GROUP_FINAL_GDS) "spm modes=$(HANDOFF_MODES_spm)" \
	                "spm_group modes=$(HANDOFF_MODES_spm_group)"; do \
	  test -n "$${setting#*=}" || { echo "handoff: $${setting%%=*} is not set"; exit 1; }; \
	done
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0
	@for entry in $(TOP_FINAL_ODB):$(TOP_SIGNOFF) $(GROUP_FINAL_ODB):$(GROUP_SIGNOFF); do \
	  IFS=: read odb run <<< "$$entry"; \
	  sum=$$(sha256sum < $$odb | cut -d' ' -f1); \
	  grep -q "\"$$odb\": \"$$sum\"" $$run/report.json || { echo "handoff: $$run is no sign-off run of $$odb"; exit 1; }; \
	done
	@test $(GROUP_FINAL_LEF) -nt $(GROUP_FINAL_ODB) || \
	  { echo "handoff: $(GROUP_FINAL_LEF) is older than $(GROUP_FINAL_ODB) (make group-views-final)"; exit 1; }
	@echo "handoff: inputs present, sign-off runs of $(TOP_FINAL_ODB) and $(GROUP_FINAL_ODB)"

# ----------------------------------------------------------------------------
# Layout, abstracts and netlists
# ----------------------------------------------------------------------------
handoff-layout:
	rm -rf $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/verilog $(HANDOFF)/logs/rows_layout.csv
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/verilog $(HANDOFF)/logs

	cp $(TOP_FINAL_GDS) $(HANDOFF)/gds/spm.gds
	cp $(GROUP_FINAL_GDS) $(HANDOFF)/gds/spm_group.gds
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/gds/spm.gds spm spm_group=4 $(HANDOFF_SRAM)=8
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/gds/spm_group.gds spm_group $(HANDOFF_SRAM)=2

	env HANDOFF_ODB=$(TOP_FINAL_ODB) HANDOFF_VERILOG=$(HANDOFF)/verilog/spm.v \
	  HANDOFF_PG_VERILOG=$(HANDOFF)/verilog/spm.pg.v HANDOFF_LEF=$(HANDOFF)/lef/spm.lef \
	  openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_layout.tcl > $(HANDOFF)/logs/spm_layout.log 2>&1
	env HANDOFF_ODB=$(GROUP_FINAL_ODB) HANDOFF_VERILOG=$(HANDOFF)/verilog/spm_group.v \
	  HANDOFF_PG_VERILOG=$(HANDOFF)/verilog/spm_group.pg.v \
	  openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_layout.tcl > $(HANDOFF)/logs/spm_group_layout.log 2>&1
	cp $(GROUP_FINAL_LEF) $(HANDOFF)/lef/spm_group.lef

	@$(call handoff_row,gds/spm.gds,spm,gds,,,$(TOP_FINAL_GDS),layout)
	@$(call handoff_row,gds/spm_group.gds,spm_group,gds,,,$(GROUP_FINAL_GDS),layout)
	@$(call handoff_row,lef/spm.lef,spm,lef,,,$(TOP_FINAL_ODB),layout)
	@$(call handoff_row,lef/spm_group.lef,spm_group,lef,,,$(GROUP_FINAL_LEF),layout)
	@$(call handoff_row,verilog/spm.v,spm,verilog,,,$(TOP_FINAL_ODB),layout)
	@$(call handoff_row,verilog/spm.pg.v,spm,verilog_pg,,,$(TOP_FINAL_ODB),layout)
	@$(call handoff_row,verilog/spm_group.v,spm_group,verilog,,,$(GROUP_FINAL_ODB),layout)
	@$(call handoff_row,verilog/spm_group.pg.v,spm_group,verilog_pg,,,$(GROUP_FINAL_ODB),layout)

# ----------------------------------------------------------------------------
# Top abstract outline
# ----------------------------------------------------------------------------
# The chip places another block in the top's notch: no obstruction or pin of
# the top's abstract may reach into it, and the L must stay obstructed.
handoff-lef-check:
	$(call odb_session,$(HANDOFF)/logs/spm_lef_check.log,HANDOFF_ODB=$(TOP_FINAL_ODB) \
	  HANDOFF_LEF=$(HANDOFF)/lef/spm.lef,scripts/handoff_lef_check.tcl)

# The bounding-box abstract that write_abstract_lef leaves, with one APB pin
# also drawn inside the notch
handoff-lef-check-fails:
	@mkdir -p $(CHECKS)/bad
	HANDOFF_ODB=$(TOP_FINAL_ODB) BAD_LEF=$(CHECKS)/bad/spm_abstract.lef \
	  openroad -no_splash -threads 1 -exit tests/cases/bad_abstract.tcl > $(CHECKS)/bad/abstract_mutate.log 2>&1
	@env HANDOFF_ODB=$(TOP_FINAL_ODB) HANDOFF_LEF=$(CHECKS)/bad/spm_abstract.lef \
	  openroad -no_splash -threads 1 -exit scripts/handoff_lef_check.tcl > $(CHECKS)/bad/abstract.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(CHECKS)/bad/abstract.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL notch_obstructions' $(CHECKS)/bad/abstract.log && \
	  grep -q '^FAIL notch_pins' $(CHECKS)/bad/abstract.log && \
	  grep -q '^FAIL l_covered' $(CHECKS)/bad/abstract.log && \
	  echo "abstract check failed on the bounding-box obstructions, the notch pin and the missing outline as it must"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# One openroad session a corner, on the sign-off run's parasitics, with the
# Liberty files that the level's flow reads at that corner: $(1) level,
# $(2) mode, $(3) constraints, $(4) ORFS call of the level. A session passes
# only without a warning, since the tool merely warns of parasitics or
# constraints that do not match the database.
define handoff_models
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; libs=$${corner^^}_LIB_FILES; \
	  model=lib/$(1)_$(2)_$$corner.lib; spef=$(HANDOFF_RUN_$(1))/parasitics/$$name.spef; \
	  log=$(HANDOFF)/logs/$(1)_$(2)_$$corner.log; SECONDS=0; \
	  env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB_$(1)) \
	    HANDOFF_LIBS="$$($(4) print-$$libs | sed -n "s/^$$libs: //p")" HANDOFF_SPEF=$$spef HANDOFF_SDC=$(3) \
	    HANDOFF_OUT=$(HANDOFF)/$$model \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $$log 2>&1 && \
	    test -s $(HANDOFF)/$$model && ! grep -m3 -i -E '^\[?warning' $$log || \
	    { echo "handoff: $(1) $(2) $$corner failed, see $$log"; exit 1; }; \
	  echo "handoff: $$model in $$SECONDS s"; \
	  $(call handoff_row,$$model,$(1),liberty,$(2),$$name,$(HANDOFF_ODB_$(1)) $$spef $(3),models); \
	done
endef

handoff-models:
	rm -rf $(HANDOFF)/lib $(HANDOFF)/logs/rows_models.csv
	mkdir -p $(HANDOFF)/lib $(HANDOFF)/logs
	@$(call handoff_models,spm_group,func,constraints/spm_group_views.sdc,$(GROUP_ORFS))
	@$(call handoff_models,spm,func,constraints/spm_func.sdc,$(SPM_TOP_ORFS))
	@$(call handoff_models,spm,shift,constraints/spm_shift.sdc,$(SPM_TOP_ORFS))

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# As sign-off read them, each mode's constraints resolved at each corner:
# $(1) level. Sign-off writes the resolved constraints in its session's
# units, ns and fF, without a set_units line, and a reader takes the loads
# in the libraries' pF. The loads are converted on copy, and only where the
# session's units are the expected ones.
define handoff_copies
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; run=$(HANDOFF_RUN_$(1)); \
	  cp $$run/parasitics/$$name.spef $(HANDOFF)/spef/$(1)_$$corner.spef || exit 1; \
	  $(call handoff_row,spef/$(1)_$$corner.spef,$(1),spef,,$$name,$$run/parasitics/$$name.spef,copies); \
	  for mode in $(HANDOFF_MODES_$(1)); do \
	    timing=$$run/timing/$$mode/$$name; sdc=sdc/$(1)_$${mode}_$$corner.sdc; \
	    grep -q 'set_cmd_units -time ns -capacitance fF' $$timing/sta.tcl || \
	      { echo "handoff: $$timing/effective.sdc is not in ns and fF"; exit 1; }; \
	    awk -v title="# Sign-off constraints of $(1), mode $$mode, $$name, loads in pF" \
	      'NR == 1 { print title } $$1 == "set_load" { $$3 = sprintf("%.6f", $$3 / 1000) } { print }' \
	      $$timing/effective.sdc > $(HANDOFF)/$$sdc || exit 1; \
	    $(call handoff_row,$$sdc,$(1),sdc,$$mode,$$name,$$timing/effective.sdc,copies); \
	  done; \
	done
endef

handoff-copies:
	rm -rf $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs/rows_copies.csv
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	@$(call handoff_copies,spm)
	@$(call handoff_copies,spm_group)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# The manifest must list exactly the files of the hand-off folders, none of
# them empty.
handoff-manifest:
	commit=$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -modified); \
	{ echo "file,level,kind,mode,corner,source,signoff_run,signoff_verdict,final_odb,commit"; \
	  cat $(HANDOFF)/logs/rows_layout.csv $(HANDOFF)/logs/rows_models.csv $(HANDOFF)/logs/rows_copies.csv | \
	  sed "s/$$/,$$commit/"; } > $(HANDOFF)/MANIFEST.csv
	@cd $(HANDOFF) && \
	listed=$$(tail -n +2 MANIFEST.csv | cut -d, -f1 | sort); \
	present=$$(find gds lef lib verilog spef sdc -type f | sort); \
	test "$$listed" = "$$present" || { echo "handoff: manifest and folder differ"; \
	  diff <(echo "$$listed") <(echo "$$present"); exit 1; }; \
	for file in $$listed; do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done; \
	echo "handoff: $$(echo "$$listed" | wc -l) files in $(HANDOFF), listed in MANIFEST.csv"

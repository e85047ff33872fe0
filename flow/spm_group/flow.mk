# ============================================================================
# flow.mk  ORFS runs and placement checks of the bank group
# ============================================================================
FLOW_HOME     ?= /opt/orfs/flow
BUILD         ?= build

GROUP_CONFIG  := flow/spm_group/config.mk
GROUP_WORK    := $(BUILD)/spm_group
GROUP_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/spm_group/base
GROUP_PLACED  := $(GROUP_RESULTS)/3_place.odb
GROUP_CORES   := 4

GROUP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(GROUP_CONFIG)) \
               WORK_HOME=$(abspath $(GROUP_WORK)) \
               FLOW_HOME=$(FLOW_HOME) \
               NUM_CORES=$(GROUP_CORES)

# The check reads the flow's routing layers from the configuration itself.
GROUP_SETTING = $$($(GROUP_ORFS) print-$(1) | sed -n 's/^$(1): //p')
GROUP_CHECK_ENV = GROUP_NETLIST=$(GROUP_RESULTS)/1_2_yosys.v \
                  MIN_ROUTING_LAYER=$(call GROUP_SETTING,MIN_ROUTING_LAYER) \
                  MAX_ROUTING_LAYER=$(call GROUP_SETTING,MAX_ROUTING_LAYER)

.PHONY: group-synth group-floorplan group-place group-views group-finish group-eco \
        group-views-final group-check group-check-fails group-early group-clean

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
group-synth:
	$(GROUP_ORFS) synth

group-floorplan:
	$(GROUP_ORFS) floorplan

# Global placement with the chains stitched, then repair and legalization
group-place:
	$(GROUP_ORFS) place

# Abstract and timing views of the placed group for the top, one corner a
# session: with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
GROUP_VIEWS_DIR := $(GROUP_WORK)/views

group-views: group-place
	mkdir -p $(GROUP_VIEWS_DIR)
	rm -f $(GROUP_VIEWS_FINAL)
	for corner in slow fast typ; do \
	  $(GROUP_ORFS) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(GROUP_RESULTS)/spm_group_$$corner.lib $(GROUP_VIEWS_DIR)/spm_group_$$corner.lib || exit 1; \
	done

group-finish: group-place
	$(GROUP_ORFS) cts route finish

# ----------------------------------------------------------------------------
# ECO and final views
# ----------------------------------------------------------------------------
# The ECO resizes cells of the routed database and reroutes their nets in a
# variant of its own, which sign-off and the top read from then on.
GROUP_ECO_ORFS    = $(GROUP_ORFS) FLOW_VARIANT=eco
GROUP_ECO_RESULTS := $(GROUP_WORK)/results/ihp-sg13g2/spm_group/eco
GROUP_LEF         := $(GROUP_RESULTS)/spm_group.lef

group-eco: $(GROUP_ECO_RESULTS)/6_final.gds

$(GROUP_ECO_RESULTS)/6_final.gds: $(GROUP_RESULTS)/6_final.odb flow/spm_group/eco.tcl \
                                  constraints/spm_group_func.sdc
	$(GROUP_ECO_ORFS) RUN_SCRIPT=$(abspath flow/spm_group/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(GROUP_ECO_ORFS) do-6_report do-gds

# One corner a session, from the ECO's final database. The top reads the
# views while they are rewritten, so each file is copied beside its place
# and then moved over it. The stamp keeps the views of a build folder as
# they are until the layout or the views' inputs change, since every stage
# of the top reads them.
GROUP_VIEWS_FINAL := $(GROUP_VIEWS_DIR)/final.stamp

group-views-final: $(GROUP_VIEWS_FINAL)

$(GROUP_VIEWS_FINAL): $(GROUP_ECO_RESULTS)/6_final.gds flow/spm_group/views.tcl constraints/spm_group_views.sdc
	for corner in slow fast typ; do \
	  $(GROUP_ECO_ORFS) CORNERS=$$corner RUN_SCRIPT=$(abspath flow/spm_group/views.tcl) \
	    RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done
	mkdir -p $(GROUP_VIEWS_DIR)
	for corner in slow fast typ; do \
	  cp $(GROUP_ECO_RESULTS)/spm_group_$$corner.lib $(GROUP_VIEWS_DIR)/spm_group_$$corner.lib.new && \
	  mv -f $(GROUP_VIEWS_DIR)/spm_group_$$corner.lib.new $(GROUP_VIEWS_DIR)/spm_group_$$corner.lib || exit 1; \
	done
	cp $(GROUP_ECO_RESULTS)/spm_group.lef $(GROUP_LEF).new
	mv -f $(GROUP_LEF).new $(GROUP_LEF)
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
group-check: group-place
	env $(GROUP_CHECK_ENV) GROUP_ODB=$(GROUP_PLACED) \
	  openroad -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan with a wrong macro, pin and top layer.
group-check-fails: group-place
	mkdir -p $(GROUP_WORK)/bad
	GROUP_ODB=$(GROUP_PLACED) BAD_ODB=$(GROUP_WORK)/bad/3_place.odb \
	  openroad -exit tests/cases/bad_floorplan.tcl > $(GROUP_WORK)/bad/mutate.log 2>&1
	env $(GROUP_CHECK_ENV) GROUP_ODB=$(GROUP_WORK)/bad/3_place.odb MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -exit scripts/check_floorplan.tcl > $(GROUP_WORK)/bad/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|passed' $(GROUP_WORK)/bad/check.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL macro_orient' $(GROUP_WORK)/bad/check.log && \
	  grep -q '^FAIL pin_sides' $(GROUP_WORK)/bad/check.log && \
	  grep -q '^FAIL routing_layers' $(GROUP_WORK)/bad/check.log && \
	  grep -q '^FAIL supply_pins' $(GROUP_WORK)/bad/check.log && \
	  echo "floorplan check failed on the bad floorplan as it must"

group-early: group-place
	signoff run signoff/spm_group.toml --early $(GROUP_PLACED) --out $(BUILD)/signoff/early-spm_group

group-clean:
	rm -rf $(GROUP_WORK)

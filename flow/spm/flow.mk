# ============================================================================
# flow.mk  ORFS runs of the top level into build/spm
# ============================================================================
# Included by the project Makefile or run alone:
#   make -f flow/spm/flow.mk spm-global-place
# GROUP_VIEWS on the command line points the run at other partition views.

FLOW_HOME        ?= /opt/orfs/flow
SPM_TOP_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SPM_TOP_WORK     := $(SPM_TOP_DIR)/build/spm
SPM_TOP_RESULTS  := $(SPM_TOP_WORK)/results/ihp-sg13g2/spm/base
SPM_TOP_ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(SPM_TOP_DIR)/flow/spm/config.mk \
                      WORK_HOME=$(SPM_TOP_WORK) \
                      NUM_CORES=8

.PHONY: spm-synth spm-floorplan spm-global-place spm-place spm-cts spm-route spm-finish spm-eco spm-clean

spm-synth:
	$(SPM_TOP_ORFS) synth

spm-floorplan:
	$(SPM_TOP_ORFS) floorplan

spm-global-place:
	$(SPM_TOP_ORFS) $(SPM_TOP_RESULTS)/3_3_place_gp.odb

spm-place:
	$(SPM_TOP_ORFS) place

spm-cts:
	$(SPM_TOP_ORFS) cts

spm-route:
	$(SPM_TOP_ORFS) route

spm-finish:
	$(SPM_TOP_ORFS) finish

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Sessions on a routed top, one mode each: functional design rules, setup
# and hold; hold in capture and in shift; functional setup again, since the
# test modes' hold buffers may cost it. The flow then routes the repaired
# placement again in a variant of its own, without repair of its own. Each
# round starts from the previous round's extraction.
SPM_TOP_RESULTS_ROOT := $(SPM_TOP_WORK)/results/ihp-sg13g2/spm

# $(1) source folder, $(2) variant, $(3) the first session's steps, $(4)
# settings of every session, $(5) the last session's steps
define spm_eco_round
	mkdir -p $(SPM_TOP_RESULTS_ROOT)/$(2)
	$(4) ECO_SOURCE=$(1) ECO_MODE=func ECO_REPAIR="$(3)" ECO_INPUT=$(1)/6_final.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_func.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_func run
	$(4) ECO_SOURCE=$(1) ECO_MODE=capture ECO_REPAIR=hold ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_func.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_capture.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_capture run
	$(4) ECO_SOURCE=$(1) ECO_MODE=shift ECO_REPAIR=hold ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_capture.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_shift.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	$(4) ECO_SOURCE=$(1) ECO_MODE=func ECO_REPAIR="$(5)" ECO_CLEAR_ROUTES=1 ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_shift.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/4_cts.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_setup run
	cp $(1)/4_cts.sdc $(1)/scan_chains.txt $(SPM_TOP_RESULTS_ROOT)/$(2)/
	$(SPM_TOP_ORFS) FLOW_VARIANT=$(2) SKIP_INCREMENTAL_REPAIR=1 \
	  do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(SPM_TOP_ORFS) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
endef

SPM_ECO_DEPS := flow/spm/eco.tcl flow/spm/eco_clock.tcl flow/spm/spef_filter.tcl \
                constraints/spm_func.sdc constraints/spm_capture.sdc constraints/spm_shift.sdc

spm-eco: spm-finish
	$(MAKE) --no-print-directory -f $(SPM_TOP_DIR)/flow/spm/flow.mk $(SPM_TOP_RESULTS_ROOT)/eco2/6_final.gds

# Every session estimates the nets that repair adds or changes before it
# reads the extraction over them: against the extraction alone, repair
# worked blind on them (r22). The clock step puts repeaters on leaf nets
# that span the die (eco_clock.tcl). The margins leave room for the change
# that routing the repaired placement again brings (r23: +0.059 ns of setup
# before routing, -0.526 ns after).
SPM_ECO_SETTINGS := ECO_ESTIMATE=1.0 ECO_DESIGN_MARGIN=10 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.08

$(SPM_TOP_RESULTS_ROOT)/eco/6_final.gds: $(SPM_TOP_RESULTS)/6_final.odb $(SPM_ECO_DEPS)
	$(call spm_eco_round,$(SPM_TOP_RESULTS),eco,clock design setup hold design,$(SPM_ECO_SETTINGS),setup)

# Round 2 also takes out the chains of rebuffer cells that setup repair
# strings (round 1: 28 in a row on a scheduler path, -0.587 ns after
# routing), and buffers long nets that a clock gate drives (r25: shift clock
# 2's phase gate, 355 fF).
$(SPM_TOP_RESULTS_ROOT)/eco2/6_final.gds: $(SPM_TOP_RESULTS_ROOT)/eco/6_final.gds $(SPM_ECO_DEPS)
	$(call spm_eco_round,$(SPM_TOP_RESULTS_ROOT)/eco,eco2,clock unchain design setup unchain hold design,$(SPM_ECO_SETTINGS) ECO_CLOCK_GATED_NETS=1,setup unchain design)

spm-clean:
	$(SPM_TOP_ORFS) clean_all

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

.PHONY: spm-synth spm-floorplan spm-global-place spm-place spm-cts spm-clock-report spm-clock-report-final spm-route spm-reply-lanes \
        spm-finish spm-eco spm-clean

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

# Insertion by tap and balance at the group pins of the built tree
SPM_CLOCK_REPORT := $(SPM_TOP_WORK)/reports/ihp-sg13g2/spm/base/clock_tree.rpt

spm-clock-report: spm-cts
	CLOCK_REPORT_ODB=$(SPM_TOP_RESULTS)/4_cts.odb CLOCK_REPORT_SDC=$(SPM_TOP_DIR)/constraints/spm_func.sdc \
	  $(SPM_TOP_ORFS) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_report run
	sed -n '/^group /,$$p' $(SPM_TOP_WORK)/logs/ihp-sg13g2/spm/base/4_clock_report.log > $(SPM_CLOCK_REPORT)
	test -s $(SPM_CLOCK_REPORT)

# The same report on the final database with the extraction of the top's
# sign-off run (SPM_CLOCK_SIGNOFF, by default the full run's folder)
SPM_CLOCK_REPORT_FINAL := $(SPM_TOP_WORK)/reports/ihp-sg13g2/spm/base/clock_tree_final.rpt
SPM_FINAL_ODB := $(shell sed -n '/^\[files\]/,/^\[/s/^odb *= *"\(.*\)"/\1/p' $(SPM_TOP_DIR)/signoff/spm.toml)
SPM_CLOCK_SIGNOFF ?= $(SPM_TOP_DIR)/build/signoff/spm

spm-clock-report-final:
	test -s $(SPM_CLOCK_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	CLOCK_REPORT_ODB=$(SPM_TOP_DIR)/$(SPM_FINAL_ODB) CLOCK_REPORT_SDC=$(SPM_TOP_DIR)/constraints/spm_func.sdc \
	  CLOCK_REPORT_SPEF=$(abspath $(SPM_CLOCK_SIGNOFF))/parasitics/slow_1p08V_125C.spef \
	  $(SPM_TOP_ORFS) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_report run
	sed -n '/^group /,$$p' $(SPM_TOP_WORK)/logs/ihp-sg13g2/spm/base/6_clock_report.log > $(SPM_CLOCK_REPORT_FINAL)
	test -s $(SPM_CLOCK_REPORT_FINAL)

spm-route:
	$(SPM_TOP_ORFS) route

# Span and slew of the lanes at the group pins, at global route, against
# the band's repeater pitch and the max transition (Design Specification,
# Section 6.8)
SPM_LANES_ODB  ?= $(SPM_TOP_RESULTS)/5_1_grt.odb
SPM_LANES_STEM ?= 5_1_reply_lanes

spm-reply-lanes:
	LANES_ODB=$(SPM_LANES_ODB) \
	  $(SPM_TOP_ORFS) RUN_SCRIPT=$(SPM_TOP_DIR)/scripts/reply_lanes.tcl RUN_LOG_NAME_STEM=$(SPM_LANES_STEM) run

spm-finish:
	$(SPM_TOP_ORFS) finish

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# Sessions on a routed top, one mode each: functional design rules, setup
# and hold; hold in capture and in shift; functional setup again, since the
# test modes' hold buffers may cost it. Each session routes its changes
# globally along the rest, and the last one routes in detail only the nets
# that the round changed, so that the next extraction follows what the
# round timed (eco.tcl, ECO_INCREMENTAL and ECO_ROUTE). Each round starts
# from the previous round's extraction.
SPM_TOP_RESULTS_ROOT := $(SPM_TOP_WORK)/results/ihp-sg13g2/spm

# $(1) source folder, $(2) variant, $(3) the first session's steps, $(4)
# settings of every session, $(5) the last session's steps, $(6) the
# capture session's steps
define spm_eco_round
	mkdir -p $(SPM_TOP_RESULTS_ROOT)/$(2)
	$(4) ECO_INCREMENTAL=1 ECO_SOURCE=$(1) ECO_MODE=func ECO_REPAIR="$(3)" ECO_INPUT=$(1)/6_final.odb \
	  ECO_SKEW_OFFSETS=$(SPM_TOP_RESULTS_ROOT)/$(2)/mux_offsets.tcl ECO_SNAPSHOT_WRITE=1 ECO_SNAPSHOT=$(SPM_TOP_RESULTS_ROOT)/$(2)/snapshot.tcl \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_func.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_func run
	$(4) ECO_INCREMENTAL=1 ECO_SOURCE=$(1) ECO_MODE=capture ECO_REPAIR="$(6)" \
	  ECO_SKEW_OFFSETS=$(SPM_TOP_RESULTS_ROOT)/$(2)/mux_offsets.tcl ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_func.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_capture.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_capture run
	$(4) ECO_INCREMENTAL=1 ECO_SOURCE=$(1) ECO_MODE=shift ECO_REPAIR=hold ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_capture.odb \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_shift.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_shift run
	$(4) ECO_INCREMENTAL=1 ECO_SOURCE=$(1) ECO_MODE=func ECO_REPAIR="$(5)" ECO_INPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/eco_shift.odb \
	  ECO_ROUTE=1 ECO_SNAPSHOT=$(SPM_TOP_RESULTS_ROOT)/$(2)/snapshot.tcl \
	  ECO_OUTPUT=$(SPM_TOP_RESULTS_ROOT)/$(2)/6_1_fill.odb \
	  $(SPM_TOP_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(SPM_TOP_DIR)/flow/spm/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	cp $(1)/4_cts.sdc $(1)/scan_chains.txt $(SPM_TOP_RESULTS_ROOT)/$(2)/
	cp $(1)/6_final.sdc $(SPM_TOP_RESULTS_ROOT)/$(2)/5_route.sdc
	cp $(1)/6_final.sdc $(SPM_TOP_RESULTS_ROOT)/$(2)/6_1_fill.sdc
	$(SPM_TOP_ORFS) FLOW_VARIANT=$(2) do-6_final.sdc do-6_report do-gds
endef

SPM_ECO_DEPS := flow/spm/eco.tcl flow/spm/eco_clock.tcl flow/spm/eco_skew.tcl flow/spm/spef_filter.tcl \
                constraints/spm_func.sdc constraints/spm_capture.sdc constraints/spm_shift.sdc

spm-eco: spm-finish
	$(MAKE) --no-print-directory -f $(SPM_TOP_DIR)/flow/spm/flow.mk $(SPM_TOP_RESULTS_ROOT)/eco3/6_final.gds

# Every session estimates the nets that repair adds or changes before it
# reads the extraction over them: against the extraction alone, repair
# worked blind on them (r22). The setup margin covers the change from the
# placement estimate to the routed wire of those nets. Design repair plans
# its repeaters on the estimate, which lies short of long routed nets: with
# a slew margin of 10% it left 60 pins over the limit, each reported as
# repaired, behind weak gates on long wires (r27 round 3).
SPM_ECO_SETTINGS := ECO_ESTIMATE=1.0 ECO_DESIGN_MARGIN=40 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.08

# In the clock plan, each round first sets the plan's feeds and the clock
# muxes' test inputs against the extraction that it starts from
# (eco_skew.tcl): round 1 takes out what the tree stage's placement
# estimate left (up to 0.37 ns on a feed, 0.39 ns at a clock mux in r37),
# round 2 what round 1's own edits left once routed (runs r39 and r40: 0.3
# ns at G3's clock mux, whose new delay buffers the estimate timed short).
# The switch's default is the one that the top's ORFS configuration sets,
# read here so that the ECO's step list follows it (a default set only in
# the configuration left the skew step out of a run, r42).
CLOCK_PLAN   ?= $(shell sed -n 's/^export CLOCK_PLAN *?= *\([01]\).*/\1/p' $(SPM_TOP_DIR)/flow/spm/config.mk)
SPM_ECO_SKEW := $(if $(filter 1,$(CLOCK_PLAN)),skew,)
ifeq ($(CLOCK_PLAN),)
  $(error CLOCK_PLAN has no default in flow/spm/config.mk)
endif

# Round 1 repairs setup with buffers, then by sizing alone. Setup repair
# with buffers strung rebuffer cells in series on side paths that routing
# made critical (r26: 28 sg13g2_buf_1 in a row, 3 ns on a scheduler path),
# so every later step sizes and swaps pins only, and long nets take
# repeaters from design repair by their slew and capacitance.
$(SPM_TOP_RESULTS_ROOT)/eco/6_final.gds: $(SPM_TOP_RESULTS)/6_final.odb $(SPM_ECO_DEPS)
	$(call spm_eco_round,$(SPM_TOP_RESULTS),eco,$(SPM_ECO_SKEW) design setup hold design,$(SPM_ECO_SETTINGS),size design,$(SPM_ECO_SKEW) hold)


# Round 2 repairs on round 1's extraction, and puts repeaters on the clock
# nets that the tree stage leaves long: a leaf net whose farthest sink lies
# over 700 um from its driver, or a net that a clock gate drives, with 400
# um between repeaters, so that a far register sits behind few of them
# (r27: five repeaters at 250 um put spine 3's lane registers 1.6 ns from
# their group's pin registers). Design
# repair comes before sizing in the last session, since its repeaters cost
# setup (round 1: -0.079 ns before the last session's design repair, -0.241
# ns after).
$(SPM_TOP_RESULTS_ROOT)/eco2/6_final.gds: $(SPM_TOP_RESULTS_ROOT)/eco/6_final.gds $(SPM_ECO_DEPS)
	$(call spm_eco_round,$(SPM_TOP_RESULTS_ROOT)/eco,eco2,clock $(SPM_ECO_SKEW) design size hold design size,$(SPM_ECO_SETTINGS) ECO_CLOCK_GATED_NETS=1 ECO_CLOCK_REACH=700 ECO_CLOCK_STEP=400,design size,$(SPM_ECO_SKEW) hold)

# Round 3 repairs setup by sizing alone, then hold, in func and capture
# on round 2's extraction. Round 2's capture session reads its own edits on
# the placement estimate, and once they are routed sign-off's extraction
# can find hold misses at the group clock muxes' far side (r42: -0.031 ns,
# r51: -0.121 ns in capture at fast into G3). No earlier session repairs
# setup in capture, where r52's round 2 left an APB input path at -0.160
# ns. A session that finds no path under its margins changes nothing.
$(SPM_TOP_RESULTS_ROOT)/eco3/6_final.gds: $(SPM_TOP_RESULTS_ROOT)/eco2/6_final.gds $(SPM_ECO_DEPS)
	$(call spm_eco_round,$(SPM_TOP_RESULTS_ROOT)/eco2,eco3,size hold,$(SPM_ECO_SETTINGS),,size hold)

spm-clean:
	$(SPM_TOP_ORFS) clean_all

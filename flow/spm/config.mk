# ============================================================================
# config.mk  ORFS settings of the scratchpad top level
# ============================================================================
TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = spm
export DESIGN_NICKNAME = spm
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The bank group is hardened on its own and enters as a black box, so its
# RTL is not read here.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
                         spm_pkg.sv \
                         spm_clock_gate.sv \
                         spm_clock_mux.sv \
                         spm_lockup.sv \
                         spm_sync.sv \
                         spm_reset_sync.sv \
                         spm_test_clock.sv \
                         spm_ingress.sv \
                         spm_scheduler.sv \
                         spm_spine.sv \
                         spm_reorder.sv \
                         spm_apb.sv \
                         spm_event_counter.sv \
                         spm_counters.sv \
                         spm_bist_ctrl.sv \
                         spm.sv)
export SDC_FILE      = $(PROJECT_DIR)/constraints/spm.sdc

# ----------------------------------------------------------------------------
# Bank group views
# ----------------------------------------------------------------------------
# The partition's abstract and its timing views, one corner each. GROUP_VIEWS
# points the run at another folder holding all four files, for example an
# estimate made before the partition is routed.
ifdef GROUP_VIEWS
  GROUP_LEF     = $(GROUP_VIEWS)/spm_group.lef
  GROUP_LIB_DIR = $(GROUP_VIEWS)
else
  GROUP_LEF     = $(PROJECT_DIR)/build/spm_group/results/ihp-sg13g2/spm_group/base/spm_group.lef
  GROUP_LIB_DIR = $(PROJECT_DIR)/build/spm_group/views
endif

# The group's layout after its ECO holds the SRAMs' layouts too.
GROUP_GDS = $(PROJECT_DIR)/build/spm_group/results/ihp-sg13g2/spm_group/eco/6_final.gds

export ADDITIONAL_LEFS      = $(GROUP_LEF)
export ADDITIONAL_GDS       = $(GROUP_GDS)
export ADDITIONAL_SLOW_LIBS = $(GROUP_LIB_DIR)/spm_group_slow.lib
export ADDITIONAL_FAST_LIBS = $(GROUP_LIB_DIR)/spm_group_fast.lib
export ADDITIONAL_TYP_LIBS  = $(GROUP_LIB_DIR)/spm_group_typ.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Synthesis maps against the slow corner, where the design is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Hierarchical synthesis keeps each unit's module name in its cells' names,
# which the placement regions select by.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_BLACKBOXES   = spm_group

# Clock gates
# The RTL instantiates the scan clock gate sg13g2_slgcp_1, and the resizer
# may only swap within a footprint, so it has no cell to put in its place.
export DONT_USE_CELLS       = sg13g2_lgcp_1 sg13g2_slgcp_1
export MATCH_CELL_FOOTPRINT = 1
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the group's size and the band's cut count in
# outline.tcl, which sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL     = $(TOP_FLOW_DIR)/outline.tcl
export MAKE_TRACKS           = $(PROJECT_DIR)/flow/spm_group/tracks.tcl
export FASTROUTE_TCL         = $(TOP_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL         = $(TOP_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/floorplan.tcl
export PRE_PDN_TCL           = $(TOP_FLOW_DIR)/scan.tcl
export PDN_TCL               = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(TOP_FLOW_DIR)/taps.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The top's scan segments are stitched and port buffers added after global
# placement, where the buffers can join the region of their port.
# A density of 0.45 with two sites of padding (run r13) lost 2.4 ns of
# setup after repair and left a cell that legalization could not place, so
# the density stays at 0.60.
#
# Timing-driven global placement resized cells inside the placer and packed
# the scheduler to 0.77 local density. From the same netlist it left 155,926
# units of global-route overflow, against 7,136 without it (run r17 trial),
# so timing is left to repair after placement.
#
# Wirelength-driven placement packed the scheduler, the spines and the reply
# merge into the band's west half, where global routing with the kit's
# usual capacity adjustments left 3,200 units of overflow (run r21 trial).
# Routability-driven placement, which inflates cells by the global router's
# own congestion map under the same adjustments, left none, with 5% less
# wire, from the same netlist (run r21 trial).
export PLACE_DENSITY          = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS  = -routability_use_grt
export GPL_TIMING_DRIVEN      = 0
export DONT_BUFFER_PORTS      = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW_DIR)/regions.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's Liberty allows a fanout of 8, on clock nets too. The groups'
# clock pins enter the tree with the insertion delay of their timing views,
# and the gated branches at the groups' pins are balanced against them once
# the tree is built (clock_balance.tcl).
# At 100 um between buffers the tree across the 3.6 mm outline was 20
# buffers deep (run r12).
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
# Leaf clusters are kept within 100 um, so that a leaf buffer meets the
# clock slew limit without repeaters: unbounded clusters hung the registers
# of a spine lane up to 1,300 um apart on one leaf net (r22, and 798 um on
# spine 2 lane 1 in r27).
export CTS_CLUSTER_DIAMETER   = 100
# The clock plan of runs r33 to r36 (Design Specification, Section 5.6):
# spine registers beside their group pins, the balance aimed at the middle
# of the group's insertion, taps of their own for the registers along each
# group edge, clock repeaters at the tree stage and the capture balance.
# On by default since r41 met the group-pin skew limit with it in every
# mode and corner (runs/top_clock.rst, section 6); make CLOCK_PLAN=0 builds
# the stock balance of r31. In the plan, clock nets whose farthest sink lies
# over 700 um from the driver get repeaters 400 um apart after the tree is
# built.
export CLOCK_PLAN            ?= 1
export CTS_CLOCK_REACH        = 700
export CTS_CLOCK_STEP         = 400
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(PROJECT_DIR)/constraints/spm.sdc
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# The flow's timing summaries start paths at inputs that select the clock
# ahead of the budgets' reference pins, where the search does not end.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# Overflow is allowed, so that a run with some left goes on to detailed
# routing and sign-off counts what remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router stops after 20 rounds and leaves what remains to sign-off. With
# 138 units of global overflow it left 60,724, 37,123 and 37,187 violations
# after its first three rounds, each of 12 to 16 minutes on 8 threads (run
# r20).
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.06


# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# The ECO variant repairs the routed top mode by mode and routes it again.
export ECO_SOURCE ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export ECO_SDC_DIR = $(PROJECT_DIR)/constraints
export ECO_CLOCK_TCL = $(PROJECT_DIR)/flow/spm/eco_clock.tcl
export ECO_SKEW_TCL = $(PROJECT_DIR)/flow/spm/eco_skew.tcl
export ECO_SPEF_FILTER_TCL = $(PROJECT_DIR)/flow/spm/spef_filter.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells placed as fill break Metal1 rules on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

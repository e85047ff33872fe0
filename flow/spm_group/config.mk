# ============================================================================
# config.mk  ORFS settings of the bank group partition
# ============================================================================
GROUP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(GROUP_FLOW_DIR)/../..)

export DESIGN_NAME     = spm_group
export DESIGN_NICKNAME = spm_group
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The RTL list is the one that sign-off reads for the group.
GROUP_DESIGN  = $(PROJECT_DIR)/designs/spm_group.json
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/, $(shell python3 -c \
                         'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                         $(GROUP_DESIGN)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/spm_group.sdc

# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------
# The bank SRAM's views ship with the kit, not with the platform.
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Synthesis maps against the slow corner, where the design is signed off.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND   = slang
export ABC_AREA             = 1
export REMOVE_ABC_BUFFERS   = 1

# Clock gates
# The RTL instantiates the scan clock gate sg13g2_slgcp_1. Both gates stay
# dont_use, and cells are only swapped within a footprint, so the resizer
# has no cell to put in a gate's place. dont_touch is not used: it stops
# global_connect from powering the gates and the resizer from buffering
# test_scan_en and the enables.
export DONT_USE_CELLS       = sg13g2_lgcp_1 sg13g2_slgcp_1
export MATCH_CELL_FOOTPRINT = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core's width comes from the top's outline. With W = 1.4 H for the L's
# box, three groups and two 20 um channels in the south row, a 0.52 mm band
# and a notch of a fifth of the box beside G0, a group core of about 1.03 mm2
# leaves a west strip of 0.46 mm and a hub of 0.26 mm at a width of 1,025 um
# (0.60 and 0.18 mm at 1,000 um, 0.32 and 0.33 mm at 1,050 um). The two
# SRAMs sit at its west and east ends. The floorplan hook sets its height from the synthesized
# netlist, so that cells and macros fill GROUP_UTILIZATION percent of it at
# global placement:
#
#   core height = (A_cells - A_buffers + N_flops x dA_scan + N_tied x A_tie
#                  + N_ports x A_buf_1 + A_sram) / (0.52 x core width)
#
# A_buffers are the synthesis buffers that the floorplan removes, dA_scan is
# a scan twin's extra area (14.5 um2 for sg13g2_sdfrbpq_1), N_tied the tied
# pins, which get a tie cell each, and A_sram 2 x 79,720 um2. The margins are
# six sites east and west and one row north and south.
export GROUP_UTILIZATION = 52
export GROUP_CORE_WIDTH  = 1025
export PRE_FLOORPLAN_TCL = $(GROUP_FLOW_DIR)/floorplan.tcl

export MAKE_TRACKS           = $(GROUP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL         = $(GROUP_FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL         = $(GROUP_FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# SRAM strip, keep-out (x y) and power grid
export MACRO_PLACEMENT_TCL = $(GROUP_FLOW_DIR)/macros.tcl
export SRAM_HALO           = 3.84 15.12
export TAPCELL_TCL         = $(GROUP_FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL         = $(GROUP_FLOW_DIR)/scan.tcl
export PDN_TCL             = $(GROUP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(GROUP_FLOW_DIR)/read_registers.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement stays off while scan flip-flops are in,
# a known incompatibility of the placer on this kit.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GROUP_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(GROUP_FLOW_DIR)/post_place.tcl
export GPL_TIMING_DRIVEN             = 0
export PLACE_DENSITY                 = 0.45

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's Liberty allows a fanout of 8, on clock nets too.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export GROUP_SDC              = $(PROJECT_DIR)/constraints/spm_group.sdc
export POST_CTS_TCL           = $(GROUP_FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export SRAM_NAME
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_FLOW_DIR)/pre_global_route.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.06

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells placed as fill break Metal1 rules on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# ECO and final views
# ----------------------------------------------------------------------------
# The ECO variant starts from the base variant's routed database and is
# sized against the functional constraints. The views are written from its
# final database.
export GROUP_ECO_SOURCE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export GROUP_ECO_SDC    = $(PROJECT_DIR)/constraints/spm_group_func.sdc
export GROUP_VIEWS_SDC  = $(PROJECT_DIR)/constraints/spm_group_views.sdc

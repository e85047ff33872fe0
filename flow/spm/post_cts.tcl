# ============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow's repair after the tree is
# skipped, the constraints are read again here with the tree marked built,
# and timing is repaired against them.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# The constraints create the clocks again, ideal: the built tree must be
# propagated before the balance and the repair read it.
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source [file join [file dirname [info script]] apb_tree.tcl]

# Long clock nets get repeaters here, ahead of the balance, so that the
# balance reads them: the tree builder leaves a phase gate's output
# unbuffered where a group's clock mux is its only sink (1,450 um in r29),
# and hangs registers far apart on one leaf or gate net. The same rule as
# the second ECO round's clock step, which then finds nothing left.
# In the clock plan only (CLOCK_PLAN=1, Design Specification, Section 5.6),
# as is the capture balance after the balance.
set plan [expr {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "1"}]
if {$plan} {
  source $::env(ECO_CLOCK_TCL)
  eco_clock_split_long_nets $::env(CTS_CLOCK_REACH) $::env(CTS_CLOCK_STEP) sg13g2_buf_8 1
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_balance.tcl]
if {$plan} {
  source [file join [file dirname [info script]] clock_capture.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

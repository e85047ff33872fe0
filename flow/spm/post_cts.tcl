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
source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ============================================================================
# pre_global_route.tcl  Layer capacity and antenna diodes before routing
# ============================================================================
# The floorplan stores the layer adjustments in the database, so they are set
# again here, where a change to them takes effect without a new floorplan.
source $::env(FASTROUTE_TCL)

# The tree's root nets carry a non-default rule. Where the global router
# cannot remove overflow it drops one such rule and starts all its rounds
# again (GRT-0273), so the rules are removed beforehand (run r17).
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
utl::info FLW 243 "non-default rules removed from $ndr_count nets"
source [file join [file dirname [info script]] antennas.tcl]

# The flow's incremental rounds after the main one are run without
# -allow_congestion, and stop on the overflow that the main round kept.
if {[info commands global_route_unwrapped] eq ""} {
  rename global_route global_route_unwrapped
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    global_route_unwrapped {*}$args
  }
}

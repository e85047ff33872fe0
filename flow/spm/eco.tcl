# ============================================================================
# eco.tcl  Timing ECO of the routed top in one sign-off mode
# ============================================================================
# The flow times the top with one set of constraints and its own parasitic
# estimate. Sign-off extracts the routed top and times each mode on its own
# constraints, where r21 missed setup by 2.44 ns on reply lanes whose
# estimate was 45% short, and hold in capture and shift on paths the flow's
# constraints never see. Each session reads the previous one's database, the
# final extraction at slow and fast, and one mode's constraints, and repairs
# that mode. The last session clears the routing, so that the flow routes
# the top again from the repaired placement.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
log_cmd read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast. Nets that an earlier session added carry
# no parasitics here.
set spef_file [open $::env(ECO_SOURCE)/6_final.spef]
set spef_text [read $spef_file]
close $spef_file

foreach {corner scale} {slow 1.12 fast 0.88} {
  set corner_spef $::env(OBJECTS_DIR)/eco_$corner.spef
  set corner_file [open $corner_spef w]
  puts -nonewline $corner_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $corner_file
  log_cmd read_spef -corner $corner $corner_spef
}
unset spef_text

# ============================================================================
# Mode constraints
# ============================================================================
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC_DIR)/spm_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

puts "Before the $mode session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Repair
# ============================================================================
log_cmd remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {"design" in $repair} {
  log_cmd repair_design -match_cell_footprint -verbose
}
if {"setup" in $repair} {
  log_cmd repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
}
if {"hold" in $repair} {
  log_cmd repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose
}

# ============================================================================
# Legalization
# ============================================================================
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set status $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
utl::info FLW 291 "$mode session: $changed cells added, resized or moved"

# Parasitics of the unchanged nets still hold
puts "After the $mode session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Routing cleared
# ============================================================================
if {[info exists ::env(ECO_CLEAR_ROUTES)]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 292 "routing of $cleared nets cleared"
}

log_cmd write_db $::env(ECO_OUTPUT)

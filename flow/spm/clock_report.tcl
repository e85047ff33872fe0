# ============================================================================
# clock_report.tcl  Insertion by tap and balance at the group pins
# ============================================================================
# Read by the clock tree stage's report on a database with the tree built,
# with placement parasitics, at the slow corner, or on the routed top with
# sign-off's extraction. A group's pin registers
# lie on its clock pin's arrival plus the group's own insertion
# (clock_group_insertion: the view's maximum, or in the clock plan the
# middle of its minimum and maximum).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(CLOCK_REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
log_cmd read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
# On a routed database CLOCK_REPORT_SPEF gives the slow corner's extraction
# (a sign-off run's), read in place of the placement estimate.
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  log_cmd read_spef -corner slow $::env(CLOCK_REPORT_SPEF)
} else {
  log_cmd estimate_parasitics -placement
}
# CLOCK_REPORT_BALANCE tries the balance step on a built tree first.
if {[info exists ::env(CLOCK_REPORT_BALANCE)]} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

source [file join [file dirname [info script]] clock_lib.tcl]

# ----------------------------------------------------------------------------
# Group pins
# ----------------------------------------------------------------------------
# Each group's target is its pin's arrival plus its own insertion. The top
# registers at its pins are listed by the tap above them where they miss
# the target by more than 0.15 ns.
set inside [clock_group_insertion]
puts [format "%-10s %8s %8s %6s %8s %8s %8s %8s" group pin target count min mean max worst]
foreach group [clock_groups] {
  set name [$group getName]
  set target [expr {[clock_latency $name/clk] + $inside}]
  set times {}
  set off {}
  foreach register [clock_facing_registers $group] {
    set inst [$block findInst $register]
    set time [clock_latency [clock_pin_name [clock_pin $inst]]]
    lappend times $time
    if {abs($time - $target) > 0.15} {
      lassign [clock_tap $inst] driver net
      dict lappend off [expr {$driver eq "NULL" ? [$net getName] : [clock_pin_name $driver]}] $time
    }
  }
  lassign [clock_summary $times] low mean high
  puts [format "%-10s %8.3f %8.3f %6d %8.3f %8.3f %8.3f %8.3f" $name [clock_latency $name/clk] $target \
          [llength $times] $low $mean $high [expr {max(abs($low - $target), abs($high - $target))}]]
  dict for {tap tap_times} $off {
    lassign [clock_summary $tap_times] low mean high
    puts [format "    %-56s %4d %8.3f %8.3f" $tap [llength $tap_times] $low $high]
  }
}

# ----------------------------------------------------------------------------
# Insertion by tap
# ----------------------------------------------------------------------------
# Every clock gate, mux or root above registers, with the spread of the
# registers below it.
puts [format "\n%-60s %6s %8s %8s %8s" tap sinks min mean max]
set taps {}
foreach inst [$block getInsts] {
  if {![clock_sequential $inst] || [[clock_pin $inst] getNet] eq "NULL"} {
    continue
  }
  set time [clock_latency [clock_pin_name [clock_pin $inst]]]
  if {$time eq ""} {
    continue
  }
  lassign [clock_tap $inst] driver net
  dict lappend taps [expr {$driver eq "NULL" ? [$net getName] : [clock_pin_name $driver]}] $time
}
foreach tap [lsort [dict keys $taps]] {
  lassign [clock_summary [dict get $taps $tap]] low mean high
  puts [format "%-60s %6d %8.3f %8.3f %8.3f" $tap [llength [dict get $taps $tap]] $low $mean $high]
}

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
# Mode constraints
# ============================================================================
set ::clock_tree_built 1
log_cmd read_sdc $::env(ECO_SDC_DIR)/spm_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Fillers go before the parasitics are set up: the estimator loses track
# of instances removed after it (EST-0104).
log_cmd remove_fillers

# ============================================================================
# Parasitics
# ============================================================================
# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast; the extraction is read so scaled. Without
# ECO_ESTIMATE, nets that an earlier session or this one adds or changes
# carry no wire parasitics at all, and repair reads them as bare pins (the
# cause of r22's buffer trees of sg13g2_buf_1 on long nets). With it set,
# every net first gets the placement estimate, its wire resistance and
# capacitance scaled by that factor (long routed nets of r22 carried 1.3 to
# 1.6 times the estimate, but scaled by 1.3 the estimate read the design 3
# ns short; round 3 leaves it at 1.0) and capacitance by the corner's
# spread; the extraction then replaces it on the nets it holds.
# Nets that repair adds or changes are estimated again, and so are nets
# that an earlier session of the round changed (spef_filter.tcl).
if {[info exists ::env(ECO_ESTIMATE)]} {
  set detour $::env(ECO_ESTIMATE)
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scene [sta::find_scene $corner]
    foreach {kind short} {signal signal clock clk} {
      # The estimator gives ohm/m and F/m; set_wire_rc takes kohm/um and pF/um.
      set r [est::wire_${short}_resistance $scene]
      set c [est::wire_${short}_capacitance $scene]
      set_wire_rc -corner $corner -$kind -resistance [expr {$r * 1e-9 * $detour}] \
        -capacitance [expr {$c * 1e6 * $detour * $scale}]
    }
  }
  log_cmd estimate_parasitics -placement
}

set spef_file [open $::env(ECO_SOURCE)/6_final.spef]
set spef_text [read $spef_file]
close $spef_file
if {[info exists ::env(ECO_ESTIMATE)]} {
  source $::env(ECO_SPEF_FILTER_TCL)
  lassign [spef_filter_changed $spef_text $block] spef_text kept dropped
  utl::info FLW 294 "extraction of $kept nets read; $dropped nets changed since, estimated"
}

foreach {corner scale} {slow 1.12 fast 0.88} {
  set corner_spef $::env(OBJECTS_DIR)/eco_$corner.spef
  set corner_file [open $corner_spef w]
  puts -nonewline $corner_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $corner_file
  log_cmd read_spef -corner $corner $corner_spef
}
unset spef_text

puts "Before the $mode session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Repair
# ============================================================================
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ECO_REPAIR lists the steps in their order: clock (eco_clock.tcl),
# design, setup, hold. ECO_DESIGN_MARGIN gives repair_design a slew and
# capacitance margin in percent.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns, 0.05 unset) leave room for
# the change that routing the repaired placement again brings.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set design_margin {}
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
  set design_margin [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
}
# Rebuffer cells that drive exactly one rebuffer cell, followed to the end
# of each chain
proc rebuffer_chains {shortest} {
  set next [dict create]
  set fed  [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
          [string match rebuffer* [lindex [split [$load getName] /] end]]} {
        dict set next [$inst getName] [$load getName]
        dict set fed [$load getName] 1
      }
    }
  }
  set names {}
  dict for {head successor} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $shortest} {
      lappend names {*}$chain
    }
  }
  return $names
}

foreach step $repair {
  switch -- $step {
    clock {
      source $::env(ECO_CLOCK_TCL)
      eco_clock_split_long_nets 800 250 sg13g2_buf_8 [info exists ::env(ECO_CLOCK_GATED_NETS)]
      # The timer's worst-slack cache misses the edited clock network (it
      # read -8.9 ns where the paths read -0.4): propagate the clocks again.
      set_propagated_clock [all_clocks]
      report_worst_slack -max -digits 3
      report_worst_slack -min -digits 3
      report_checks -path_delay max -fields {slew cap fanout} -digits 3
      report_checks -path_delay min -fields {slew cap fanout} -digits 3
    }
    design {
      log_cmd repair_design -match_cell_footprint {*}$design_margin -verbose
    }
    setup {
      log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
    }
    hold {
      log_cmd repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
    }
    unchain {
      # Setup repair strings rebuffer cells in series on side paths, which
      # routing can then make critical (round 1 of r26: 28 sg13g2_buf_1 in a
      # row, 3 ns on a scheduler path). Chains of four or more go, and setup
      # is repaired again without buffering.
      set chained [rebuffer_chains 4]
      foreach name $chained {
        remove_buffers [get_cells $name]
      }
      utl::info FLW 305 "[llength $chained] rebuffer cells in chains of four or more removed"
      if {[llength $chained]} {
        log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
          -match_cell_footprint -verbose
      }
    }
    default {
      utl::error FLW 293 "unknown ECO step $step"
    }
  }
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

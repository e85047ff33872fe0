# ============================================================================
# eco.tcl  Timing ECO of the routed top in one sign-off mode
# ============================================================================
# The flow times the top with one set of constraints and its own parasitic
# estimate. Sign-off extracts the routed top and times each mode on its own
# constraints, where r21 missed setup by 2.44 ns on reply lanes whose
# estimate was 45% short, and hold in capture and shift on paths the flow's
# constraints never see. Each session reads the previous one's database, the
# final extraction at slow and fast, and one mode's constraints, and repairs
# that mode. The last session routes in detail the nets that the round
# changed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
log_cmd read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Round snapshot
# ============================================================================
# Each instance's master and place and each signal net's pins, as the round
# found them. The session that routes the round compares against it, so
# that only nets that some session of the round changed lose their routes.
proc signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

if {[info exists ::env(ECO_SNAPSHOT_WRITE)]} {
  set snapshot_insts {}
  foreach inst [$block getInsts] {
    dict set snapshot_insts [$inst getName] [inst_state $inst]
  }
  set snapshot_nets {}
  foreach net [$block getNets] {
    if {[signal_net $net]} {
      dict set snapshot_nets [$net getName] [net_pins $net]
    }
  }
  set snapshot_file [open $::env(ECO_SNAPSHOT) w]
  puts $snapshot_file [list $snapshot_insts $snapshot_nets]
  close $snapshot_file
  utl::info FLW 296 "round snapshot of [dict size $snapshot_insts] instances and\
    [dict size $snapshot_nets] signal nets written"
  unset snapshot_insts snapshot_nets
}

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
# every net gets the placement estimate, its wire resistance and
# capacitance scaled by that factor (long routed nets of r22 carried 1.3 to
# 1.6 times the estimate, but scaled by 1.3 the estimate read the design 3
# ns short; round 3 leaves it at 1.0). Since read_spef replaces all of a
# corner's parasitics, the estimate is written out and its sections join
# the extraction's for the nets that the extraction no longer matches
# (spef_filter.tcl), and both take the corner's spread in the file's unit.
# Nets that repair adds or changes later are estimated again, with the
# spread. The skew step (eco_skew.tcl) edits clock nets and sets the
# parasitics up again the same way.
proc eco_parasitics {} {
  set block [ord::get_db_block]
  set spef_file [open $::env(ECO_SOURCE)/6_final.spef]
  set spef_text [read $spef_file]
  close $spef_file

  if {[info exists ::env(ECO_ESTIMATE)]} {
    set detour $::env(ECO_ESTIMATE)
    # The kit's wire values, read once: the skew step calls this again.
    if {![info exists ::eco_wire_rc]} {
      set ::eco_wire_rc [dict create]
      foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {kind short} {signal signal clock clk} {
          # The estimator gives ohm/m and F/m; set_wire_rc takes kohm/um and pF/um.
          dict set ::eco_wire_rc $corner $kind [list \
            [expr {[est::wire_${short}_resistance $scene] * 1e-9}] \
            [expr {[est::wire_${short}_capacitance $scene] * 1e6}]]
        }
      }
    }
    # First both corners alike, the spread left to the file's unit; then
    # with the spread, for the nets that repair estimates again.
    foreach spread {0 1} {
      foreach {corner scale} {slow 1.12 fast 0.88} {
        if {!$spread} {
          set scale 1.0
        }
        foreach kind {signal clock} {
          lassign [dict get $::eco_wire_rc $corner $kind] r c
          set_wire_rc -corner $corner -$kind -resistance [expr {$r * $detour}] \
            -capacitance [expr {$c * $detour * $scale}]
        }
      }
      if {!$spread} {
        log_cmd estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/eco_estimate.spef
      }
    }
    set estimate_file [open $::env(OBJECTS_DIR)/eco_estimate_slow.spef]
    set estimate_text [read $estimate_file]
    close $estimate_file

    source $::env(ECO_SPEF_FILTER_TCL)
    lassign [spef_filter_changed $spef_text $block] spef_text kept dropped kept_names
    lassign [spef_add_estimates $spef_text $estimate_text $kept_names] spef_text estimated
    unset estimate_text
    utl::info FLW 294 "extraction of $kept nets read; $dropped nets changed since;\
      $estimated nets without a matching section take the placement estimate"
  }

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set corner_spef $::env(OBJECTS_DIR)/eco_$corner.spef
    set corner_file [open $corner_spef w]
    puts -nonewline $corner_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
    close $corner_file
    log_cmd read_spef -corner $corner $corner_spef
  }
}
eco_parasitics

puts "Before the $mode session"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ============================================================================
# Global route of changed nets
# ============================================================================
# In a round that keeps its routing, each session routes the nets that it
# changes along the global route of the rest, and saves their guides with
# the database. A later session's router sees only its own edits.
set incremental [info exists ::env(ECO_INCREMENTAL)]
if {$incremental} {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  log_cmd global_route -start_incremental
}

# ============================================================================
# Repair
# ============================================================================
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ECO_REPAIR lists the steps in their order: clock (eco_clock.tcl), skew
# (eco_skew.tcl), design, setup, size, hold. ECO_DESIGN_MARGIN gives repair_design a slew and
# capacitance margin in percent.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ns, 0.05 unset) leave room for
# the change that routing the repaired placement again brings.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set design_margin {}
if {[info exists ::env(ECO_DESIGN_MARGIN)]} {
  set design_margin [list -slew_margin $::env(ECO_DESIGN_MARGIN) -cap_margin $::env(ECO_DESIGN_MARGIN)]
}
foreach step $repair {
  switch -- $step {
    clock {
      # The tree stage still leaves the shift phase gates' nets to the group
      # clock muxes unbuffered and some spine lane leaf nets long (r29: 416 fF
      # on phase gate 2, 558 ps of clock slew on spine 3 lane 1).
      source $::env(ECO_CLOCK_TCL)
      set reach [expr {[info exists ::env(ECO_CLOCK_REACH)] ? $::env(ECO_CLOCK_REACH) : 800}]
      set step  [expr {[info exists ::env(ECO_CLOCK_STEP)] ? $::env(ECO_CLOCK_STEP) : 250}]
      eco_clock_split_long_nets $reach $step sg13g2_buf_8 [info exists ::env(ECO_CLOCK_GATED_NETS)]
      # The timer's worst-slack cache misses the edited clock network (it
      # read -8.9 ns where the paths read -0.4): propagate the clocks again.
      set_propagated_clock [all_clocks]
      report_worst_slack -max -digits 3
      report_worst_slack -min -digits 3
    }
    skew {
      # The clock plan's feeds and clock muxes against the extraction
      # (eco_skew.tcl): feeds and the muxes' functional offsets in the
      # functional session, the muxes' test inputs in the capture session.
      source $::env(ECO_SKEW_TCL)
      switch -- $mode {
        func    { skew_functional 2; skew_write_offsets $::env(ECO_SKEW_OFFSETS) }
        capture { skew_capture $::env(ECO_SKEW_OFFSETS) 3 }
        default { utl::error FLW 378 "no skew step in the $mode session" }
      }
      set_propagated_clock [all_clocks]
      report_worst_slack -max -digits 3
      report_worst_slack -min -digits 3
    }
    design {
      log_cmd repair_design -match_cell_footprint {*}$design_margin -verbose
    }
    setup {
      # Removing a buffer asks the global router to merge two routes, which
      # fails in a round that keeps its routing (GRT-0703).
      set removal [expr {$incremental ? "-skip_buffer_removal" : ""}]
      log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$removal \
        -match_cell_footprint -verbose
    }
    hold {
      log_cmd repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
    }
    size {
      # Setup repair by sizing and pin swaps alone, which strings no
      # buffers and removes none
      log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering \
        -skip_buffer_removal -match_cell_footprint -verbose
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
if {$incremental} {
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$mode.rpt
}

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
# Detailed routing of changed nets
# ============================================================================
# Nets that the round changed (new, with other pins, or with a pin of a
# resized or moved cell) lose their wires, and the detailed router routes
# them along the guides that their session saved. Every other net keeps
# its wires, so sign-off's extraction follows what the round timed (r27: a
# new global route moved the worst path by 0.38 ns).
if {[info exists ::env(ECO_ROUTE)]} {
  set snapshot_file [open $::env(ECO_SNAPSHOT)]
  lassign [read $snapshot_file] snapshot_insts snapshot_nets
  close $snapshot_file

  set touched {}
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $snapshot_nets $name] || [dict get $snapshot_nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $snapshot_insts [$inst getName]]
            || [dict get $snapshot_insts [$inst getName]] ne [inst_state $inst]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  unset snapshot_insts snapshot_nets

  set unguided {}
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  utl::info FLW 297 "[llength $touched] nets changed in the round are routed again"
  if {[llength $unguided]} {
    utl::error FLW 299 "[llength $unguided] changed nets have no global route, first [lindex $unguided 0]"
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/maze.log \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  log_cmd detailed_route {*}$route_args
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed -verbose]} {
    log_cmd write_db $::env(ECO_OUTPUT).unrouted.odb
    utl::error FLW 298 "the ECO left unrouted nets"
  }

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

log_cmd write_db $::env(ECO_OUTPUT)

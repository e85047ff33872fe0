# ============================================================================
# eco.tcl  Sizing ECO of the routed bank group
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(GROUP_ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off extracts with the kit's nominal rules and scales capacitance by
# 1.12 at slow and 0.88 at fast, the spread of the kit's other rule sets. The
# flow's final extraction uses the same rules, so its SPEF is scaled alike.
set spef_file [open $::env(GROUP_ECO_SOURCE)/6_final.spef]
set spef_text [read $spef_file]
close $spef_file

foreach {corner scale} {slow 1.12 fast 0.88} {
  set corner_spef $::env(OBJECTS_DIR)/eco_$corner.spef
  set corner_file [open $corner_spef w]
  puts -nonewline $corner_file \
    [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $corner_file
  log_cmd read_spef -corner $corner $corner_spef
}
unset spef_text

# Functional mode, the sign-off mode with the shortest period
set ::clock_tree_built 1
log_cmd read_sdc $::env(GROUP_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -violators

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
log_cmd remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# With test_mode high the bypass mux passes the rst_n port straight to every
# reset pin, so in capture the port budget covers the whole tree. The flow
# times the tree only from the second synchronizer stage, a full cycle, and
# built it of single-drive buffers. The tree, its mux and the port buffer
# are sized up here.
proc buffer_tree {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lappend buffers $inst
    lappend buffers {*}[buffer_tree [[$inst findITerm X] getNet]]
  }
  return $buffers
}

set synchronized [[sta::sta_to_db_inst [lindex [get_cells u_reset.second_stage*] 0]] findITerm Q]
foreach iterm [[$synchronized getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set bypass [$iterm getInst]
  }
}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}

foreach inst [buffer_tree [[$bypass findITerm X] getNet]] {
  replace_cell [$inst getName] sg13g2_buf_4
}
replace_cell [$bypass getName] sg13g2_mux2_2
replace_cell [$port_buffer getName] sg13g2_buf_2

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Sizing only, so that every net keeps its extracted parasitics.
log_cmd repair_timing -setup -setup_margin 0.1 -sequence sizeup \
  -match_cell_footprint -verbose

# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------
# Each driver over its limit takes the next drive strength of its family.
# Sign-off's extraction of the rerouted nets reads up to 1% more than the
# flow's, so every driver is held to 97% of the smallest limit, 0.3 pF.
set_max_capacitance 0.291 [current_design]
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set violations [sta::redirect_string_end]

foreach {line name} [regexp -all -inline -line {^(\S+)/\S+\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violations] {
  # The report drops the escapes of bus brackets in register names
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 330 "no instance $name in the database"
  }
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^(.*)_(\d+)$} $master -> family drive
  foreach stronger {2 4 8 16} {
    if {$stronger > $drive && [llength [get_lib_cells */${family}_$stronger]]} {
      replace_cell $name ${family}_$stronger
      break
    }
  }
}

puts "After sizing, extracted parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -violators

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The SRAM's hold time of 0.29 ns at fast leaves some of its data and address
# inputs a few picoseconds short once routed. Delay buffers go in front of
# the pins within the margin.
log_cmd repair_timing -hold -hold_margin 0.05 -verbose

puts "After hold repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that kept their master are locked, so that only new and resized
# cells move.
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
  $inst setPlacementStatus [dict get $status [$inst getName]]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "Rerouting [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1]
log_cmd detailed_route {*}$route_args

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(GROUP_ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

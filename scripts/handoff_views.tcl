# ============================================================================
# handoff_views.tcl  Timing model of one level, mode and corner
# ============================================================================
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Final database at one corner
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model takes the slow
# clock-to-output.
if {[llength $::env(HANDOFF_LIBS)] == 0} {
  error "no Liberty files for corner $corner"
}
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)

# Sign-off extracts a copy of the database in which the escaped slashes of
# clock tree names under a kept module are plain. The names are made the
# same here, or those nets go unannotated.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
# Port budgets and drive belong to the integrating design. write_timing_model
# would count a driving cell into every arc of its port, the clock ports'
# included, so the three commands are ignored while the mode is read.
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# write_timing_model relates arcs only to clocks on ports. Clocks generated
# inside, such as the shift phases, are removed, so that their master clock
# reaches the flip-flops through the phase gates.
set generated [get_clocks -quiet -filter "is_generated == 1"]
if {[llength $generated]} {
  delete_generated_clock $generated
}
set_propagated_clock [all_clocks]

# write_timing_model would count the clocks' source latency into the model.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -scene $corner -library_name ${level}_${mode}_${corner} -cell_name $level \
  $::env(HANDOFF_OUT)

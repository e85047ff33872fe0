# ============================================================================
# scan_enable_timing.tcl  Scan enable settling within the pulse gap
# ============================================================================
# Every mode holds test_scan_en constant, so no sign-off mode times its
# change. Here the capture constraints are read with the pin free: the
# tester changes it while test_clk is low, and the test clock generator
# passes no pulse for four cycles after each change.
set ::env(FLAT_MODE) capture
source [file join [file dirname [info script]] flat_design.tcl]

set cycles       [setting SCAN_ENABLE_CYCLES 4]
set setup_margin [setting SETUP_MARGIN_NS 0.0]
set hold_margin  [setting HOLD_MARGIN_NS 0.0]
set label        "scan_enable/$role"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# A level whose constraints already budget the port keeps that budget.
set enable [get_ports test_scan_en]
unset_case_analysis $enable
if {[catch {set_input_delay -clock test_clk -clock_fall 0.0 $enable}]} {
  puts "test_scan_en keeps the input delay of [file tail $sdc]"
}
set_multicycle_path -setup $cycles -from $enable
set_multicycle_path -hold [expr {$cycles - 1}] -from $enable

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Every scan enable of a flip-flop or clock gate is reached, except those
# tied off, such as the test clock generator's own flip-flops.
set reached [dict create]
foreach end [sta::find_timing_paths -from $enable -path_delay max \
               -group_path_count 100000000 -endpoint_path_count 1] {
  dict set reached [get_full_name [$end pin]] 1
}

proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

set enables [get_pins -hierarchical -quiet */SCE]
set tied_count 0
set missed {}
foreach pin $enables {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    continue
  }
  if {[tied $pin]} {
    incr tied_count
  } else {
    lappend missed $name
  }
}
report "$label endpoints" [expr {[llength $enables] > 0 && [llength $missed] == 0}] \
  [format "%d scan enables, %d reached, %d tied off, %d missed%s" [llength $enables] \
    [expr {[llength $enables] - $tied_count - [llength $missed]}] $tied_count [llength $missed] \
    [expr {[llength $missed] ? ", first [lindex $missed 0]" : ""}]]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {side check margin} [list max setup $setup_margin min hold $hold_margin] {
  set ends [sta::find_timing_paths -from $enable -path_delay $side -group_path_count 1 \
              -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    report "$label $check" 0 "no timed path from test_scan_en"
    continue
  }
  set worst [lindex $ends 0]
  set slack [$worst slack]
  report "$label $check" [expr {$slack * 1e9 >= $margin}] \
    [format "worst %s ns at %s, %d cycles, margin %.3f ns" [ns $slack] \
       [get_full_name [$worst pin]] $cycles $margin]
  report_checks -from $enable -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > scan_enable_$check.rpt
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts "$label: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

# ============================================================================
# scan_enable_timing.tcl  Scan enable change against the test clock generator
#                         and the pulse gap
# ============================================================================
# Every mode holds test_scan_en constant, so no sign-off mode times its
# change. Here the capture constraints are read with the pin free. The tester
# changes it at a falling edge of test_clk, within the input budget of the
# Integration Notes (Section 6), counted at the pins.
#
# At the top, the test clock generator must see the change before the next
# rising edge, half a cycle later: its phase gates' enables and its
# flip-flops (scan_en_sample, gap_count, phase_count, pulse_enable) are
# timed with no multicycle. The generator then passes no pulse for four
# cycles, so every other scan enable, of a flip-flop or of a clock gate, has
# four cycles (Design Specification, Section 5.4).
set ::env(FLAT_MODE) capture
source [file join [file dirname [info script]] flat_design.tcl]

set cycles       [setting SCAN_ENABLE_CYCLES 4]
set budget       [setting SCAN_ENABLE_INPUT_NS 2.0]
set setup_margin [setting SETUP_MARGIN_NS 0.0]
set hold_margin  [setting HOLD_MARGIN_NS 0.0]
set label        "scan_enable/$role"

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# A level whose constraints already budget the port keeps that budget.
set enable [get_ports test_scan_en]
unset_case_analysis $enable
if {[catch {
  set_input_delay -clock test_clk -clock_fall -max $budget $enable
  set_input_delay -clock test_clk -clock_fall -min 0.0 $enable
}]} {
  puts "test_scan_en keeps the input delay of [file tail $sdc]"
}
set_multicycle_path -setup $cycles -from $enable
set_multicycle_path -hold [expr {$cycles - 1}] -from $enable

# ----------------------------------------------------------------------------
# Test clock generator
# ----------------------------------------------------------------------------
# Every endpoint inside the generator that the pin reaches keeps the
# half-cycle path, since an exception to these pins outranks the one from the
# pin alone. Each of the named flip-flops and the four phase gates must be
# among them.
set generator_parts {
  scan_en_sample  {^u_test_clock/scan_en_sample[\[$/]}
  gap_count       {^u_test_clock/gap_count[\[$/]}
  phase_count     {^u_test_clock/phase_count[\[$/]}
  pulse_enable    {^u_test_clock/pulse_enable[\[$/]}
  phase_gate_0    {^u_test_clock/g_phase\[0\]\.u_gate/u_cell/GATE$}
  phase_gate_1    {^u_test_clock/g_phase\[1\]\.u_gate/u_cell/GATE$}
  phase_gate_2    {^u_test_clock/g_phase\[2\]\.u_gate/u_cell/GATE$}
  phase_gate_3    {^u_test_clock/g_phase\[3\]\.u_gate/u_cell/GATE$}
}
set generator_pins {}
if {$flat} {
  foreach end [sta::find_timing_paths -from $enable -path_delay max \
                 -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {[string match u_test_clock/* $name]} {
      lappend generator_pins [$end pin]
    }
  }
  set names [lmap pin $generator_pins {get_full_name $pin}]
  set absent {}
  foreach {part pattern} $generator_parts {
    if {[llength [lsearch -all -regexp $names $pattern]] == 0} {
      lappend absent $part
    }
  }
  report "$label generator_endpoints" [expr {[llength $absent] == 0}] \
    [format "%d endpoints in u_test_clock%s" [llength $generator_pins] \
      [expr {[llength $absent] ? ", none of [join $absent {, }]" : ", every flip-flop and phase gate"}]]
  if {[llength $generator_pins] > 0} {
    set_multicycle_path -setup 1 -from $enable -to $generator_pins
    set_multicycle_path -hold 0 -from $enable -to $generator_pins
  }
}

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
# The generator's endpoints against the half-cycle path, every other one
# against the gap. The change comes at the falling edge, half a period after
# the rising edge (the clock's duty cycle is 50%).
set fall [expr {[get_property [get_clocks test_clk] period] / 2.0}]
set classes [expr {$flat ? {gap generator} : {gap}}]
foreach {side check margin} [list max setup $setup_margin min hold $hold_margin] {
  set worst [dict create]
  foreach end [sta::find_timing_paths -from $enable -path_delay $side -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    set class [expr {$flat && [string match u_test_clock/* [get_full_name [$end pin]]] ? "generator" : "gap"}]
    if {![dict exists $worst $class] || [$end slack] < [[dict get $worst $class] slack]} {
      dict set worst $class $end
    }
  }
  foreach class $classes {
    set item [expr {$class eq "gap" ? "$label $check" : "$label generator_$check"}]
    if {![dict exists $worst $class]} {
      report $item 0 "no timed path from test_scan_en"
      continue
    }
    set end [dict get $worst $class]
    set slack [$end slack]
    if {$class eq "gap"} {
      set detail [format "worst %s ns at %s, %d cycles, margin %.3f ns" [ns $slack] \
                    [get_full_name [$end pin]] $cycles $margin]
    } else {
      set detail [format "worst %s ns at %s, half a cycle, arrival %.3f ns after the falling edge, margin %.3f ns" \
                    [ns $slack] [get_full_name [$end pin]] [expr {[$end data_arrival_time] * 1e9 - $fall}] $margin]
    }
    report $item [expr {$slack * 1e9 >= $margin}] $detail
  }
  report_checks -from $enable -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > scan_enable_$check.rpt
  if {[llength $generator_pins] > 0} {
    report_checks -from $enable -to $generator_pins -path_delay $side -group_path_count 20 \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
      > scan_enable_generator_$check.rpt
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts "$label: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

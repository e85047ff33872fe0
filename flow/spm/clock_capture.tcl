# ============================================================================
# clock_capture.tcl  The test clock's paths to the clock muxes balanced
# ============================================================================
# Sourced by post_cts.tcl after clock_balance.tcl. In functional operation
# clk reaches each group's clock mux and the core clock mux through the
# tree, which sets each group's pin against the top's registers. In capture
# the test clock reaches the same muxes through the phase gates instead:
# group k through phase gate k, the top through phase gate 0, on paths that
# the tree builder does not balance against clk. In r31 the top's registers
# at the group pins saw the capture edge 0.4 to 1.4 ns after the groups' own
# registers, against 0.3 ns allowed. Here each mux's test clock input is
# delayed so that the test clock reaches every group mux, against the core
# mux, at the same offset as clk does. Where a group mux is late, the core
# and APB muxes are delayed instead, and the other group muxes with them.
source [file join [file dirname [info script]] clock_lib.tcl]

set capture_block [ord::get_db_block]

proc capture_mux {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 351 "no clock mux matches $pattern"
}

# Output arrivals of a mux, functional and test. The flow's constraints put
# a shift clock on each phase gate, which the test clock passes in capture
# too, so the test clock is read as the phase's shift clock: the arrival
# counts the test clock's latency up to the gate.
proc capture_arrivals {mux phase} {
  set out [$mux getName]/X
  set func [clock_latency $out core_clk]
  set test [clock_latency $out shift_clk$phase]
  if {$func eq "" || $test eq ""} {
    utl::error FLW 352 "no core_clk or shift_clk$phase arrival at $out"
  }
  return [list $func $test]
}

# Delay buffers ahead of a mux's test clock input until it is later by
# about delay ns; each buffer's worth is measured as it goes in.
# The mux's output is measured, since the buffers also sharpen the slew at
# its input: measured at the input, one mux ended 0.215 ns short.
proc capture_delay {mux phase delay} {
  set pin [$mux getName]/A1
  set out [$mux getName]/X
  set start [clock_latency $out shift_clk$phase]
  set count 0
  while {[clock_latency $out shift_clk$phase] - $start < $delay - $::capture_half_step} {
    set iterm [[ord::get_db_block] findITerm $pin]
    set box [$mux getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name capture_$::capture_count
    incr ::capture_count
    insert_buffer -buffer_cell $::balance_delay -net [[$iterm getNet] getName] -load_pins [get_pins $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr count
    if {$count > 40} {
      utl::error FLW 353 "the test clock input of [$mux getName] is not $delay ns later after $count buffers"
    }
  }
  return $count
}

set ::capture_count     0
set ::capture_half_step 0.03

set core_mux [capture_mux {^u_test_clock/u_core_mux/u_cell$}]
set apb_mux  [capture_mux {^u_test_clock/u_apb_mux/u_cell$}]
lassign [capture_arrivals $core_mux 0] core_func core_test

# Offset of each group mux against the core mux, functional less test: a
# positive offset wants that much delay on the group mux's test input.
set offsets {}
foreach group [clock_groups] {
  if {![regexp {(\d+)$} [$group getName] -> index]} {
    utl::error FLW 354 "partition instance [$group getName] has no group index"
  }
  set mux [capture_mux "^u_test_clock/g_group\\\\?\\\[$index\\\\?\\\]\\.u_mux/u_cell\$"]
  lassign [capture_arrivals $mux $index] func test
  dict set offsets [$mux getName] [list $mux $index [expr {($func - $core_func) - ($test - $core_test)}]]
}

set least [tcl::mathfunc::min {*}[lmap {name entry} $offsets {lindex $entry 2}]]
set core_delay [expr {max(0.0, -$least)}]
set buffers 0
if {$core_delay > $::capture_half_step} {
  incr buffers [capture_delay $core_mux 0 $core_delay]
  incr buffers [capture_delay $apb_mux 0 $core_delay]
}
dict for {name entry} $offsets {
  lassign $entry mux index offset
  set delay [expr {$offset + $core_delay}]
  if {$delay > $::capture_half_step} {
    incr buffers [capture_delay $mux $index $delay]
  }
}

# What the muxes read now
lassign [capture_arrivals $core_mux 0] core_func core_test
set worst 0.0
dict for {name entry} $offsets {
  lassign $entry mux index
  lassign [capture_arrivals $mux $index] func test
  set error [expr {($func - $core_func) - ($test - $core_test)}]
  set worst [expr {max($worst, abs($error))}]
  utl::info FLW 355 [format "%s: test clock %.3f ns against the core mux, clk %.3f ns" $name \
    [expr {$test - $core_test}] [expr {$func - $core_func}]]
}
utl::info FLW 356 [format "test clock inputs of the clock muxes: %d delay buffers, the core mux delayed %.3f ns, offsets within %.3f ns" \
  $buffers $core_delay $worst]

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
# mux is delayed instead, and the other group muxes with them.
# The delay buffers are made in a stack at each mux, where the estimate
# sees no wire between them; once placed they are measured again and each
# chain corrected. The APB tree's delay chain (apb_tree.tcl) is then set
# again against the core's registers at the ports: delayed along with the
# core mux and estimated in a stack, the APB registers stood 0.80 ns after
# the port registers' mean in capture at slow (run r36), against 0.5 ns
# allowed.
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

# ----------------------------------------------------------------------------
# Once placed
# ----------------------------------------------------------------------------
# The buffer that drives a pin directly, if it is one of the chain's
proc capture_chain_last {pin pattern} {
  set driver [clock_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Each group mux's test input loses or gains the buffers that its error is
# worth, at the step of a capture buffer as placed.
proc capture_retime {mux phase core_func core_test} {
  lassign [capture_arrivals $mux $phase] func test
  set error [expr {($func - $core_func) - ($test - $core_test)}]
  set pin [[ord::get_db_block] findITerm [$mux getName]/A1]
  set step 0.1
  set last [capture_chain_last $pin *capture_*]
  if {$last ne "NULL"} {
    set step [expr {max(0.05, [clock_latency [clock_pin_name $pin] shift_clk$phase] \
                              - [clock_latency [clock_pin_name [$last findITerm A]] shift_clk$phase])}]
  }
  set change [expr {round($error / $step)}]
  set made 0
  while {$change < 0} {
    set last [capture_chain_last $pin *capture_*]
    if {$last eq "NULL"} {
      break
    }
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    $pin disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    $pin connect $input_net
    incr change
    incr made -1
  }
  set box [$mux getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  while {$change > 0} {
    set name capture_$::capture_count
    incr ::capture_count
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::balance_delay] $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$pin getNet]
    $pin disconnect
    [$inst findITerm X] connect $net
    $pin connect $net
    incr change -1
    incr made
  }
  return $made
}

# Registers at the top's ports, on the core or the APB side, and their mean
# test clock arrival
proc capture_port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      foreach inst [clock_load_registers $net] {
        dict set found [$inst getName] $inst
      }
    } else {
      set inst [clock_source_register $net]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}

proc capture_mean_test {insts} {
  set times {}
  set count [llength $insts]
  set most 64
  if {$count > $most} {
    set insts [lmap i [lsearch -all [lrepeat $most x] x] {lindex $insts [expr {($i * $count) / $most}]}]
  }
  foreach inst $insts {
    set time [clock_latency [clock_pin_name [clock_pin $inst]] shift_clk0]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    utl::error FLW 357 "no port register sees shift_clk0"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The APB chain sits between the APB mux's output and its tree: a stage
# more or less at the mux
proc capture_apb_stage {apb_mux change} {
  set output [$apb_mux findITerm X]
  set fence [$apb_mux getGroup]
  set box [$apb_mux getBBox]
  while {$change < 0} {
    set net [$output getNet]
    set first NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match *apb_tree_delay_* [[$iterm getInst] getName]]} {
        set first [$iterm getInst]
      }
    }
    if {$first eq "NULL" || [llength [$net getITerms]] != 2} {
      utl::warn FLW 358 "the APB mux drives no chain stage alone; the chain is not shortened further"
      break
    }
    set next [[$first findITerm X] getNet]
    $output disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
    $output connect $next
    incr change
  }
  while {$change > 0} {
    set name apb_tree_delay_$::apb_inserted
    incr ::apb_inserted
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::apb_chain_cell] $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    if {$fence ne "NULL"} {
      $fence addInst $inst
    }
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    set old [$output getNet]
    $output disconnect
    $output connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $old
    incr change -1
  }
}

set apb_root [[$apb_mux findITerm X] getNet]
set core_ports {}
set apb_ports {}
foreach inst [capture_port_registers] {
  lassign [clock_tap $inst] driver net
  if {$driver ne "NULL" && [$driver getInst] eq $apb_mux} {
    lappend apb_ports $inst
  } elseif {$driver ne "NULL" && [$driver getInst] eq $core_mux} {
    lappend core_ports $inst
  }
}
if {![llength $apb_ports] || ![llength $core_ports]} {
  utl::error FLW 359 "port registers: [llength $core_ports] below the core mux, [llength $apb_ports] below the APB mux"
}

for {set pass 0} {$pass < 2} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  lassign [capture_arrivals $core_mux 0] core_func core_test
  set changed 0
  dict for {name entry} $offsets {
    lassign $entry mux index
    incr changed [capture_retime $mux $index $core_func $core_test]
  }
  # The APB chain: its stage as placed, from the mux to the chain's end
  set gap [expr {[capture_mean_test $core_ports] - [capture_mean_test $apb_ports]}]
  set stage_count 0
  set net [[$apb_mux findITerm X] getNet]
  set end [$apb_mux findITerm X]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match *apb_tree_delay_* [[$iterm getInst] getName]] && [llength [$net getITerms]] == 2} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr stage_count
    set end [$next findITerm X]
    set net [$end getNet]
  }
  set stage 0.1
  if {$stage_count > 0} {
    set stage [expr {max(0.05, ([clock_latency [clock_pin_name $end] shift_clk0] \
                                - [clock_latency [$apb_mux getName]/X shift_clk0]) / $stage_count)}]
  }
  set apb_change [expr {round($gap / $stage)}]
  capture_apb_stage $apb_mux $apb_change
  utl::info FLW 360 [format "capture pass %d: %+d buffers at the group muxes; APB port registers %.3f ns before the core's, chain of %d stages of %.3f ns %+d" \
    $pass $changed $gap $stage_count $stage $apb_change]
}
detailed_placement
estimate_parasitics -placement
lassign [capture_arrivals $core_mux 0] core_func core_test
set worst 0.0
dict for {name entry} $offsets {
  lassign $entry mux index
  lassign [capture_arrivals $mux $index] func test
  set worst [expr {max($worst, abs(($func - $core_func) - ($test - $core_test)))}]
}
utl::info FLW 361 [format "once placed: clock mux offsets within %.3f ns; APB port registers %.3f ns before the core's" \
  $worst [expr {[capture_mean_test $core_ports] - [capture_mean_test $apb_ports]}]]

# ============================================================================
# apb_tree.tcl  APB tree delayed to the core tree's test-mode latency
# ============================================================================
# In test operation the APB and core trees hang off the same phase gate, so
# their registers share test_clk. The core tree carries the groups'
# insertion delay and the APB tree does not: in the first routed top the
# APB registers were clocked 2.9 ns before the core registers (capture,
# slow), which broke hold into the core side's synchronizers and at the APB
# outputs, and the port skew bar. A chain of buffers at the root of the APB
# tree closes the gap. In functional operation the APB clock is
# asynchronous to the core clock and its port budgets follow the mean
# arrival, so the added latency costs nothing there.

set ::apb_block [ord::get_db_block]

# Clock sinks below a clock net, through the tree's buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc mux_output_net {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 271 "clock mux $name not found"
  }
  return [[$inst findITerm X] getNet]
}

# Mean latency at each corner over the registers below a net. Both muxes
# take phase gate 0, and the flow's constraints name its output shift_clk0,
# whose edges are those of test_clk.
proc mean_test_latency {net} {
  sta::worst_slack_cmd max
  set total [dict create slow 0.0 fast 0.0]
  set count 0
  foreach iterm [clock_sinks $net] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $latency shift_clk0 slow] || ![dict exists $latency shift_clk0 fast]} {
      continue
    }
    foreach corner {slow fast} {
      dict set total $corner [expr {[dict get $total $corner] + [dict get $latency shift_clk0 $corner]}]
    }
    incr count
  }
  if {$count == 0} {
    utl::error FLW 272 "no register below [$net getName] sees shift_clk0"
  }
  return [dict create slow [expr {[dict get $total slow] / $count}] \
                      fast [expr {[dict get $total fast] / $count}] count $count]
}

# ============================================================================
# Test-mode latencies
# ============================================================================
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
estimate_parasitics -placement

set core_mux u_test_clock/u_core_mux/u_cell
set ::apb_mux  u_test_clock/u_apb_mux/u_cell
set core_latency [mean_test_latency [mux_output_net $core_mux]]
set apb_latency  [mean_test_latency [mux_output_net $::apb_mux]]

proc report_latencies {core apb} {
  utl::info FLW 273 [format "shift_clk0 latency (slow/fast): core %.3f/%.3f ns over %d registers, APB %.3f/%.3f ns over %d" \
    [expr {[dict get $core slow] * 1e9}] [expr {[dict get $core fast] * 1e9}] [dict get $core count] \
    [expr {[dict get $apb slow] * 1e9}] [expr {[dict get $apb fast] * 1e9}] [dict get $apb count]]
}
report_latencies $core_latency $apb_latency

# ============================================================================
# Delay chain
# ============================================================================
# One buffer at the APB mux gives the delay of a stage at each corner. The
# chain's length then leaves the smaller of the two corners' worst gaps,
# since the trees scale differently from slow to fast and hold across the
# crossings must hold at both. The buffers join the mux's fence.
set ::apb_chain_cell sg13g2_buf_2
set chain_limit      60
set mux_inst         [$::apb_block findInst $::apb_mux]
set mux_box          [$mux_inst getBBox]
set dbu              [$::apb_block getDbUnitsPerMicron]
set ::apb_location   [list [expr {[$mux_box xMin] / double($dbu)}] [expr {[$mux_box yMin] / double($dbu)}]]
set ::apb_fence      [$mux_inst getGroup]
set ::apb_inserted   0

proc add_stage {} {
  set name apb_tree_delay_$::apb_inserted
  insert_buffer -buffer_cell $::apb_chain_cell -net [[mux_output_net $::apb_mux] getName] \
    -location $::apb_location -buffer_name $name -net_name ${name}_net
  if {$::apb_fence ne "NULL"} {
    $::apb_fence addInst [$::apb_block findInst $name]
  }
  incr ::apb_inserted
}

proc measure_apb {} {
  estimate_parasitics -placement
  return [mean_test_latency [mux_output_net $::apb_mux]]
}

set gap_slow [expr {[dict get $core_latency slow] - [dict get $apb_latency slow]}]
set gap_fast [expr {[dict get $core_latency fast] - [dict get $apb_latency fast]}]
if {$gap_slow > 0.0 && $gap_fast > 0.0} {
  add_stage
  set first      [measure_apb]
  set stage_slow [expr {[dict get $first slow] - [dict get $apb_latency slow]}]
  set stage_fast [expr {[dict get $first fast] - [dict get $apb_latency fast]}]
  set best_count 1
  set best_gap   inf
  for {set count 1} {$count <= $chain_limit} {incr count} {
    set worst [expr {max(abs($gap_slow - $count * $stage_slow), abs($gap_fast - $count * $stage_fast))}]
    if {$worst < $best_gap} {
      set best_gap   $worst
      set best_count $count
    }
  }
  while {$::apb_inserted < $best_count} {
    add_stage
  }
  set apb_latency [measure_apb]
}

utl::info FLW 274 "$::apb_inserted $::apb_chain_cell inserted at the APB tree's root"
report_latencies $core_latency $apb_latency

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_scan_en]

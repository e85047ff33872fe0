# ============================================================================
# clock_lib.tcl  Clock network queries of the top
# ============================================================================
# Latencies are the slow corner's, where the tree is balanced, read with
# the parasitics that the caller has set up.

# In ns, of one clock: with the test modes free, as in the flow's own
# constraints, a pin also sees the shift clocks.
# In the clock plan, a register's or latch's clock pin is read at the edge
# that it acts on, as the latencies of the group-pin skew check are read: a
# lockup latch opens on the falling edge at GATE_N, which reached the latches
# 0.12 to 0.23 ns after the rising edge through their feeds (run r37, routed,
# slow), so that latches balanced on the rising edge stood that much late.
# Every other pin is read at the rising edge.
proc clock_latency {name {clock core_clk}} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set edge rise
  if {[clock_plan]} {
    set active [::clock_arrival::active_edge $vertex]
    if {$active ne ""} {
      set edge $active
    }
  }
  set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
  if {![dict exists $arrivals $clock slow]} {
    return {}
  }
  return [expr {[dict get $arrivals $clock slow] * 1e9}]
}

proc clock_buffer_cell {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_gate_cell {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  foreach name {CLK GATE_N GATE} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_sequential {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [clock_pin $inst] ne "NULL" && ![clock_gate_cell $inst]}]
}

proc clock_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer on a data path: a buffer, or a hold delay cell that the timing
# ECO adds (the scan paths from the groups to the lockup latches take them)
proc clock_data_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The register that drives a net through buffers, or NULL
proc clock_source_register {net} {
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[clock_data_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [expr {[clock_sequential $inst] ? $inst : "NULL"}]
  }
  return NULL
}

# Registers whose data pins a net reaches through buffers
proc clock_load_registers {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_data_buffer $inst]} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[clock_sequential $inst] && $iterm ne [clock_pin $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# The partition instances, sorted by name
proc clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "spm_group"} {
      lappend groups $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $groups]
}

# The clock plan of runs r33 to r36 (Design Specification, Section 5.6):
# on unless CLOCK_PLAN=0 (flow/spm/config.mk sets the default to 1).
proc clock_plan {} {
  return [expr {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "1"}]
}

# The group's own insertion to its pin registers. By default the slow
# view's max_clock_tree_path. In the clock plan, the middle of its
# min_clock_tree_path and max_clock_tree_path: a group's pin registers
# spread over nearly the whole range (r31: 4.015 to 4.363 ns at slow,
# against 1.342 and 1.720 ns of insertion), and its port budgets count from
# their mean; aimed at the maximum, the top's registers stood 0.19 ns after
# that mean.
proc clock_group_insertion {} {
  set view_file [open [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
  set view_text [read $view_file]
  close $view_file
  set ends {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    set values [regexp -all -inline $pattern $view_text]
    if {![llength $values]} {
      utl::error FLW 311 "no ${kind}_clock_tree_path in the group's slow view"
    }
    lappend ends [tcl::mathfunc::$kind {*}[lmap {match value} $values {set value}]]
  }
  if {![clock_plan]} {
    return [lindex $ends 1]
  }
  return [expr {([lindex $ends 0] + [lindex $ends 1]) / 2.0}]
}

# Top registers at a group's pins: they drive its inputs or take its outputs
# through buffers alone. Returns instance names.
proc clock_facing_registers {group} {
  set registers {}
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set source [clock_source_register $net]
      if {$source ne "NULL"} {
        dict set registers [$source getName] 1
      }
    } else {
      foreach load [clock_load_registers $net] {
        dict set registers [$load getName] 1
      }
    }
  }
  return [dict keys $registers]
}

# The first cell above a register's clock pin that is no buffer: a clock
# gate, a mux or the root
proc clock_tap {inst} {
  set net [[clock_pin $inst] getNet]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer_cell [$driver getInst]]} {
      return [list $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_summary {times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $low $mean $high]
}

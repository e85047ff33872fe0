# ============================================================================
# check_targets.tcl  Utilization and scan targets of a final database
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 52.0
set utilization_margin 1.0
set chain_count        6
set chain_imbalance    1
set first_stage        *first_stage*

set results {}

proc report {item passed detail} {
  upvar #0 results results
  lappend results $passed
  puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc judge {item body} {
  if {[catch {uplevel #0 $body} message]} {
    report $item 0 "could not be judged: $message"
  }
}

foreach name {LEVEL LEVEL_ODB SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs             $name is not set"
    exit 1
  }
}
foreach name {LEVEL_ODB SCAN_CHAINS} {
  if {![file readable $::env($name)]} {
    puts "FAIL inputs             missing $::env($name)"
    exit 1
  }
}
if {[info exists ::env(TARGET_UTILIZATION)]} {
  set target_utilization $::env(TARGET_UTILIZATION)
}
set level $::env(LEVEL)
if {[catch {read_db $::env(LEVEL_ODB)} message]} {
  puts "FAIL inputs             cannot read $::env(LEVEL_ODB): $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {box} {
  upvar #0 dbu dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The core is sized for the cells that the netlist brings to placement and
# the macros. What the tree, repair, hold repair and antenna diodes add later
# is named by these prefixes, and is reported beside it.
set added_by_flow {clkbuf* clkload* delaybuf* fanout* wire* load_slew* max_cap* max_length* rebuffer* split* hold* ANTENNA* antenna_*}

if {$level eq "spm_group"} {
  judge utilization {
    set used  0.0
    set added 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set inst_area [area [$inst getBBox]]
      set flow_cell 0
      foreach pattern $added_by_flow {
        if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
          set flow_cell 1
        }
      }
      if {$flow_cell} {
        set added [expr {$added + $inst_area}]
      } else {
        set used [expr {$used + $inst_area}]
      }
    }
    set core_area [area [$block getCoreArea]]
    set percent [expr {100.0 * $used / $core_area}]
    report utilization [expr {abs($percent - $target_utilization) <= $utilization_margin}] \
      [format "%.2f%% of the core (cells and macros), target %.1f +/- %.0f; %.2f%% with the %.0f um2 that the tree and repairs added" \
        $percent $target_utilization $utilization_margin [expr {100.0 * ($used + $added) / $core_area}] $added]
  }
}

# ----------------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------------
# The stitching writes each chain as "chain K START N flip-flops", the
# flip-flops in order, and the port it ends on. START is the scan input port,
# or at the top the lockup latch after the last group.
set file [open $::env(SCAN_CHAINS)]
set lines [split [read $file] \n]
close $file

set recorded {}
set chain ""
set problems {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) flip-flops$} $line -> chain start length]} {
    dict set recorded $chain [dict create start $start length $length flops {} end ""]
  } elseif {$chain eq ""} {
    lappend problems "unparsed line '$line'"
  } elseif {[regexp {^scan_out\[(\d+)\]$} $line -> index]} {
    dict set recorded $chain end $line
    if {$index != $chain} {
      lappend problems "chain $chain ends on $line"
    }
    set chain ""
  } else {
    dict set recorded $chain flops [linsert [dict get $recorded $chain flops] end $line]
  }
}
dict for {k chain} $recorded {
  if {[llength [dict get $chain flops]] != [dict get $chain length]} {
    lappend problems "chain $k lists [llength [dict get $chain flops]] flip-flops for [dict get $chain length]"
  }
  if {[dict get $chain end] eq ""} {
    lappend problems "chain $k has no end"
  }
}
report chain_record [expr {![llength $problems] && [dict size $recorded] > 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] \
    : "[dict size $recorded] chains in [file tail $::env(SCAN_CHAINS)] of [join [lmap {k chain} $recorded {dict get $chain length}] {, }] flip-flops"}]

# ----------------------------------------------------------------------------
# Chains in the database
# ----------------------------------------------------------------------------
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}

proc is_buffer {inst} {
  upvar #0 buffer_masters buffer_masters
  foreach pattern $buffer_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Input pins and ports reached from a net through buffers
proc loads_through_buffers {net} {
  set pins {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      lappend pins $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [loads_through_buffers [$output getNet]] more_pins more_ports
        lappend pins {*}$more_pins
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $pins $ports]
}

# The top gates each chain's end with the test mode, so the port may lie
# behind a few logic cells (an inverter and a NOR for the AND).
proc reaches {net port {levels 3}} {
  lassign [loads_through_buffers $net] pins ports
  foreach bterm $ports {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$levels == 0} {
    return 0
  }
  foreach pin $pins {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $port [expr {$levels - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc start_net {start} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $start]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set inst [$block findInst $start]
  if {$inst eq "NULL"} {
    error "no port or instance $start"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "$start drives no net"
}

# Flip-flops left out of scan on purpose, such as the test clock
# generator's, have their scan enable tied off.
proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set traced {}
judge scan_chains {
  set problems {}
  set visited [dict create]
  set scan_flops 0
  set tied 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[tied [[$inst findITerm SCE] getNet]]} {
      incr tied
    } else {
      incr scan_flops
    }
  }
  if {[dict size $recorded] != $chain_count} {
    lappend problems "[dict size $recorded] chains recorded, $chain_count wanted"
  }
  dict for {k chain} $recorded {
    set port scan_out\[$k\]
    set net [start_net [dict get $chain start]]
    set order {}
    while {![reaches $net $port]} {
      set next {}
      lassign [loads_through_buffers $net] pins ports
      foreach pin $pins {
        if {[[$pin getMTerm] getName] eq "SCD"} {
          lappend next [$pin getInst]
        }
      }
      if {[llength $next] != 1} {
        lappend problems "chain $k branches or stops after [llength $order] flip-flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $visited [$flop getName]]} {
        lappend problems "chain $k loops at [$flop getName]"
        break
      }
      dict set visited [$flop getName] $k
      lappend order [$flop getName]
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $k stops at [$flop getName]"
        break
      }
    }
    dict set traced $k $order
    if {$order ne [dict get $chain flops]} {
      lappend problems "chain $k in the database ([llength $order] flip-flops) differs from the record ([dict get $chain length])"
    }
  }
  if {[dict size $visited] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flip-flops in no chain"
  }
  report scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] \
      : "$chain_count chains traced from their start to scan_out, as recorded, every scan flip-flop in one ($tied with a tied scan enable left out)"}]
}

judge chain_balance {
  set lengths [lmap {k order} $traced {llength $order}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  report chain_balance [expr {$spread <= $chain_imbalance && [llength $lengths] == $chain_count}] \
    "lengths [join $lengths {, }], apart by $spread, at most $chain_imbalance"
}

# A chain that ends on a synchronizer's first stage makes the scan output a
# crossing from that flip-flop's asynchronous input.
judge chain_ends {
  set wrong {}
  dict for {k order} $traced {
    if {![llength $order]} {
      lappend wrong "chain $k is empty"
    } elseif {[string match $first_stage [lindex $order end]]} {
      lappend wrong "chain $k ends on [lindex $order end]"
    }
  }
  report chain_ends [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "no chain ends on a synchronizer's first stage"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts "$level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

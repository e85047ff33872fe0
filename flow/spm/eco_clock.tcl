# ============================================================================
# eco_clock.tcl  Clock edits of a timing ECO round on the routed top
# ============================================================================
# Sourced by eco.tcl in a functional session, ahead of repair, with the
# extraction and the estimate of changed nets loaded.
#
# Long leaf nets. The tree builder hung registers up to 1,300 um apart on
# one leaf buffer (spine 3, lane 0, in r22): sign-off read a clock slew of
# 517 ps at typical against 150. Such a net gets a chain of repeaters that
# follows its sinks outward from the driver, so that no segment is long.
#
# Release gates. Each reorder port's release gate is a clock-gating cell fed
# from the top of the tree, about 0.9 ns before the core registers whose
# logic computes its enable (r22: setup -0.908 ns at slow on the gate). The
# gate's own registers sit another 0.5 ns down, with 3.5 ns to spare on
# their outputs. A chain of buffers ahead of the gate's clock pin delays the
# gate and its registers (useful skew); hold repair follows in every mode.
# Those registers drive the read-data ports, so sign-off's port skew bounds
# the delay: round 3 took them 1.14 ns past the mean (bar 0.5 ns).

set ::eco_clock_block [ord::get_db_block]
set ::eco_clock_dbu   [$::eco_clock_block getDbUnitsPerMicron]
set ::eco_clock_count 0

proc eco_clock_um {value} {
  return [expr {$value / double($::eco_clock_dbu)}]
}

proc eco_clock_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [eco_clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [eco_clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc eco_clock_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_clock_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_clock_buffer {net loads location cell} {
  set name eco_clock_$::eco_clock_count
  incr ::eco_clock_count
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [eco_clock_pin_name $iterm]]
  }
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
    -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
  # The tool prefixes the loads' module and appends a number to the name:
  # find the buffer as the loads' new driver.
  set driver [eco_clock_driver [[lindex $loads 0] getNet]]
  if {$driver eq "NULL" || ![string match *$name* [[$driver getInst] getName]]} {
    utl::error FLW 301 "clock buffer $name was not inserted"
  }
  return [$driver getInst]
}

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------
# A leaf net of the clock network (one that reaches a register's clock
# pin) whose farthest sink lies more than
# ECO_CLOCK_REACH um from its driver. Sinks within ECO_CLOCK_STEP/2 of the
# current driver stay on it; the rest move behind a repeater placed toward
# the nearest of them, at most ECO_CLOCK_STEP um away.
proc eco_clock_split_long_nets {reach step cell} {
  set nets {}
  foreach net [$::eco_clock_block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set origin [eco_clock_point $driver]
    set far 0.0
    set leaf 0
    foreach iterm [eco_clock_loads $net] {
      set far [expr {max($far, [eco_clock_distance $origin [eco_clock_point $iterm]])}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        # A partition's clock pin: its tree was balanced against the
        # partition's own insertion delay, and is left alone.
        set leaf 0
        break
      }
      set pin [get_pins -quiet [eco_clock_pin_name $iterm]]
      if {$pin ne "" && [get_property $pin is_register_clock]} {
        set leaf 1
      }
    }
    if {$leaf && $far > $reach} {
      lappend nets [list $net $far]
    }
  }
  foreach entry $nets {
    lassign $entry net far
    set name   [$net getName]
    set source [eco_clock_point [eco_clock_driver $net]]
    set rest   [eco_clock_loads $net]
    set stages 0
    while {[llength $rest] > 0} {
      set near {}
      set away {}
      foreach iterm $rest {
        if {[eco_clock_distance $source [eco_clock_point $iterm]] <= $step / 2.0} {
          lappend near $iterm
        } else {
          lappend away $iterm
        }
      }
      if {[llength $away] == 0} {
        break
      }
      set next [lindex $away 0]
      foreach iterm $away {
        if {[eco_clock_distance $source [eco_clock_point $iterm]] < [eco_clock_distance $source [eco_clock_point $next]]} {
          set next $iterm
        }
      }
      set target [eco_clock_point $next]
      set gap    [eco_clock_distance $source $target]
      set share  [expr {min(1.0, $step / $gap)}]
      set location [list [expr {[lindex $source 0] + $share * ([lindex $target 0] - [lindex $source 0])}] \
                         [expr {[lindex $source 1] + $share * ([lindex $target 1] - [lindex $source 1])}]]
      eco_clock_buffer $net $away $location $cell
      set source $location
      set rest   $away
      set net    [[lindex $away 0] getNet]
      incr stages
    }
    utl::info FLW 302 [format "clock net %s: farthest sink %.0f um from its driver, %d repeaters" $name $far $stages]
  }
  return [llength $nets]
}

# ----------------------------------------------------------------------------
# Useful skew at clock-gating cells
# ----------------------------------------------------------------------------
# Registers below a clock-gating cell, through the tree's buffers
proc eco_clock_gated_registers {gate} {
  set regs {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [eco_clock_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend regs $inst
        }
      }
    }
    set nets $next
  }
  return $regs
}

# Latest clock arrival over a set of registers, at the slow corner
proc eco_clock_latest {regs} {
  set latest -inf
  foreach inst $regs {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# The register that the constraints chose as the clock's mean arrival for
# the port budgets (at_mean_arrival), and its arrival
proc eco_clock_mean {clock} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] == 0} {
    utl::error FLW 305 "the constraints chose no reference register for $clock"
  }
  return [get_property $::clock_arrival::chosen([lindex $names 0]) arrival_max_rise]
}

# The stage right ahead of the gate's clock pin, if it is one of ours
proc eco_clock_last_stage {gate} {
  set driver [eco_clock_driver [[$gate findITerm CLK] getNet]]
  if {$driver ne "NULL" && [string match *eco_clock_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

# Takes the stage out through the resizer, which keeps the estimator's
# record of the nets (destroying it in the database leaves that stale,
# EST-0104). The resizer strips every buffer when given none, so the stage
# must match exactly one cell.
proc eco_clock_remove_stage {gate stage} {
  set cells [get_cells -quiet [$stage getName]]
  if {[llength $cells] != 1} {
    utl::error FLW 306 "clock stage [$stage getName] not found as one cell"
  }
  remove_buffers $cells
  if {[eco_clock_last_stage $gate] eq $stage} {
    utl::error FLW 307 "clock stage [$stage getName] was not removed"
  }
}

# Bounded (round 4 on). Stages go in one at a time at the gate's clock pin
# until its enable's setup slack reaches TARGET ns, or the chain reaches
# LIMIT stages. The
# gated registers drive output ports, whose registers sign-off holds within
# 0.5 ns of the clock's mean arrival (port skew): their latest arrival stays
# within OVER ns of the register that the constraints chose as the mean, and
# a chain that an earlier round made longer is shortened to that.
proc eco_clock_skew_gates_bounded {pattern target limit cell clock over} {
  set gates {}
  foreach inst [$::eco_clock_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 303 "no clock-gating cell matches $pattern"
  }
  set bound [expr {[eco_clock_mean $clock] + $over}]
  foreach gate $gates {
    set name     [$gate getName]
    set regs     [eco_clock_gated_registers $gate]
    set enable   [get_pins $name/GATE]
    set before   [get_property $enable slack_max]
    set late_before [eco_clock_latest $regs]
    set location [eco_clock_point [$gate findITerm CLK]]
    set fence    [$gate getGroup]
    set added    0
    set removed  0
    while {[eco_clock_latest $regs] > $bound} {
      set stage [eco_clock_last_stage $gate]
      if {$stage eq "NULL"} {
        break
      }
      eco_clock_remove_stage $gate $stage
      incr removed
    }
    while {$removed == 0 && $added < $limit && [get_property $enable slack_max] < $target} {
      set inst [eco_clock_buffer [[$gate findITerm CLK] getNet] [list [$gate findITerm CLK]] $location $cell]
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      if {[eco_clock_latest $regs] > $bound} {
        eco_clock_remove_stage $gate $inst
        break
      }
      incr added
    }
    utl::info FLW 304 [format "%s: %d %s added, %d removed ahead of its clock pin; enable setup %.3f -> %.3f ns; %d gated registers' latest clock %.3f -> %.3f ns (bound %.3f ns)" \
      $name $added $cell $removed $before [get_property $enable slack_max] [llength $regs] \
      $late_before [eco_clock_latest $regs] $bound]
  }
}

# Unbounded (round 3). The first stage measures the gain of one and the
# cost to the gated registers' outgoing setup slack; the rest follow from
# it, until the enable's slack reaches TARGET ns, while the outgoing paths
# keep KEEP ns, or the chain reaches LIMIT stages.
proc eco_clock_outgoing_slack {regs} {
  set worst inf
  foreach inst $regs {
    set q [get_pins -quiet [$inst getName]/Q]
    if {$q eq ""} {
      continue
    }
    set slack [get_property $q slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_clock_skew_gates {pattern target keep limit cell} {
  set gates {}
  foreach inst [$::eco_clock_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 303 "no clock-gating cell matches $pattern"
  }
  foreach gate $gates {
    set name       [$gate getName]
    set regs       [eco_clock_gated_registers $gate]
    set enable     [get_pins $name/GATE]
    set before     [get_property $enable slack_max]
    set out_before [eco_clock_outgoing_slack $regs]
    set location   [eco_clock_point [$gate findITerm CLK]]
    set fence      [$gate getGroup]
    set stages     0
    set wanted 1
    while {$stages < $wanted && $stages < $limit && [get_property $enable slack_max] < $target} {
      set inst [eco_clock_buffer [[$gate findITerm CLK] getNet] [list [$gate findITerm CLK]] $location $cell]
      if {$fence ne "NULL"} {
        $fence addInst $inst
      }
      incr stages
      if {$stages == 1} {
        set gain [expr {[get_property $enable slack_max] - $before}]
        set cost [expr {$out_before - [eco_clock_outgoing_slack $regs]}]
        if {$gain <= 0.0} {
          break
        }
        set wanted [expr {int(ceil(($target - $before) / $gain))}]
        if {$cost > 0.0} {
          set wanted [expr {min($wanted, int(floor(($out_before - $keep) / $cost)))}]
        }
      }
    }
    utl::info FLW 304 [format "%s: %d %s ahead of its clock pin; enable setup %.3f -> %.3f ns, %d gated registers' worst outgoing setup %.3f -> %.3f ns" \
      $name $stages $cell $before [get_property $enable slack_max] [llength $regs] \
      $out_before [eco_clock_outgoing_slack $regs]]
  }
}

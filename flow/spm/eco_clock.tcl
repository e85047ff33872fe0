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

# A tree buffer's net: the sinks beyond step/2 of the driver are cut into
# clusters along the band, none wider than step/2, and each cluster gets one
# buffer at its centre, driven from the net itself. Every far sink then sits
# behind one buffer. A chain on such a net put the farthest of 33 spine
# registers five repeaters, 1 ns, behind their group's pin registers (tree
# stage of run r33).
proc eco_clock_fan_out {net source step cell} {
  set far {}
  foreach iterm [eco_clock_loads $net] {
    set point [eco_clock_point $iterm]
    if {[eco_clock_distance $source $point] > $step / 2.0} {
      lappend far [list [lindex $point 0] [lindex $point 1] $iterm]
    }
  }
  set far [lsort -real -index 0 [lsort -real -index 1 $far]]
  set clusters {}
  set cluster {}
  foreach entry $far {
    if {[llength $cluster] && ([eco_clock_distance [lrange [lindex $cluster 0] 0 1] [lrange $entry 0 1]] > $step / 2.0 \
                                || [llength $cluster] >= 8)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $entry
  }
  if {[llength $cluster]} {
    lappend clusters $cluster
  }
  foreach cluster $clusters {
    set xs [lmap entry $cluster {lindex $entry 0}]
    set ys [lmap entry $cluster {lindex $entry 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    eco_clock_buffer $net [lmap entry $cluster {lindex $entry 2}] $centre $cell
  }
  return [llength $clusters]
}

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------
# A leaf net of the clock network (one that reaches a register's clock
# pin), or with gated set a net that a clock-gating cell drives, whose
# farthest sink lies more than reach um from its driver. In the clock plan
# (CLOCK_PLAN=1) a tree buffer's net gets branch buffers (eco_clock_fan_out).
# On any other net, sinks within
# step/2 of the current driver stay on it; the rest move behind a repeater
# placed toward the nearest of them, at most step um away. The tree builder leaves a phase
# gate's output unbuffered where its group's clock mux is the only sink
# (r25: shift_clk[2], 1,450 um and 355 fF on an sg13g2_slgcp_1, limit
# 300 fF).
proc eco_clock_split_long_nets {reach step cell gated} {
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
    set leaf [expr {$gated && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]}]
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
    if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "1" \
          && [string match sg13g2_buf_* [[[[eco_clock_driver $net] getInst] getMaster] getName]]} {
      set stages [eco_clock_fan_out $net $source $step $cell]
      utl::info FLW 303 [format "clock net %s: farthest sink %.0f um from its driver, %d branch buffers" $name $far $stages]
      continue
    }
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

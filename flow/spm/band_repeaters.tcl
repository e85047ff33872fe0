# ============================================================================
# band_repeaters.tcl  Repeaters by plan on nets longer than the band's pitch
# ============================================================================
# Sourced by post_place.tcl once the cells stand in their fences.
#
# Design repair puts its repeaters along a net's Steiner route, which
# crosses the groups, and the fences then pull each such repeater to the
# nearest fence edge: in r32 and r38 a test_mode repeater chain kept a span
# of 1,932 um (west strip at the foot of G1 to the gap between G1 and G2),
# and G3's bist_fail outputs ran 1,898 to 1,924 um to the BIST controller
# in the hub. The band's repeater pitch is 1,850 um of Metal5 (Design
# Specification, Section 6.8). Each signal net whose driver lies farther
# than the pitch from a load gets a repeater for its far loads, at the point
# inside a fence that keeps the longer of the two new spans shortest, and
# the repeater joins that fence. Spans are Manhattan distances from the
# driver pin to a load pin, as the lane check measures them; antenna diodes
# are left out. Nets still over the pitch are taken again, up to four
# rounds, and the step fails if any is left.
#
# A group's outputs are driven as weakly as by sg13g2_buf_1, and a reply
# valid output drives about 40 gate inputs of the reorder merge. Design
# repair left such nets alone (merge_valid[22] at 2.282 ns on the placement
# estimate, run r43 trial), and global routing read them up to 1.25 times
# slower than the estimate (2.601 against 2.077 ns, run r38). A group output
# whose loads see more than 75% of the max transition on the placement
# estimate therefore gets a repeater beside its pin, inside the nearest
# fence, that drives all its loads.

set ::band_block [ord::get_db_block]
set ::band_dbu   [$::band_block getDbUnitsPerMicron]
set ::band_pitch [expr {[info exists ::env(BAND_PITCH_UM)] ? $::env(BAND_PITCH_UM) : 1850.0}]
set ::band_cell  sg13g2_buf_8
set ::band_grid  20.0
set ::band_made  0

proc band_um {value} {
  return [expr {$value / double($::band_dbu)}]
}

proc band_point_of_box {box} {
  return [list [band_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [band_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A pin's location: the middle of its shapes, or of its cell
proc band_iterm_point {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [list [band_um [lindex $xy 1]] [band_um [lindex $xy 2]]]
  }
  return [band_point_of_box [[$iterm getInst] getBBox]]
}

proc band_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Candidate points: every fence's rows on a 20 um grid, kept 5 um inside
set ::band_candidates {}
foreach region [$::band_block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x0 [expr {[band_um [$box xMin]] + 5.0}]
  set y0 [expr {[band_um [$box yMin]] + 5.0}]
  set x1 [expr {[band_um [$box xMax]] - 5.0}]
  set y1 [expr {[band_um [$box yMax]] - 5.0}]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $::band_grid}]} {
    for {set y $y0} {$y <= $y1} {set y [expr {$y + $::band_grid}]} {
      lappend ::band_candidates [list $x $y [$region getName]]
    }
  }
}
if {[llength $::band_candidates] == 0} {
  utl::error FLW 381 "band repeaters: no fence to place repeaters in"
}

proc band_is_diode {iterm} {
  return [string match *antenna* [[[$iterm getInst] getMaster] getName]]
}

# The driver's point and the loads beyond the pitch, or {} for a net within it
proc band_far_loads {net} {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [band_iterm_point $iterm]
    } elseif {[$iterm isInputSignal] && ![band_is_diode $iterm]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [band_point_of_box [$bterm getBBox]]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return {}
  }
  set far {}
  foreach iterm $loads {
    if {[band_distance $driver [band_iterm_point $iterm]] > $::band_pitch} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    return {}
  }
  return [list $driver $far]
}

# The candidate that keeps the longer of the driver's and the loads' spans
# shortest
proc band_best_point {driver loads} {
  set points {}
  foreach iterm $loads {
    lappend points [band_iterm_point $iterm]
  }
  set best {}
  set best_span 1e30
  foreach candidate $::band_candidates {
    set span [band_distance $driver $candidate]
    if {$span >= $best_span} {
      continue
    }
    foreach point $points {
      set span [expr {max($span, [band_distance $candidate $point])}]
    }
    if {$span < $best_span} {
      set best_span $span
      set best $candidate
    }
  }
  return [list $best $best_span]
}

proc band_insert {net loads point} {
  while {[$::band_block findInst band_rep_$::band_made] ne "NULL"} {
    incr ::band_made
  }
  set name band_rep_$::band_made
  incr ::band_made
  set pins {}
  foreach iterm $loads {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $::band_cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
    -load_pins $pins -location [lrange $point 0 1] -buffer_name $name -net_name ${name}_net
  # The buffer is found as the loads' new driver, whatever name it took
  set driver NULL
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match *$name* [$driver getName]]} {
    utl::error FLW 382 "band repeater $name was not inserted on [$net getName]"
  }
  [$::band_block findGroup [lindex $point 2]] addInst $driver
  return $driver
}

proc band_long_nets {} {
  set long {}
  foreach net [$::band_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set far [band_far_loads $net]
    if {$far ne ""} {
      lappend long [list $net {*}$far]
    }
  }
  return $long
}

# Group outputs whose loads see over the share of the max transition
proc band_pin_buffers {max_transition share} {
  estimate_parasitics -placement
  set limit [expr {$max_transition * $share}]
  set inserted 0
  foreach inst [$::band_block getInsts] {
    if {[[$inst getMaster] getName] ne "spm_group"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set loads {}
      set slew 0.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![band_is_diode $load]} {
          lappend loads $load
          set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      if {[llength $loads] == 0 || $slew <= $limit} {
        continue
      }
      set pin_point [band_iterm_point $iterm]
      set best {}
      set best_distance 1e30
      foreach candidate $::band_candidates {
        set distance [band_distance $pin_point $candidate]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $candidate
        }
      }
      set buffer [band_insert $net $loads $best]
      utl::info FLW 387 [format "%s: slew %.3f ns over %.3f ns at %d loads, repeater %s at (%.0f, %.0f) in %s, %.0f um from the pin" \
        [$net getName] $slew $limit [llength $loads] [$buffer getName] \
        [lindex $best 0] [lindex $best 1] [lindex $best 2] $best_distance]
      incr inserted
    }
  }
  return $inserted
}

# 2.5074 ns is the slow Liberty's max transition, the limit in force
set band_pins [band_pin_buffers 2.5074 0.75]
utl::info FLW 388 "band repeaters: $band_pins beside group output pins"
if {$band_pins > 0} {
  detailed_placement
}

set band_inserted 0
for {set round 1} {$round <= 4} {incr round} {
  set long [band_long_nets]
  if {[llength $long] == 0} {
    break
  }
  foreach entry $long {
    lassign $entry net driver loads
    lassign [band_best_point $driver $loads] point span
    set inst [band_insert $net $loads $point]
    utl::info FLW 383 [format "round %d: %s, %d loads over %.0f um, repeater %s at (%.0f, %.0f) in %s, longer span %.0f um" \
      $round [$net getName] [llength $loads] $::band_pitch [$inst getName] \
      [lindex $point 0] [lindex $point 1] [lindex $point 2] $span]
    incr band_inserted
  }
  detailed_placement
}
set long [band_long_nets]
if {[llength $long] > 0} {
  foreach entry $long {
    utl::warn FLW 384 "net [[lindex $entry 0] getName] still spans over $::band_pitch um"
  }
  utl::error FLW 385 "[llength $long] nets over the band's repeater pitch after four rounds"
}
utl::info FLW 386 "band repeaters: $band_inserted inserted, no signal net spans over $::band_pitch um"

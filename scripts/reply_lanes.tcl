# ============================================================================
# reply_lanes.tcl  Span and slew of the lanes at the group pins
# ============================================================================
set_thread_count 4

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Optimum repeater spacing of sg13g2_buf_8 on Metal5 at the slow corner, with
# the layer values of the kit's setRC.tcl. No constraint file sets a max
# transition, so the slow Liberty's own limit is the one that applies.
set repeater_pitch_um  1850
set max_transition_ns  2.5074
set worst_listed       8

if {[info exists ::env(LANES_PITCH_UM)] && $::env(LANES_PITCH_UM) ne ""} {
  set repeater_pitch_um $::env(LANES_PITCH_UM)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {![info exists ::env(LANES_ODB)] || ![file readable $::env(LANES_ODB)]} {
  puts "FAIL inputs          LANES_ODB is not set or not readable"
  exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANES_ODB)
read_sdc [file join [file dirname [file normalize [info script]]] .. constraints spm_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set groups [get_cells -quiet -filter "ref_name == spm_group" *]
if {[llength $groups] == 0} {
  puts "FAIL inputs          no instance of spm_group in $::env(LANES_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# A lane starts at a group pin and runs through buffers and inverters to the
# first logic cell: forward from a group output, backward to a group input.
proc pin_direction {pin} {
  return [get_property $pin direction]
}

proc net_pins {net} {
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  foreach port [get_ports -quiet -of_objects $net] {
    lappend pins [sta::find_pin [get_full_name $port]]
  }
  return $pins
}

proc is_repeater {cell} {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq "" || $lib_cell eq "NULL"} {
    return 0
  }
  return [expr {[$lib_cell is_buffer] || [$lib_cell is_inverter]}]
}

set lanes {}
set skipped 0

foreach group $groups {
  foreach pin [get_pins -of_objects $group] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [sta::is_clock $pin]} {
      incr skipped
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set side [expr {[pin_direction $pin] eq "output" ? "output" : "input"}]
    set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    set queue [list $net]
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set name  [get_full_name $net]
      if {[dict exists $lanes $name]} {
        continue
      }
      dict set lanes $name [list $side $net $port]
      foreach other [net_pins $net] {
        # A port ends the lane. For a port, get_cells returns every instance
        # on its net.
        if {[$other is_top_level_port]} {
          continue
        }
        set cell [get_cells -of_objects $other]
        if {[get_property $cell ref_name] eq "spm_group" || ![is_repeater $cell]} {
          continue
        }
        if {$side eq "output" && [pin_direction $other] eq "input"} {
          set follow output
        } elseif {$side eq "input" && [pin_direction $other] eq "output"} {
          set follow input
        } else {
          continue
        }
        foreach next [get_pins -of_objects $cell -filter "direction == $follow"] {
          set next_net [get_nets -quiet -of_objects $next]
          if {$next_net ne ""} {
            lappend queue $next_net
          }
        }
      }
    }
  }
}

set lane_count   [dict size $lanes]
set output_count 0
dict for {name lane} $lanes {
  incr output_count [expr {[lindex $lane 0] eq "output"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Guides stored in the database are used when every lane has them, the route
# guide file beside it next, and placement estimates when neither covers the
# lanes, since a lane without a route would be timed as a bare pin.
proc lanes_without_guides {} {
  upvar #0 lanes lanes
  set missing 0
  dict for {name lane} $lanes {
    set db_net [sta::sta_to_db_net [lindex $lane 1]]
    if {[llength [$db_net getGuides]] == 0} {
      incr missing
    }
  }
  return $missing
}

set guide_file [file join [file dirname $::env(LANES_ODB)] route.guide]
if {[info exists ::env(LANES_GUIDE)] && $::env(LANES_GUIDE) ne ""} {
  set guide_file $::env(LANES_GUIDE)
}

set placement_asked [expr {[info exists ::env(LANES_PARASITICS)] && $::env(LANES_PARASITICS) eq "placement"}]
set unguided [lanes_without_guides]
if {$placement_asked} {
  # The guides beside a later stage's database do not fit an earlier one
} elseif {$unguided == 0} {
  set parasitics "global route, guides stored in the database"
} elseif {[file readable $guide_file]} {
  read_guides $guide_file
  set unguided [lanes_without_guides]
  set parasitics "global route, guides read from $guide_file"
}
if {$placement_asked} {
  set parasitics "placement, as LANES_PARASITICS asks"
  estimate_parasitics -placement
} elseif {$unguided == 0 && [grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set parasitics "placement ($unguided lanes without route guides)"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Span and slew
# ----------------------------------------------------------------------------
proc location {pin} {
  upvar #0 dbu dbu
  if {[get_property $pin is_port]} {
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  if {!$found} {
    return {}
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc is_antenna {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  return [expr {[$master getType] eq "CORE_ANTENNACELL"}]
}

set records   {}
set undecided {}
set unloaded  {}

dict for {name lane} $lanes {
  lassign $lane side net port
  set drivers {}
  set loads   {}
  foreach pin [net_pins $net] {
    if {[is_antenna $pin]} {
      continue
    }
    set is_port [get_property $pin is_port]
    set direction [pin_direction $pin]
    if {(!$is_port && $direction eq "output") || ($is_port && $direction eq "input")} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $drivers] == 1 && [llength $loads] == 0} {
    lappend unloaded "$name ([get_full_name [lindex $drivers 0]])"
    continue
  }
  if {[llength $drivers] != 1} {
    lappend undecided "$name ([llength $drivers] drivers)"
    continue
  }

  set driver [lindex $drivers 0]
  set origin [location $driver]
  if {$origin eq ""} {
    lappend undecided "$name (driver has no placed pin)"
    continue
  }
  set span 0.0
  set far  $driver
  set slew [get_property $driver slew_max]
  set slow $driver
  foreach load $loads {
    set point [location $load]
    if {$point eq ""} {
      lappend undecided "$name ([get_full_name $load] has no placed pin)"
      continue
    }
    set distance [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}]
    if {$distance > $span} {
      set span $distance
      set far  $load
    }
    set load_slew [get_property $load slew_max]
    if {$load_slew > $slew} {
      set slew $load_slew
      set slow $load
    }
  }
  set driver_name [get_full_name $driver]
  if {![get_property $driver is_port]} {
    append driver_name " ([get_property [get_cells -of_objects $driver] ref_name])"
  }
  lappend records [list $name $side $span $driver_name [get_full_name $far] $slew [get_full_name $slow] $port]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts ""
puts "Lanes at the group pins of $::env(LANES_ODB)"
puts [format "%-18s %s" parasitics $parasitics]
puts [format "%-18s %d nets (%d from group outputs, %d to group inputs), %d clock pins left out" \
  lanes $lane_count $output_count [expr {$lane_count - $output_count}] $skipped]

puts "\nBy group port"
puts [format "  %-14s %-7s %6s %9s %9s" port side lanes "span um" "slew ns"]
set ports {}
foreach record $records {
  lassign $record name side span driver far slew slow port
  if {[dict exists $ports $port]} {
    lassign [dict get $ports $port] side count longest worst
    dict set ports $port [list $side [incr count] [expr {max($longest, $span)}] [expr {max($worst, $slew)}]]
  } else {
    dict set ports $port [list $side 1 $span $slew]
  }
}
foreach port [lsort [dict keys $ports]] {
  lassign [dict get $ports $port] side count longest worst
  puts [format "  %-14s %-7s %6d %9.1f %9.3f" $port $side $count $longest $worst]
}

set by_span [lsort -real -decreasing -index 2 $records]
set by_slew [lsort -real -decreasing -index 5 $records]

puts "\nLongest spans without a repeater"
puts [format "  %-9s %-7s %-9s %-36s %s" "span um" side "slew ns" net "driver -> farthest load"]
foreach record [lrange $by_span 0 [expr {$worst_listed - 1}]] {
  lassign $record name side span driver far slew slow
  puts [format "  %9.1f %-7s %9.3f %-36s %s -> %s" $span $side $slew $name $driver $far]
}

puts "\nWorst slews"
puts [format "  %-9s %-7s %-9s %-36s %s" "slew ns" side "span um" net "load"]
foreach record [lrange $by_slew 0 [expr {$worst_listed - 1}]] {
  lassign $record name side span driver far slew slow
  puts [format "  %9.3f %-7s %9.1f %-36s %s" $slew $side $span $name $slow]
}

puts ""
foreach line $unloaded {
  puts "  no load but antenna diodes: $line"
}
foreach line $undecided {
  puts "  not determined: $line"
}

set over_pitch [llength [lmap record $records {
  if {[lindex $record 2] > $repeater_pitch_um} {set record} else continue
}]]
set over_slew [llength [lmap record $records {
  if {[lindex $record 5] > $max_transition_ns} {set record} else continue
}]]
set longest 0.0
set worst   0.0
if {[llength $records]} {
  set longest [lindex $by_span 0 2]
  set worst   [lindex $by_slew 0 5]
}

set failed 0
puts ""
foreach {item count limit detail} [list \
    "max transition" $over_slew [format "%.3f ns" $max_transition_ns] [format "worst %.3f ns" $worst] \
    "repeater pitch" $over_pitch [format "%d um" $repeater_pitch_um] [format "longest %.1f um" $longest]] {
  set passed [expr {$count == 0 && $lane_count > 0 && [llength $undecided] == 0}]
  incr failed [expr {!$passed}]
  puts [format "%s %-15s %d of %d lanes over %s, %s, %d not determined" \
    [expr {$passed ? "PASS" : "FAIL"}] $item $count $lane_count $limit $detail [llength $undecided]]
}
exit [expr {$failed ? 1 : 0}]

# ============================================================================
# handoff_lef_check.tcl  Top abstract held to the die outline
# ============================================================================
set results {}

proc report {item passed detail} {
  upvar #0 results results
  lappend results $passed
  puts [format "%s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc judge {item body} {
  if {[catch {uplevel #0 $body} message]} {
    report $item 0 "could not be judged: $message"
  }
}

foreach name {HANDOFF_ODB HANDOFF_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs               $name is not set or not readable"
    exit 1
  }
}
if {[catch {read_db $::env(HANDOFF_ODB)} message]} {
  puts "FAIL inputs               cannot read $::env(HANDOFF_ODB): $message"
  exit 1
}

set block [ord::get_db_block]
set level [$block getName]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
  upvar #0 dbu dbu
  return "([join [lmap value $box {format %.2f [expr {$value / double($dbu)}]}] {, }])"
}

# Boxes as {xMin yMin xMax yMax} in database units
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc intrudes {box rects} {
  lassign $box x1 y1 x2 y2
  foreach rect $rects {
    lassign $rect u1 v1 u2 v2
    if {min($x2, $u2) > max($x1, $u1) && min($y2, $v2) > max($y1, $v1)} {
      return 1
    }
  }
  return 0
}

# Area covered by a set of boxes, slab by slab between their y edges
proc union_area {boxes} {
  set levels [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0
  foreach y1 [lrange $levels 0 end-1] y2 [lrange $levels 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      if {[lindex $box 1] > $y1 || [lindex $box 3] < $y2} continue
      list [lindex $box 0] [lindex $box 2]
    }]]
    set covered 0
    set reach   {}
    foreach span $spans {
      lassign $span x1 x2
      if {$reach eq "" || $x1 >= $reach} {
        incr covered [expr {$x2 - $x1}]
        set reach $x2
      } elseif {$x2 > $reach} {
        incr covered [expr {$x2 - $reach}]
        set reach $x2
      }
    }
    incr area [expr {$covered * ($y2 - $y1)}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Die outline and notch
# ----------------------------------------------------------------------------
# The notch is whatever of the bounding box lies outside the die polygon,
# found slab by slab between the polygon's vertical edges.
set die    [$block getDieAreaPolygon]
set bounds [corners [$block getDieArea]]
set points [$die getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}

set edges {}
foreach corner $outline next [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
  lassign $corner x1 y1
  lassign $next x2 y2
  if {$x1 == $x2 && $y1 != $y2} {
    lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}

set notch  {}
set levels [lsort -integer -unique [lmap corner $outline {lindex $corner 1}]]
foreach y1 [lrange $levels 0 end-1] y2 [lrange $levels 1 end] {
  set crossings [lsort -integer [lmap edge $edges {
    if {[lindex $edge 1] > $y1 || [lindex $edge 2] < $y2} continue
    lindex $edge 0
  }]]
  set gaps [concat [lindex $bounds 0] $crossings [lindex $bounds 2]]
  foreach {x1 x2} $gaps {
    if {$x2 > $x1} {
      lappend notch [list $x1 $y1 $x2 $y2]
    }
  }
}
set die_area [union_area [list $bounds]]

report outline [expr {[llength $notch] > 0}] \
  "die of [llength $outline] corners in [microns $bounds], notch [join [lmap rect $notch {microns $rect}] {, }]"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[catch {read_lef $::env(HANDOFF_LEF)} message]} {
  report lef_read 0 "cannot read $::env(HANDOFF_LEF): $message"
} else {
  set master [[ord::get_db] findMaster $level]
  report lef_read [expr {$master ne "NULL"}] "macro $level in $::env(HANDOFF_LEF)"
}

# SIZE must stay the bounding box, since the chip places the block by it
judge size {
  set size [list 0 0 [$master getWidth] [$master getHeight]]
  report size [expr {$size eq $bounds}] "SIZE [microns [lrange $size 2 3]], die box [microns $bounds]"
}

judge notch_obstructions {
  set layers {}
  set count  0
  foreach box [$master getObstructions] {
    if {[intrudes [corners $box] $notch]} {
      lappend layers [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
      incr count
    }
  }
  report notch_obstructions [expr {$count == 0}] \
    [expr {$count ? "$count in the notch, on [join [lsort -unique $layers] {, }]" : \
           "[llength [$master getObstructions]] obstructions, none in the notch"}]
}

judge notch_pins {
  set intruding {}
  set shapes    0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[intrudes [corners $box] $notch]} {
          lappend intruding "[$mterm getName] [microns [corners $box]]"
        }
      }
    }
  }
  report notch_pins [expr {![llength $intruding]}] \
    [expr {[llength $intruding] ? "[llength $intruding] in the notch: [join [lrange $intruding 0 3] {; }]" : \
           "$shapes pin shapes, none in the notch"}]
}

# Every routing layer and the OVERLAP layer must cover the whole L, or the
# chip could route or place over the block itself.
judge l_covered {
  set layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING OVERLAP}} continue
    $layer getName
  }]
  set notch_area [union_area $notch]
  set short      {}
  foreach layer $layers {
    set boxes [lmap box [$master getObstructions] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      corners $box
    }]
    set covered [expr {[union_area [concat $boxes $notch]] - $notch_area}]
    if {$covered != $die_area - $notch_area} {
      lappend short [format "%s %.2f%%" $layer [expr {100.0 * $covered / ($die_area - $notch_area)}]]
    }
  }
  report l_covered [expr {![llength $short]}] \
    [expr {[llength $short] ? "L not fully obstructed: [join $short {, }]" : \
           "L fully obstructed on [join $layers {, }]"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts "$level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

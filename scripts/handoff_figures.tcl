# ============================================================================
# handoff_figures.tcl  Layout figures of the hand-off documents
# ============================================================================
# Run by handoff_figures.py in openroad, once for each level, with LEVEL,
# LEVEL_ODB (the final database), LEVEL_CHAINS (the level's chain file) and,
# at the top, LEVEL_FENCES (a placed database that still holds the fences).
# Every line out is a record of tab-separated fields:
#   FIGURE  DOCUMENT  SECTION  LABEL   VALUE  FILE
#   FAIL    DOCUMENT  SECTION  REASON  FILE

set level  $::env(LEVEL)
set odb    $::env(LEVEL_ODB)
set chains $::env(LEVEL_CHAINS)
set fences [expr {[info exists ::env(LEVEL_FENCES)] ? $::env(LEVEL_FENCES) : ""}]

proc record {kind document section text value source} {
  puts [join [list $kind $document $section $text $value $source] \t]
}

proc figure {document section label value {source ""}} {
  if {$source eq ""} {
    set source $::odb
  }
  record FIGURE $document $section $label $value $source
}

proc fail {document section reason {source ""}} {
  if {$source eq ""} {
    set source $::odb
  }
  record FAIL $document $section $reason "" $source
}

# A part that cannot be read gives one FAIL record, and the others still run.
proc part {document section body} {
  if {[catch {uplevel #0 $body} message] == 1} {
    fail $document $section "cannot be read: [lindex [split $message \n] 0]"
  }
}

if {![file readable $odb] || [catch {read_db $odb} message]} {
  if {$level eq "spm_group"} {
    fail "Scan Description" "1" "cannot read the database"
  } else {
    fail "Integration Notes" "2" "cannot read the database"
  }
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc point {x y} {
  return "([um $x], [um $y])"
}

# Instance names as the netlist prints them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# ============================================================================
# Chain files
# ============================================================================
# {chain {count N flops {NAME ...}}}, names as the database holds them
proc read_chains {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set found [dict create]
  set chain ""
  foreach line $lines {
    if {[regexp {^chain (\d+) \S+ (\d+) flip-flops$} $line -> chain count]} {
      dict set found $chain [dict create count $count flops {}]
    } elseif {$chain ne "" && [regexp {^  scan_out\[(\d+)\]$} $line]} {
      set chain ""
    } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict with found $chain {
        lappend flops $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line '$line' in $path"
    }
  }
  if {[dict size $found] == 0} {
    error "no chain in $path"
  }
  dict for {chain entry} $found {
    if {[llength [dict get $entry flops]] != [dict get $entry count]} {
      error "chain $chain of $path lists [llength [dict get $entry flops]] flip-flops, its header [dict get $entry count]"
    }
  }
  return $found
}

set chain_error ""
if {[catch {read_chains $chains} chain_list]} {
  set chain_error $chain_list
  set chain_list {}
}

# ============================================================================
# Netlist tracing
# ============================================================================
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc passes_data {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb|inv)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Loads of a net through buffers and delay cells alone
proc loads_through_buffers {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# The flip-flops that a scan path passes from a net on, in shift order
proc trace_scan {net} {
  set order {}
  while 1 {
    set next {}
    foreach load [loads_through_buffers $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      return [list $order [llength $next]]
    }
    set flop [lindex $next 0]
    lappend order [$flop getName]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $order 0]
    }
  }
}

# The first driver behind a net that is not a buffer, delay cell or
# inverter: {instance masters_passed last_net}, with NULL for a port
proc back_to_logic {net} {
  set passed {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list NULL $passed $net]
    }
    set inst [$driver getInst]
    if {![passes_data $inst]} {
      return [list $inst $passed $net]
    }
    lappend passed [[$inst getMaster] getName]
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return [list NULL $passed $net]
    }
    set net [$input getNet]
  }
}

proc cells {masters} {
  if {![llength $masters]} {
    return "no cell"
  }
  set counts [dict create]
  foreach master $masters {
    dict incr counts $master
  }
  return [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]
}

proc port_on {net} {
  return [lmap bterm [$net getBTerms] {$bterm getName}]
}

# ============================================================================
# Flip-flops outside the chains
# ============================================================================
set document "Scan Description"
part $document "9" {
  if {$chain_error ne ""} {
    error $chain_error
  }
  set chained [dict create]
  dict for {chain entry} $chain_list {
    foreach name [dict get $entry flops] {
      dict set chained $name 1
    }
  }
  set flops 0
  set outside [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
      continue
    }
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      regsub {(\[\d+\])?\$_[A-Z0-9_]+$} [plain [$inst getName]] {} register
      dict incr outside $register
    }
  }
  set missing 0
  dict for {name _} $chained {
    if {[$block findInst $name] eq "NULL"} {
      incr missing
    }
  }
  if {$missing} {
    fail $document "9" "$missing flip-flops of the chain file are not in the database" $chains
  }
  figure $document "9" "$level flip-flops in the database" $flops
  figure $document "9" "$level flip-flops outside the chains" [tcl::mathop::+ 0 {*}[dict values $outside]]
  dict for {name count} $outside {
    figure $document "9" "  $name" $count
  }
}

# ============================================================================
# Scan paths against the chain files
# ============================================================================
# Each level's chains are traced from their first net through buffers and
# delay cells alone. A group chain starts at its scan_in port, and a top
# segment at the Q output of the lockup latch behind group 0.
part $document "1" {
  if {$chain_error ne ""} {
    error $chain_error
  }
  dict for {chain entry} $chain_list {
    if {$level eq "spm_group"} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      set start [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set latch [$block findInst [format {g_lockup\[0\].g_chain\[%d\].u_lockup/u_cell} $chain]]
      set start [expr {$latch eq "NULL" ? "NULL" : [[$latch findITerm Q] getNet]}]
    }
    if {$start eq "NULL"} {
      fail $document "1" "$level chain $chain has no start net in the database"
      continue
    }
    lassign [trace_scan $start] traced ending
    set listed [dict get $entry flops]
    if {$traced eq $listed} {
      figure $document "1" "$level chain $chain traced in the database" \
        "[llength $traced] flip-flops, same order as the chain file"
    } else {
      set at 0
      while {$at < [llength $listed] && [lindex $traced $at] eq [lindex $listed $at]} {
        incr at
      }
      fail $document "1" "$level chain $chain departs from its chain file after $at flip-flops\
        ([llength $traced] traced, [llength $listed] listed, $ending scan inputs at the end)"
    }
  }
}

# Scan ports to the chain ends
part $document "4.1" {
  if {$level ne "spm_group"} {
    return
  }
  if {$chain_error ne ""} {
    error $chain_error
  }
  dict for {chain entry} $chain_list {
    set first [$block findInst [lindex [dict get $entry flops] 0]]
    set last  [$block findInst [lindex [dict get $entry flops] end]]
    set port  [$block findBTerm "scan_out\[$chain\]"]
    if {$first eq "NULL" || $last eq "NULL" || $port eq "NULL"} {
      error "chain $chain has no first or last flip-flop or no scan_out port in the database"
    }
    lassign [back_to_logic [[$first findITerm SCD] getNet]] source passed net
    set into [expr {$source eq "NULL" ? "from [join [port_on $net]]" : "from [plain [$source getName]]"}]
    figure $document "4.1" "chain $chain scan_in to first flip-flop" "$into through [cells $passed]"
    lassign [back_to_logic [$port getNet]] source passed
    if {$source ne $last} {
      fail $document "4.1" "scan_out\[$chain\] is not driven from the chain's last flip-flop through buffers"
      continue
    }
    figure $document "4.1" "chain $chain last flip-flop to scan_out" "through [cells $passed]"
  }
}

if {$level eq "spm_group"} {
  exit 0
}

# ============================================================================
# Outline
# ============================================================================
set document "Integration Notes"

# Corners of a polygon, counterclockwise from the southwest corner, without
# repeated or collinear points
proc corners {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set item [$vector get $index]
    set xy [list [$item getX] [$item getY]]
    if {$xy ne [lindex $points end]} {
      lappend points $xy
    }
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set changed 1
  while {$changed && [llength $points] > 3} {
    set changed 0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $points [expr {($index + $count - 1) % $count}]] x0 y0
      lassign [lindex $points $index] x1 y1
      lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
      if {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) == 0} {
        set points [lreplace $points $index $index]
        set changed 1
        break
      }
    }
  }
  set area 0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    incr area [expr {$x0 * $y1 - $x1 * $y0}]
  }
  if {$area < 0} {
    set points [lreverse $points]
  }
  set first 0
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $points $index] x y
    lassign [lindex $points $first] fx fy
    if {$y < $fy || ($y == $fy && $x < $fx)} {
      set first $index
    }
  }
  return [concat [lrange $points $first end] [lrange $points 0 [expr {$first - 1}]]]
}

proc polygon_area {points} {
  set area 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {abs($area) / 2.0}]
}

set die_points  {}
set die_box     {}
set notch_box   {}
part $document "2" {
  set die_points  [corners [$block getDieAreaPolygon]]
  set core_points [corners [$block getCoreAreaPolygon]]
  if {[llength $die_points] != [llength $core_points]} {
    error "the die has [llength $die_points] corners and the core [llength $core_points]"
  }
  set index 0
  foreach die $die_points core $core_points {
    incr index
    figure $document "2" "corner $index die, core (um)" "[point {*}$die]  [point {*}$core]"
  }

  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set box_area [expr {double($width) * $height}]
  set die_area [polygon_area $die_points]
  figure $document "2" "bounding box (um)" [format "%s x %s, aspect %.3f" [um $width] [um $height] \
    [expr {double($width) / $height}]]
  figure $document "2" "block area" [format "%.3f mm2 (%.0f um2)" [expr {$die_area / $dbu / $dbu / 1e6}] \
    [expr {$die_area / $dbu / $dbu}]]

  # The notch of an L lies between its inner corner and the one corner of
  # the box that the die lacks.
  set notch_area [expr {$box_area - $die_area}]
  set inner {}
  set outer {}
  foreach corner $die_points {
    lassign $corner x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
      set inner $corner
    }
  }
  foreach x [list [$die xMin] [$die xMax]] {
    foreach y [list [$die yMin] [$die yMax]] {
      if {[list $x $y] ni $die_points} {
        set outer [list $x $y]
      }
    }
  }
  if {[llength $die_points] != 6 || $inner eq "" || $outer eq ""} {
    fail $document "2" "the die has [llength $die_points] corners, not the six of an L"
  } else {
    lassign $inner x0 y0
    lassign $outer x1 y1
    set notch_box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    figure $document "2" "notch (um)" [format "%s x %s, from %s to %s, %.1f%% of the box" \
      [um [expr {abs($x1 - $x0)}]] [um [expr {abs($y1 - $y0)}]] \
      [point [expr {min($x0, $x1)}] [expr {min($y0, $y1)}]] [point [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] \
      [expr {100.0 * $notch_area / $box_area}]]
  }

  # Core inset from each edge
  set insets {}
  foreach die $die_points core $core_points {
    lassign $die dx dy
    lassign $core cx cy
    lappend insets [um [expr {abs($cx - $dx)}]] [um [expr {abs($cy - $dy)}]]
  }
  set vertical   [lsort -unique [lmap {x y} $insets {set x}]]
  set horizontal [lsort -unique [lmap {x y} $insets {set y}]]
  set site [[lindex [$block getRows] 0] getSite]
  set sites [lmap inset $vertical {format "%s (%.4g sites)" $inset [expr {$inset * $dbu / [$site getWidth]}]}]
  set rows  [lmap inset $horizontal {format "%s (%.4g rows)" $inset [expr {$inset * $dbu / [$site getHeight]}]}]
  figure $document "2" "core inset (um)" "[join $sites { or }] from vertical edges, [join $rows { or }] from horizontal edges"
}

part $document "2" {
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spm_group"} {
      lappend groups $inst
    }
  }
  if {[llength $groups] == 0} {
    error "no instance of spm_group"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $groups] {
    set box [$inst getBBox]
    figure $document "2" "[$inst getName] [$inst getOrient] (um)" \
      "x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]]"
  }

  # Channels between neighbours of one row
  set group_rows [dict create]
  foreach inst $groups {
    set box [$inst getBBox]
    dict lappend group_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y row} $group_rows {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [lindex $row [expr {$index - 1}]] - west_edge west_name
      lassign [lindex $row $index] east_edge - east_name
      figure $document "2" "channel $west_name to $east_name (um)" [um [expr {$east_edge - $west_edge}]]
    }
  }

  # Nothing may stand in the notch.
  if {[llength $notch_box]} {
    lassign $notch_box x0 y0 x1 y1
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr inside
      }
    }
    figure $document "2" "instances in the notch" $inside
  }
}

# ============================================================================
# Signal pins
# ============================================================================
# Each die edge is named by the side that it faces. Edges of the L that are
# not on the bounding box face the notch.
proc edges {points box} {
  lassign $box bx0 by0 bx1 by1
  set found {}
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    if {$x0 == $x1} {
      set facing [expr {$y1 > $y0 ? "east" : "west"}]
      if {$facing eq "east"} {
        set name [expr {$x0 == $bx1 ? "east" : "notch west face"}]
      } else {
        set name [expr {$x0 == $bx0 ? "west" : "notch east face"}]
      }
      lappend found [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
      set facing [expr {$x1 < $x0 ? "north" : "south"}]
      if {$facing eq "north"} {
        set name [expr {$y0 == $by1 ? "north" : "notch south face"}]
      } else {
        set name [expr {$y0 == $by0 ? "south" : "notch north face"}]
      }
      lappend found [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
  }
  return $found
}

# {edge axis along layer width height} of a pin's first shape
proc pin_place {bterm} {
  upvar #0 die_edges die_edges
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  if {$shape eq ""} {
    return {}
  }
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  set layer [[$shape getTechLayer] getName]
  foreach edge $die_edges {
    lassign $edge name axis at low high
    if {$axis eq "x" && ($x0 == $at || $x1 == $at) && $y0 >= $low && $y1 <= $high} {
      return [list $name $axis $at [expr {($y0 + $y1) / 2.0}] $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    if {$axis eq "y" && ($y0 == $at || $y1 == $at) && $x0 >= $low && $x1 <= $high} {
      return [list $name $axis $at [expr {($x0 + $x1) / 2.0}] $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
  }
  return [list inside "" "" "" $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Position along its edge, as the documents give it: "y 2589.30"
proc pin_position {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set place [pin_place $bterm]
  if {![llength $place] || [lindex $place 0] eq "inside"} {
    error "$name is not placed on a die edge"
  }
  set coordinate [expr {[lindex $place 1] eq "x" ? "y" : "x"}]
  return "$coordinate [um [lindex $place 3]]"
}

proc along {name} {
  return [lindex [pin_position $name] 1]
}

# Port name without its bit, and a load/store port's bits as one group
proc bus_of {name} {
  regsub {\[\d+\]$} $name {} bus
  if {[regexp {^(ls\d+)_} $bus -> port]} {
    return $port
  }
  return $bus
}

set die_edges {}
part $document "3.1" {
  if {![llength $die_points]} {
    error "no die outline"
  }
  set die_edges [edges $die_points $die_box]
  set by_edge [dict create]
  set signal 0
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal
    set place [pin_place $bterm]
    if {![llength $place] || [lindex $place 0] eq "inside"} {
      lappend unplaced [$bterm getName]
      continue
    }
    dict lappend by_edge [lindex $place 0] [list [$bterm getName] {*}[lrange $place 1 end]]
  }
  figure $document "3.1" "signal pins" $signal
  if {[llength $unplaced]} {
    fail $document "3.1" "[llength $unplaced] signal pins are not on a die edge, first [lindex $unplaced 0]"
  }

  foreach edge [lsort [dict keys $by_edge]] {
    set pins [dict get $by_edge $edge]
    lassign [lindex $pins 0] - axis at
    # Vertical edges run north to south, horizontal ones west to east.
    if {$axis eq "x"} {
      set pins [lsort -real -decreasing -index 3 $pins]
      set where "$edge, x = [um $at]"
      set coordinate y
    } else {
      set pins [lsort -real -increasing -index 3 $pins]
      set where "$edge, y = [um $at]"
      set coordinate x
    }
    set shapes [lsort -unique [lmap pin $pins {format "%s %s x %s" [lindex $pin 4] [um [lindex $pin 5]] [um [lindex $pin 6]]}]]
    set pitches [dict create]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set step [um [expr {abs([lindex $pins $index 3] - [lindex $pins [expr {$index - 1}] 3])}]]
      dict incr pitches $step
    }
    set buses {}
    foreach pin $pins {
      set bus [bus_of [lindex $pin 0]]
      if {$bus ne [lindex $buses end]} {
        lappend buses $bus
      }
    }
    set first [lindex $pins 0]
    set last  [lindex $pins end]
    figure $document "3.1" "$where: pins" [llength $pins]
    figure $document "3.1" "$where: ports in order" [join $buses {, }]
    figure $document "3.1" "$where: shapes (um)" [join $shapes {; }]
    figure $document "3.1" "$where: range (um)" [format "%s %s (%s) to %s (%s)" $coordinate \
      [um [lindex $first 3]] [lindex $first 0] [um [lindex $last 3]] [lindex $last 0]]
    figure $document "3.1" "$where: pitches (um)" \
      [join [lmap step [lsort -real [dict keys $pitches]] {format "%s (%d)" $step [dict get $pitches $step]}] {, }]
  }
}

part $document "3.1" {
  for {set port 0} {$port < 8} {incr port} {
    set row {}
    lappend row "valid [along ls${port}_valid]" "write [along ls${port}_write]"
    foreach {bus width} {addr 12 wdata 32 rdata 32} {
      lappend row "$bus [along ls${port}_${bus}\[0\]] to [along ls${port}_${bus}\[[expr {$width - 1}]\]]"
    }
    figure $document "3.1" "port $port pin centres (um)" [join $row {, }]
  }
}

part $document "3.1" {
  foreach name {clk rst_n stall pclk presetn apb_sel apb_enable apb_write apb_addr[0] apb_addr[11]
                apb_wdata[0] apb_wdata[31] apb_ready apb_slverr apb_rdata[0] apb_rdata[31]
                test_clk test_mode test_scan_en} {
    figure $document "3.1" "pin $name (um)" [pin_position $name]
  }
  foreach bus {scan_in scan_out} {
    set first [pin_position "$bus\[0\]"]
    figure $document "3.1" "pins $bus\[0..5\] (um)" "$first to [lindex [pin_position "$bus\[5\]"] 1]"
  }
}

# ============================================================================
# Supply straps
# ============================================================================
part $document "3.2" {
  set die_top [lindex $die_box 3]
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      error "no net $rail"
    }
    # Straps by centre; a strap may be drawn in several pieces.
    set straps [dict create]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set width  [expr {[$box xMax] - [$box xMin]}]
        if {[dict exists $straps $centre]} {
          lassign [dict get $straps $centre] low high
          dict set straps $centre [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}] $width]
        } else {
          dict set straps $centre [list [$box yMin] [$box yMax] $width]
        }
      }
    }
    if {[dict size $straps] == 0} {
      error "$rail has no TopMetal2 strap"
    }
    set centres [lsort -integer [dict keys $straps]]
    set pitches [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {um [expr {$high - $low}]}]]
    set widths  [lsort -unique [lmap centre $centres {um [lindex [dict get $straps $centre] 2]}]]
    set full 0
    foreach centre $centres {
      if {[lindex [dict get $straps $centre] 1] == $die_top} {
        incr full
      }
    }
    figure $document "3.2" "$rail TopMetal2 straps" [format "%d, %s um wide, centres x %s to %s at %s um, %d up to the north edge" \
      [llength $centres] [join $widths { or }] [um [lindex $centres 0]] [um [lindex $centres end]] \
      [join $pitches { or }] $full]
    set shapes [dict create]
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict incr shapes [[$box getTechLayer] getName]
        }
      }
    }
    figure $document "3.2" "$rail pin shapes" [join [lmap {layer count} $shapes {format "%d on %s" $count $layer}] {, }]
  }
}

# ============================================================================
# Wire length by layer
# ============================================================================
# Signal nets of the top level alone: each group is a macro here, so its
# own wiring is not in the database.
part $document "10" {
  set lengths [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict set lengths [$layer getName] 0
    }
  }
  set decoder [odb::dbWireDecoder]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    $decoder begin $wire
    set layer ""
    set last {}
    while 1 {
      set step [$decoder next]
      if {$step == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set here [lrange [$decoder getPoint] 0 1]
        if {[llength $last]} {
          dict incr lengths $layer [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
      } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  if {$routed == 0} {
    error "no signal net is routed"
  }
  figure $document "10" "routed signal nets" $routed
  set total 0
  dict for {layer length} $lengths {
    figure $document "10" "$layer wire (um)" [format %.0f [expr {double($length) / $dbu}]]
    incr total $length
  }
  figure $document "10" "all layers wire (um)" [format %.0f [expr {double($total) / $dbu}]]
}

# ============================================================================
# Fences
# ============================================================================
# The flow removes the fences once placement is legal, so the final
# database holds none. They are read from the placed database before that
# step, whose fence membership no later step changes for a flip-flop or a
# lockup latch.
set fence_block ""
part $document "2" {
  if {$fences eq "" || ![file readable $fences]} {
    error "missing the database with the fences [expr {$fences eq "" ? "(LEVEL_FENCES)" : $fences}]"
  }
  set fence_db [odb::dbDatabase_create]
  odb::read_db $fence_db $fences
  set fence_block [[$fence_db getChip] getBlock]
  set regions [$fence_block getRegions]
  if {[llength $regions] == 0} {
    set fence_block ""
    error "no placement region in $fences"
  }
  foreach region $regions {
    foreach box [$region getBoundaries] {
      figure $document "2" "region [$region getName] (um)" \
        "x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]]" $fences
    }
  }
}

proc fence {name} {
  upvar #0 fence_block fence_block
  if {$fence_block eq ""} {
    error "no fences were read"
  }
  set inst [$fence_block findInst $name]
  if {$inst eq "NULL"} {
    error "[plain $name] is not in $::fences"
  }
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return "no fence"
  }
  return [string map {_ { }} [$group getName]]
}

# Fence boxes that hold a box of the final database
proc fence_boxes_holding {box} {
  upvar #0 fence_block fence_block
  set found {}
  foreach region [$fence_block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        lappend found [string map {_ { }} [$region getName]]
      }
    }
  }
  return [expr {[llength $found] ? [join $found {, }] : "no fence box"}]
}

# ============================================================================
# Top segments by fence
# ============================================================================
set document "Scan Description"

part $document "4.2" {
  if {$chain_error ne ""} {
    error $chain_error
  }
  dict for {chain entry} $chain_list {
    set runs {}
    foreach name [dict get $entry flops] {
      if {[$block findInst $name] eq "NULL"} {
        error "[plain $name] of chain $chain is not in the database"
      }
      set region [fence $name]
      if {[llength $runs] && [lindex $runs end 0] eq $region} {
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
      } else {
        lappend runs [list $region 1]
      }
    }
    figure $document "4.2" "segment $chain fences in shift order" \
      [join [lmap run $runs {format "%s (%d)" {*}$run}] {, }] "$::fences, $::chains"
  }
}

part $document "4.2" {
  set group [$block findInst u_group3]
  if {$group eq "NULL"} {
    error "no u_group3"
  }
  for {set chain 0} {$chain < 6} {incr chain} {
    set pin [$group findITerm "scan_in\[$chain\]"]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      error "u_group3 scan_in\[$chain\] is not connected"
    }
    lassign [back_to_logic [$pin getNet]] source passed net
    set from [expr {$source eq "NULL" ? [join [port_on $net]] : [plain [$source getName]]}]
    figure $document "4.2" "scan_in\[$chain\] to u_group3" "from $from through [cells $passed]"
  }
}

# ============================================================================
# Lockup latches
# ============================================================================
part $document "5" {
  set missing 0
  for {set chain 0} {$chain < 6} {incr chain} {
    for {set group 3} {$group >= 0} {incr group -1} {
      set name [format {g_lockup\[%d\].g_chain\[%d\].u_lockup/u_cell} $group $chain]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        incr missing
        continue
      }
      set box [$inst getBBox]
      figure $document "5" "chain $chain behind group $group" \
        [format "%s %s, in %s, fence %s" [point [$box xMin] [$box yMin]] [[$inst getMaster] getName] \
          [fence_boxes_holding $box] [fence $name]] "$::odb, $::fences"
    }
  }
  if {$missing} {
    fail $document "5" "$missing of 24 lockup latches are not in the database"
  }
}

# ============================================================================
# Output gate
# ============================================================================
# From each scan_out pin back through buffers and inverters to the first
# gate of two inputs, then each of its inputs back to the next gate or
# flip-flop.
part $document "6" {
  if {$chain_error ne ""} {
    error $chain_error
  }
  dict for {chain entry} $chain_list {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net at scan_out\[$chain\]"
    }
    lassign [back_to_logic [$bterm getNet]] gate passed
    if {$gate eq "NULL"} {
      error "scan_out\[$chain\] has no driving gate"
    }
    figure $document "6" "chain $chain gate at scan_out" [format "%s (%s), driving the pin through %s" \
      [plain [$gate getName]] [[$gate getMaster] getName] [cells $passed]]
    set ends 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      lassign [back_to_logic [$input getNet]] source through
      set pin [[$input getMTerm] getName]
      if {$source eq "NULL"} {
        figure $document "6" "chain $chain gate input $pin" "from no cell"
        continue
      }
      if {[$source getName] eq [lindex [dict get $entry flops] end]} {
        incr ends
      }
      figure $document "6" "chain $chain gate input $pin" [format "from %s (%s) through %s" \
        [plain [$source getName]] [[$source getMaster] getName] [cells $through]]
    }
    if {$ends != 1} {
      fail $document "6" "the gate of scan_out\[$chain\] is not fed by the last flip-flop of top segment $chain"
    }
  }
}

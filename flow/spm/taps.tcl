# ============================================================================
# taps.tcl  Chip-grid taps on the north and south edges
# ============================================================================
# Each rail takes three taps on each edge, on the TopMetal2 strap nearest to
# the centre of the unit that the tap feeds. The north edge of the L is the
# die's top edge west of the notch and the notch's south face above G3.
# The taps are written out as feed points for the drop analysis.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# TopMetal2 back to the kit's direction
$layer setDirection HORIZONTAL

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set die        [$block getDieArea]
set top_y      [$die yMax]
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] && [[$obstruction getBBox] getTechLayer] eq $layer} {
    set notch_box [$obstruction getBBox]
  }
}
set notch_y    [$notch_box yMin]
set west_strip [lindex [[$block findRegion west_strip] getBoundaries] 0]

set targets [list \
  north [centre_x $west_strip]                               $top_y \
  north [centre_x [[$block findInst u_group0] getBBox]]      $top_y \
  north [centre_x [[$block findInst u_group3] getBBox]]      $notch_y \
  south [centre_x $west_strip]                               [$die yMin] \
  south [centre_x [[$block findInst u_group2] getBBox]]      [$die yMin] \
  south [centre_x [[$block findInst u_group3] getBBox]]      [$die yMin]]

# The notch's obstruction stops the straps below it one spacing short of
# its face. Each is closed up to the face, where the chip grid meets it.
set gaps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] >= [$notch_box xMin]
          && [$box yMax] < $notch_y && $notch_y - [$box yMax] < 10 * $dbu} {
        lappend gaps $swire [$box xMin] [$box yMax] [$box xMax]
      }
    }
  }
}
foreach {swire x0 y0 x1} $gaps {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $notch_y STRIPE
}

set tap_file [open $::env(REPORTS_DIR)/power_taps.txt w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
  }
  foreach {edge x y} $targets {
    set best ""
    foreach strap $straps {
      set strap_end [expr {$edge eq "north" ? [$strap yMax] : [$strap yMin]}]
      if {abs($strap_end - $y) > 10 * $dbu} {
        continue
      }
      set distance [expr {abs([centre_x $strap] - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best          $strap
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 241 "no $net strap on TopMetal2 reaches the $edge edge near x = [expr {$x / double($dbu)}] um"
    }
    set inward [expr {$edge eq "north" ? -$dbu : $dbu}]
    set tap_x  [expr {[centre_x $best] / double($dbu)}]
    set tap_y  [expr {($y + $inward) / double($dbu)}]
    puts $tap_file [format "%s TopMetal2 %.3f %.3f %s" $net $tap_x $tap_y $edge]
    utl::info FLW 242 [format "%s tap on the %s edge at (%.3f, %.3f) um" $net $edge $tap_x $tap_y]
  }
}
close $tap_file

# ============================================================================
# spine_place.tcl  Spine registers beside the group pins they drive
# ============================================================================
# Sourced by global_place.tcl after global placement, ahead of scan
# stitching. A spine register takes a lane bit from a port register in the
# west strip and drives one pin of its group: a net of two pins on each
# side, so that every point on the line between them gives the placer the
# same wire length. The placer left the registers of one lane gate spread
# along the band (spine 3 lane 0 from x 772 to 2,671 um, run r29), and the
# gate's leaf nets 1,200 um and more long; the registers nearest the west
# strip were clocked 1.3 ns after their group's pin registers (r31). Each
# register that drives a pin of its group directly is moved beside that pin,
# just inside the band with its tie cell, and each clock gate of the spine beside the mean of
# the registers it clocks. Legalization and repair follow in the flow.
#
# The lane data reach these registers along the band. With every register
# in the band's first rows, all of it ran along the same few rows: global
# routing found 377 overflows there, horizontal, on Metal2 to Metal5 within
# 50 um of G1 to G3's pin edge (runs r34 and r35). The registers of
# a group's edge therefore stand at spine_levels depths, taken in turn
# along the edge, spine_level_pitch apart, so that their data arrive over a
# strip about 180 um deep.

set spine_block  [ord::get_db_block]
set spine_dbu    [$spine_block getDbUnitsPerMicron]
# Distance from the band's edge, in um, so that the registers stand in the
# band's first rows beside the pins
set spine_inset  8.0
set spine_levels 8
set spine_level_pitch 25.0

proc spine_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set band_region [$spine_block findRegion band]
if {$band_region eq "NULL"} {
  utl::error FLW 341 "no band region to place the spine registers in"
}
set band_box [lindex [$band_region getBoundaries] 0]
set band_x0  [expr {[$band_box xMin] + [spine_um $spine_inset]}]
set band_x1  [expr {[$band_box xMax] - [spine_um $spine_inset]}]
set band_y0  [expr {[$band_box yMin] + [spine_um $spine_inset]}]
set band_y1  [expr {[$band_box yMax] - [spine_um $spine_inset]}]

set spine_moved 0
set spine_gates 0
set spine_ties  0
foreach group [$spine_block getInsts] {
  if {![[$group getMaster] isBlock] || [[$group getMaster] getName] ne "spm_group"} {
    continue
  }
  if {![regexp {^u_group(\d+)$} [$group getName] -> index]} {
    utl::error FLW 342 "partition instance [$group getName] has no group index"
  }
  set count 0
  # The group's input pins in order along its edge, for the depths
  set pins {}
  foreach iterm [$group getITerms] {
    set box [$iterm getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set order 0
  foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $pins]] {
    set iterm [lindex $entry 0]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    # The pin's one driver, when it is a register of this group's spine
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set register [$driver getInst]
    if {![string match "u_spine$index/*" [$register getName]] || [$register findITerm CLK] eq "NULL" \
          || [string match *lgcp* [[$register getMaster] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set depth [spine_um [expr {($order % $spine_levels) * $spine_level_pitch}]]
    incr order
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, $band_x0), $band_x1)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, $band_y0 + $depth), $band_y1 - $depth)}]
    set master [$register getMaster]
    $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $register setPlacementStatus PLACED
    incr count
    # The register's own tie cells (the reset of a flip-flop without one)
    foreach input [$register getITerms] {
      set tie_net [$input getNet]
      if {$tie_net eq "NULL" || [$tie_net getITermCount] != 2} {
        continue
      }
      foreach other [$tie_net getITerms] {
        set tie [$other getInst]
        if {$tie ne $register && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
          $tie setLocation [expr {$x - [[$tie getMaster] getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
          $tie setPlacementStatus PLACED
          incr spine_ties
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 343 "no register of u_spine$index drives a pin of [$group getName]"
  }
  incr spine_moved $count

  # Each clock gate of the spine to the mean of its registers
  foreach gate [$spine_block getInsts] {
    if {![string match "u_spine$index/*" [$gate getName]] || ![string match *lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set box [[$sink getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
      continue
    }
    set master [$gate getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr spine_gates
  }
}
utl::info FLW 344 "$spine_moved spine registers and $spine_ties of their tie cells moved beside their group pins, $spine_gates spine clock gates to their registers"

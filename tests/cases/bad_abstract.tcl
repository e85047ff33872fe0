# ============================================================================
# bad_abstract.tcl  Bounding-box abstract of the top with a notch pin
# ============================================================================
# The abstract as write_abstract_lef leaves it, every layer obstructed over
# the die's bounding box, and with one APB pin drawn a second time 1 um
# inside the notch. The abstract check must fail the notch obstructions, the
# notch pin and the missing OVERLAP outline.
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Inner corner of the L, the notch's southwest corner
set box    [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set inner  {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] ni [list [$box xMin] [$box xMax]] && [$point getY] ni [list [$box yMin] [$box yMax]]} {
    set inner [list [$point getX] [$point getY]]
  }
}
if {![llength $inner]} {
  error "the die of $::env(HANDOFF_ODB) has no inner corner"
}
lassign $inner notch_x notch_y

set names {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
if {![llength $names]} {
  error "no APB pin in $::env(HANDOFF_ODB)"
}

set bterm [$block findBTerm [lindex [lsort $names] 0]]
set bpin  [lindex [$bterm getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set x     [expr {$notch_x + $dbu}]
set y     [expr {$notch_y + $dbu}]
odb::dbBox_create $bpin [$shape getTechLayer] $x $y [expr {$x + [$shape getDX]}] [expr {$y + [$shape getDY]}]
puts "[$bterm getName] drawn again at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"

write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)

# ============================================================================
# bad_lanes.tcl  Global-routed top without its band repeaters
# ============================================================================
# Takes out every repeater that the placement step set by plan on nets
# longer than the band's pitch (band_rep_*): its loads join its input net
# again, whose route guides are cleared, so that the lane check reads those
# nets on placement estimates. The lane check must then fail the pitch.
read_db $::env(LANES_GOOD_ODB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match *band_rep_* [$inst getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm X]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  $input clearGuides
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
if {$removed == 0} {
  error "no band repeater in $::env(LANES_GOOD_ODB)"
}
puts "bad_lanes: $removed band repeaters taken out"
write_db $::env(LANES_BAD_ODB)

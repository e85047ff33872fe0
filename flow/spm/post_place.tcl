# ============================================================================
# post_place.tcl  Setup repair after detailed placement
# ============================================================================
# repair_design leaves the scheduler's decision paths on buf_1 trees with
# slews near 1 ns. Repairing setup here lets the clock tree start from a
# placement near timing. New buffers join no fence by themselves, so the
# fence membership is refreshed before legalization.
#
# The stage's constraints were written at the floorplan, before scan
# replacement, and so lack the false paths into the scan data inputs. The
# project's constraints are read again, with ideal clocks, so that repair
# does not work on shift-only paths (run r17).
set ::clock_tree_built 0
source $::env(TOP_SDC)
estimate_parasitics -placement

# A group's reply output has no capacitance limit in its timing view, and
# drove 0.77 pF of wire to its first repeater 3 mm away with a 3.6 ns slew
# (run r17 trial). Long wires get repeaters before setup repair.
# The placement estimate read the reply valid lanes into the reorder merge
# 1.25 times short of global routing (merge_valid[22] 2.077 against 2.601
# ns, merge_valid[26] 1.848 against 2.322 ns, run r38), so slews are held
# 25% under the max transition here. Repair leaves the nets that a group's
# outputs drive over that share, and band_repeaters.tcl buffers them at the
# pin once the cells stand in their fences.
repair_design -max_wire_length 500 -slew_margin 25 -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
source [file join [file dirname [info script]] regions.tcl]
detailed_placement
source [file join [file dirname [info script]] band_repeaters.tcl]
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Fences
# Every row lies in one of the exclusive fences, and the clock tree and later
# repairs add cells that join none. Once placement is legal the fences have
# served, so they are removed and later legalization moves new cells to the
# nearest free site.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

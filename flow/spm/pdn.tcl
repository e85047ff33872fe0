# ============================================================================
# pdn.tcl  Top-level grid on TopMetal2 and TopMetal1
# ============================================================================
# TopMetal2 straps run north to south across the whole L from the chip-grid
# taps on the north and south edges. Over the groups they cross the groups'
# east-west TopMetal1 straps and join them by vias at every crossing. In the
# fenced regions and the band, Metal1 rails reach TopMetal1 straps that lie
# under the TopMetal2 straps and are joined to them along their length.

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen draws straps only along a layer's preferred direction. TopMetal2
# carries no signal at this level, so it is turned upright for the grid and
# turned back once the grid is built (taps.tcl).
[[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL

# ============================================================================
# Core grid
# ============================================================================
# Fed at the six taps of each rail alone, 10 um TopMetal2 straps dropped
# 1.11% at the band's west end against the specification's 0.8% for the
# top; 30 um straps dropped 0.72% (run r27 with the taps as the only
# sources). Two rails of 30 um in every 100 um fill 60% of TopMetal2,
# under the kit's density limit of 70%.
set strap_width     10.0
set top_strap_width 30.0
set strap_pitch     100.0
set strap_offset    50.0

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary

# Each rail reaches a strap through a stack of four via columns, not the
# strap's full width. Full-width stacks closed 10 um of every 100 um to
# Metal2 and Metal4, and a global route with four-column stacks kept 142
# units of overflow against 1,587 (run r20 trial).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Bank groups
# ============================================================================
define_pdn_grid -name groups -macro -cells spm_group -grid_over_boundary
add_pdn_connect -grid groups -layers {TopMetal1 TopMetal2}

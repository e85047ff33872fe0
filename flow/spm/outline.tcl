# ============================================================================
# outline.tcl  L-shaped outline from the group size and band cut
# ============================================================================
# The partitions sit one over three: G0 in the north row beside the west
# strip, G1 to G3 in the south row, and the spine band between the rows. The
# notch takes the northeast corner above the band, east of the hub. The
# figures found here are kept in ::outline for the later floorplan hooks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units of the west strip and the hub; the scheduler, the spines and every
# other unit are placed in the band. The event counters count in the band,
# beside the scheduler, and only their mailbox stays in the hub (run r17).
set ::region_units {
  west_strip {u_ingress u_reorder u_test_clock u_core_reset}
  hub        {u_apb u_counters u_bist u_apb_reset}
  band       {u_counters/u_stall_counter u_counters/g_conflict*}
}

# ============================================================================
# Bank group size
# ============================================================================
set group_master [[ord::get_db] findMaster spm_group]
if {$group_master eq "NULL"} {
  utl::error FLW 201 "no LEF view of spm_group is loaded"
}
set group_width  [expr {[$group_master getWidth] / double($dbu)}]
set group_height [expr {[$group_master getHeight] / double($dbu)}]

# ============================================================================
# Band height from its cut
# ============================================================================
# Every net between the west strip's units and any other instance crosses
# the west end of the band, where the cut is largest. The band runs east to
# west on Metal3 and Metal5, and the buses may take 60% of their tracks.
set west_units [dict get $::region_units west_strip]
set band_cut   0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set inside  0
  set outside 0
  foreach iterm [$net getITerms] {
    set unit [lindex [split [[$iterm getInst] getName] /] 0]
    if {$unit in $west_units} {
      set inside 1
    } else {
      set outside 1
    }
  }
  if {$inside && $outside} {
    incr band_cut
  }
}

set site_width     0.48
set row_height     3.78
set track_pitch    0.42
set band_layers    2
set band_fill      0.60
set halo           [expr {3 * $row_height}]
set band_tracks    [expr {$band_cut / $band_fill}]
set band_height    [expr {ceil($band_tracks * $track_pitch / $band_layers / $row_height) * $row_height}]
if {[info exists ::env(BAND_HEIGHT)]} {
  set band_height $::env(BAND_HEIGHT)
}

# ============================================================================
# Box and notch
# ============================================================================
# Groups in a row are 20 um apart, well inside the 40 um channel limit. The
# core keeps a margin of three rows from the die edge.
set margin_x     [expr {24 * $site_width}]
set margin_y     [expr {3 * $row_height}]
set channel      [expr {round(20.0 / $site_width) * $site_width}]
set aspect       1.4
set notch_share  0.2

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set box_height [snap [expr {2 * $margin_y + 2 * $group_height + $band_height + 2 * $halo}] $row_height]
set box_width  [snap [expr {$aspect * $box_height}] $site_width]

set south_y  $margin_y
set north_y  [snap [expr {$box_height - $margin_y - $group_height}] 0.005]
set group_x  [snap [expr {$box_width - $margin_x - 3 * $group_width - 2 * $channel}] $site_width]

set notch_height [expr {$box_height - $north_y}]
set notch_width  [snap [expr {$notch_share * $box_width * $box_height / $notch_height}] $site_width]
set notch_x      [expr {$box_width - $notch_width}]

# Placement regions
set west_east  [expr {$group_x - $halo}]
set hub_west   [expr {$group_x + $group_width + $halo}]
set hub_east   [expr {$notch_x - $margin_x}]
set band_south [expr {$south_y + $group_height + $halo}]
set band_north [expr {$north_y - $halo}]

if {$west_east - $margin_x < 100.0} {
  utl::error FLW 202 "west strip is [format %.1f [expr {$west_east - $margin_x}]] um wide"
}
if {$hub_east - $hub_west < 100.0} {
  utl::error FLW 203 "hub is [format %.1f [expr {$hub_east - $hub_west}]] um wide between G0 and the notch"
}

set ::outline [dict create \
  box_width    $box_width \
  box_height   $box_height \
  margin_x     $margin_x \
  margin_y     $margin_y \
  halo         $halo \
  channel      $channel \
  group_width  $group_width \
  group_height $group_height \
  group_x      $group_x \
  south_y      $south_y \
  north_y      $north_y \
  notch_x      $notch_x \
  notch_y      $north_y \
  west_east    $west_east \
  hub_west     $hub_west \
  hub_east     $hub_east \
  band_south   $band_south \
  band_north   $band_north]

# ============================================================================
# Die and core polygons
# ============================================================================
set die_points [list \
  0.0          0.0 \
  $box_width   0.0 \
  $box_width   $north_y \
  $notch_x     $north_y \
  $notch_x     $box_height \
  0.0          $box_height]

set core_points [list \
  $margin_x                         $margin_y \
  [expr {$box_width - $margin_x}]   $margin_y \
  [expr {$box_width - $margin_x}]   [expr {$north_y - $margin_y}] \
  [expr {$notch_x - $margin_x}]     [expr {$north_y - $margin_y}] \
  [expr {$notch_x - $margin_x}]     [expr {$box_height - $margin_y}] \
  $margin_x                         [expr {$box_height - $margin_y}]]

set ::env(DIE_AREA)  $die_points
set ::env(CORE_AREA) $core_points

utl::info FLW 204 [format "band cut %d nets, band %.2f um between the group rows" \
  $band_cut [expr {$band_north - $band_south}]]
utl::info FLW 205 [format "box %.2f x %.2f um, notch %.2f x %.2f um (%.1f%% of the box)" \
  $box_width $box_height $notch_width $notch_height \
  [expr {100.0 * $notch_width * $notch_height / ($box_width * $box_height)}]]
utl::info FLW 206 [format "west strip %.2f um, hub %.2f um wide" \
  [expr {$west_east - $margin_x}] [expr {$hub_east - $hub_west}]]

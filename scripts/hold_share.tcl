# ============================================================================
# hold_share.tcl  Hold buffers as a share of cell area
# ============================================================================
# The resizer names every buffer that hold repair inserts hold<N>, under the
# module of its load at the top. Delay cells serve hold alone here, so an
# sg13g2_dlygate* by any name also counts, such as one that an ECO inserts.
# Cell area is that of every instance but fillers and macros.

set limit_percent [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 8.0}]
set delay_cells   {sg13g2_dlygate*}

set results {}

proc report {item passed detail} {
  upvar #0 results results
  lappend results $passed
  puts [format "%s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

foreach name {LEVEL LEVEL_ODB LEVEL_PASSES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts [format "FAIL %-28s %s" inputs "$name is not set"]
    exit 1
  }
}
set level $::env(LEVEL)
if {![file readable $::env(LEVEL_ODB)] || [catch {read_db $::env(LEVEL_ODB)} message]} {
  puts [format "FAIL %-28s %s" inputs "cannot read $::env(LEVEL_ODB)"]
  exit 1
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_buffer {master} {
  set mterms [$master getMTerms]
  set inputs 0
  set outputs 0
  foreach mterm $mterms {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr inputs  [expr {[$mterm getIoType] eq "INPUT"}]
    incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

set cell_area   0.0
set hold_area   0.0
set named       0
set delay_only  {}
set not_buffers {}
set masters     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [um2 $master]
  set cell_area [expr {$cell_area + $area}]
  set delay 0
  foreach pattern $delay_cells {
    if {[string match $pattern [$master getName]]} {
      set delay 1
    }
  }
  # An escaped slash belongs to a net name that a clock buffer carries
  set leaf [lindex [split [string map {\\/ \x01} [$inst getName]] /] end]
  set hold [string match hold* $leaf]
  if {!$hold && !$delay} {
    continue
  }
  if {$hold && ![is_buffer $master]} {
    lappend not_buffers [$inst getName]
    continue
  }
  incr named $hold
  if {!$hold} {
    lappend delay_only [$inst getName]
  }
  dict incr masters [$master getName]
  set hold_area [expr {$hold_area + $area}]
}

if {$cell_area <= 0} {
  report "$level cells" 0 "no standard cell in $::env(LEVEL_ODB)"
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
  report "$level hold_share" [expr {$share < $limit_percent}] \
    [format "%.2f%% of %.0f um2 cell area (%.0f um2 in %d buffers: %s), under %.1f%%" \
      $share $cell_area $hold_area [expr {$named + [llength $delay_only]}] \
      [join [lmap {name count} $masters {format "%d %s" $count $name}] ", "] $limit_percent]
}
report "$level hold_names" [expr {![llength $not_buffers]}] \
  [format "%d named hold*, %d delay cells by other names%s" $named [llength $delay_only] \
    [expr {[llength $not_buffers] ? ", [llength $not_buffers] hold* cells that are not buffers, first [lindex $not_buffers 0]" : ""}]]

# ----------------------------------------------------------------------------
# Hold repair passes
# ----------------------------------------------------------------------------
# LEVEL_PASSES names the database that each step of the flow saved, from
# placement on and in flow order, up to the one that the final database was
# written from. Each is compared by name with the one before: the hold*
# instances that it added were inserted by that step, and those that it
# lost were removed. The final database must hold exactly the buffers of
# the last pass, as many as were inserted less those removed. The resizer's
# own count (RSZ-0032) is not used, because it restarts from zero whenever
# repair backs out a trial buffer, and so gives only the buffers inserted
# since the last one.
proc hold_instances {block} {
  set names {}
  foreach inst [$block getInsts] {
    set leaf [lindex [split [string map {\\/ \x01} [$inst getName]] /] end]
    if {[string match hold* $leaf]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

proc compare {before after} {
  set added 0
  foreach name [dict keys $after] {
    incr added [expr {![dict exists $before $name]}]
  }
  set removed 0
  foreach name [dict keys $before] {
    incr removed [expr {![dict exists $after $name]}]
  }
  return [list $added $removed]
}

set held     {}
set inserted 0
set removed  0
set unread   0
set last     "none"
foreach path $::env(LEVEL_PASSES) {
  set pass [file rootname [file join [file tail [file dirname $path]] [file tail $path]]]
  set pass_db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $pass_db $path}] || [$pass_db getChip] eq "NULL"
      || [[$pass_db getChip] getBlock] eq "NULL"} {
    report "$level pass $pass" 0 "cannot read $path"
    odb::dbDatabase_destroy $pass_db
    incr unread
    continue
  }
  set names [hold_instances [[$pass_db getChip] getBlock]]
  odb::dbDatabase_destroy $pass_db
  lassign [compare $held $names] pass_added pass_removed
  report "$level pass $pass" 1 \
    [format "%4d added, %4d removed, %4d held" $pass_added $pass_removed [dict size $names]]
  incr inserted $pass_added
  incr removed  $pass_removed
  set held $names
  set last $pass
}

set final [hold_instances $block]
lassign [compare $held $final] final_added final_removed
report "$level hold_final" [expr {$final_added == 0 && $final_removed == 0}] \
  [format "%d added and %d removed after pass %s" $final_added $final_removed $last]
set passes [llength $::env(LEVEL_PASSES)]
report "$level hold_count" [expr {$passes > 0 && $unread == 0 && $inserted - $removed == [dict size $final]}] \
  [format "%d inserted and %d removed in %d of %d passes, %d in the final database" \
    $inserted $removed [expr {$passes - $unread}] $passes [dict size $final]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed [llength [lsearch -all $results 0]]
puts "$level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]

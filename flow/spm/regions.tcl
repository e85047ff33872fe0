# ============================================================================
# regions.tcl  Fence membership and region utilization
# ============================================================================
# At the floorplan each unit joins the fence of its region, and the units
# that no table names join the band. Cells that no unit owns (tie cells,
# port and repair buffers, top-level glue) join the fence where most of their
# neighbours are. The flow runs this again after global placement and before
# each legalization, since new buffers join no fence by themselves.

set block [ord::get_db_block]

# Membership by unit is set once, at the floorplan. Later passes only place
# new cells by their neighbours: a repair buffer carries its unit's name
# wherever it was inserted, and one far outside its unit's fence stopped
# legalization (DPL-0017, run r17).
set floorplan_pass 1
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    set floorplan_pass 0
    break
  }
}

proc fence_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  return ""
}

proc fence_box {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The fence whose box lies within 50 um of a port
proc fence_of_port {bterm} {
  set block [ord::get_db_block]
  set limit [expr {50 * [$block getDbUnitsPerMicron]}]
  set pin   [$bterm getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach region [$block getRegions] {
    lassign [fence_box [$region getName]] x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {$dx <= $limit && $dy <= $limit} {
      return [$region getName]
    }
  }
  return ""
}

# Most frequent fence among a cell's neighbours; global nets are left out
proc neighbour_fence {inst} {
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [fence_of $neighbour] ne ""} {
        dict incr votes [fence_of $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[fence_of_port $bterm] ne ""} {
        dict incr votes [fence_of_port $bterm]
      }
    }
  }
  set best ""
  set most 0
  dict for {fence count} $votes {
    if {$count > $most} {
      set best $fence
      set most $count
    }
  }
  return $best
}

proc join_fence {inst fence} {
  set group [[ord::get_db_block] findGroup $fence]
  $group addInst $inst
}

# ============================================================================
# Units
# ============================================================================
if {$floorplan_pass && [info exists ::region_units]} {
  dict for {fence units} $::region_units {
    foreach unit $units {
      set pattern [expr {[string index $unit end] eq "*" ? $unit : "$unit/*"}]
      set count 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          join_fence $inst $fence
          incr count
        }
      }
      if {$count == 0} {
        utl::error FLW 231 "unit $unit of $fence has no cells"
      }
    }
  }
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit ne [$inst getName] && [fence_of $inst] eq ""} {
      join_fence $inst band
    }
  }
}

# ============================================================================
# Reply merge
# ============================================================================
# The reorder unit's logic between the groups' reply outputs and its entry
# registers is the merge. It is placed in the band, beside the groups' pin
# edges, so that one lane per port crosses into the west strip instead of
# four (run r17). Buffers and inverters that only drive the entry registers
# stay in the west strip with them.
proc combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  set name [$master getName]
  return [expr {[regexp {^sg13g2_(a|o|n|x|inv|buf|mux|dly)} $name] && ![string match *antenna* $name]}]
}

proc single_input {inst} {
  return [regexp {^sg13g2_(inv|buf|dly)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

if {$floorplan_pass} {
  set merge_cells [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spm_group"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [string match rsp_* [[$iterm getMTerm] getName]]} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match u_reorder/* [$sink getName]] ||
            ![combinational $sink] || [dict exists $merge_cells $sink]} {
          continue
        }
        dict set merge_cells $sink 1
        lappend next [output_net $sink]
      }
    }
    set frontier $next
  }

  proc drives_only_registers {inst merge_cells kept} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return 0
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $merge_cells $sink] && ![dict exists $kept $sink]} {
        return 0
      }
      if {[combinational $sink] && ![dict exists $kept $sink]} {
        return 0
      }
    }
    return 1
  }

  set kept [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $merge_cells] {
      if {![dict exists $kept $inst] && [single_input $inst] &&
          [drives_only_registers $inst $merge_cells $kept]} {
        dict set kept $inst 1
        set changed 1
      }
    }
  }

  set merge_count 0
  foreach inst [dict keys $merge_cells] {
    if {![dict exists $kept $inst]} {
      join_fence $inst band
      incr merge_count
    }
  }
  if {$merge_count == 0} {
    utl::error FLW 234 "no reply merge cells found between the groups and u_reorder"
  }
  utl::info FLW 235 "$merge_count reply merge cells join the band, [dict size $kept] entry drivers stay"
}

# ============================================================================
# Cells without a unit
# ============================================================================
# A few rounds let chains of glue cells follow each other. Whatever is
# still left then joins the band.
proc free_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isCore] && [fence_of $inst] eq ""} {
      lappend cells $inst
    }
  }
  return $cells
}

for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach inst [free_cells] {
    set fence [neighbour_fence $inst]
    if {$fence ne ""} {
      join_fence $inst $fence
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
foreach inst [free_cells] {
  join_fence $inst band
}

# ============================================================================
# Cells outside their fence
# ============================================================================
# Repair buffers are inserted along a wire's route, over the groups too, and
# the legalizer searches only 500 sites and 100 rows from a cell. A cell
# outside its fence is first moved to the nearest point inside it.
set moved_in 0
foreach inst [$block getInsts] {
  set fence [fence_of $inst]
  if {$fence eq "" || [$inst isFixed]} {
    continue
  }
  lassign [fence_box $fence] x0 y0 x1 y1
  set box    [$inst getBBox]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max([$box xMin], $x0), $x1 - $width)}]
  set y [expr {min(max([$box yMin], $y0), $y1 - $height)}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr moved_in
  }
}
if {$moved_in > 0} {
  utl::info FLW 236 "$moved_in cells moved into their fences"
}

# ============================================================================
# Utilization
# ============================================================================
# Each fence's area is that of its rows.
set dbu [$block getDbUnitsPerMicron]
set row_area [dict create]
foreach region [$block getRegions] {
  dict set row_area [$region getName] 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach region [$block getRegions] {
    lassign [fence_box [$region getName]] x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area [$region getName] \
        [expr {[dict get $row_area [$region getName]] + double($dx) * $dy / ($dbu * $dbu)}]
    }
  }
}

set cell_area  [dict map {fence area} $row_area {expr 0.0}]
set cell_count [dict map {fence area} $row_area {expr 0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set fence [fence_of $inst]
  if {$fence eq ""} {
    utl::error FLW 233 "[$inst getName] is in no fence"
  }
  dict incr cell_count $fence
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict set cell_area $fence [expr {[dict get $cell_area $fence] + $area}]
}

dict for {fence area} $row_area {
  set used [dict get $cell_area $fence]
  utl::info FLW 232 [format "%-10s %6d cells %10.0f um2 of %10.0f um2, utilization %5.1f%%" \
    $fence [dict get $cell_count $fence] $used $area [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]]
}

# ============================================================================
# antennas.tcl  Diodes on the nets across the groups' edges
# ============================================================================
# The group's abstract carries no antenna figures, so the router cannot see
# the gates behind a group input or the wire behind a group output. Every
# net over 100 um that enters a group, its clock aside, gets a diode beside
# the group pin, and every gate that a group drives over such a net gets one
# beside it, before global routing.

set block [ord::get_db_block]

# A database routed once already has its diodes, as in the ECO variant
if {[$block findInst antenna_group_0] ne "NULL"} {
  utl::info FLW 244 "antenna diodes on the groups' nets already placed"
  return
}
if {[[ord::get_db] findMaster sg13g2_antennanp] eq "NULL"} {
  utl::error FLW 241 "sg13g2_antennanp is not in the loaded libraries"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flow sources this hook inside a procedure, so the diode count is
# kept in a global variable.
set ::antenna_count 0
proc add_diode {net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set inst [odb::dbInst_create $block $master "antenna_group_$::antenna_count"]
  incr ::antenna_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A net shorter than this spans too little metal to charge a gate beyond the
# rule, and the diodes of short nets crowded the rows at the groups' pin
# edges: with one on every net they tripled the global-route overflow
# there (run r17).
set ::antenna_min_span [expr {100 * [$block getDbUnitsPerMicron]}]

proc net_span {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [expr {($x1 - $x0) + ($y1 - $y0)}]
}

# ============================================================================
# Group inputs and the gates behind group outputs
# ============================================================================
foreach group [$block getInsts] {
  if {[[$group getMaster] getName] ne "spm_group"} {
    continue
  }
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk" ||
        [net_span $net] < $::antenna_min_span} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[iterm_center $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {$inst ne $group && [$sink isInputSignal] && ![[$inst getMaster] isBlock]} {
          add_diode $net {*}[$inst getLocation]
        }
      }
    }
  }
}

# ============================================================================
# Legalization
# ============================================================================
# Only the diodes move: every other cell is held in place while they are
# legalized next to their pins.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_group_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 242 "$::antenna_count antenna diodes on the groups' nets"

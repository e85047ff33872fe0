# ============================================================================
# antennas.tcl  Diodes on the nets across the groups' edges
# ============================================================================
# The group's abstract carries no antenna figures, so the router cannot see
# the gates behind a group input or the wire behind a group output. Every
# net that enters a group, its clock aside, gets a diode beside the group
# pin, and every gate that a group drives gets one beside it, before global
# routing.

set block [ord::get_db_block]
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

# ============================================================================
# Group inputs and the gates behind group outputs
# ============================================================================
foreach group [$block getInsts] {
  if {[[$group getMaster] getName] ne "spm_group"} {
    continue
  }
  foreach iterm [$group getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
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

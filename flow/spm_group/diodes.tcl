# ============================================================================
# diodes.tcl  Antenna diodes at SRAM pins and group ports
# ============================================================================
# A hardened block's LEF does not show the tool the gates behind its inputs
# or the wire behind its outputs, and the wire inside it joins its own
# drivers only on the layer that its route reaches. Every signal input of
# such a block gets a diode beside the pin, and every gate that a block
# output drives gets one beside the gate, so that each joins the net on the
# lowest layer. Clock nets are left out, since the tree stage has balanced
# them before this runs.
#
# macro_diodes_add MASTERS PREFIX adds the missing diodes, placed on their
# pins and not yet legalized, and returns them. Each diode names the pin
# that it serves in a property, so that an ECO adds only the diodes of its
# new gates.

proc macro_diodes_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_diodes_is_diode {inst} {
  return [string equal [[$inst getMaster] getName] sg13g2_antennanp]
}

proc macro_diodes_add {masters prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 241 "sg13g2_antennanp is not in the loaded libraries"
  }

  # Pins that have a diode
  set served {}
  foreach inst [$block getInsts] {
    if {[macro_diodes_is_diode $inst]} {
      set property [odb::dbStringProperty_find $inst macro_diode_pin]
      if {$property ne "NULL"} {
        dict set served [$property getValue] 1
      }
    }
  }

  # Pins that need a diode
  set targets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $net $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set load [$sink getInst]
          if {[$sink isInputSignal] && ![[$load getMaster] isBlock] && ![macro_diodes_is_diode $load]} {
            lappend targets $net $sink
          }
        }
      }
    }
  }

  # One diode on each pin
  set added {}
  set index 0
  foreach {net iterm} $targets {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $served $pin]} {
      continue
    }
    dict set served $pin 1
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation {*}[macro_diodes_center $iterm]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode macro_diode_pin $pin
    lappend added $diode
  }
  utl::info FLW 245 "[llength $added] antenna diodes added at the pins of $masters,\
    [expr {[llength $targets] / 2 - [llength $added]}] pins had one"
  return $added
}

# Diodes beside the signal ports of the block being built. A hardened
# block's ports are where the next level's wire joins its own, so these
# protect its gates behind the inputs and the next level's gates behind
# the outputs on the pin's layer and above.
proc port_diodes_add {prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set served {}
  foreach inst [$block getInsts] {
    if {[macro_diodes_is_diode $inst]} {
      set property [odb::dbStringProperty_find $inst macro_diode_pin]
      if {$property ne "NULL"} {
        dict set served [$property getValue] 1
      }
    }
  }

  set added {}
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set pin "PIN/[$bterm getName]"
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $served $pin]} {
      continue
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set box   [$bterm getBBox]
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode macro_diode_pin $pin
    lappend added $diode
  }
  utl::info FLW 246 "[llength $added] antenna diodes added beside the signal ports"
  return $added
}

# Legalizes the given diodes with every other cell held in place
proc macro_diodes_legalize {diodes} {
  set block [ord::get_db_block]
  set new {}
  foreach diode $diodes {
    dict set new [$diode getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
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
}

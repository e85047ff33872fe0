# ============================================================================
# handoff_layout.tcl  Netlists and abstract of one final database
# ============================================================================
read_db $::env(HANDOFF_ODB)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Cells without a signal pin are the fill, which holds no device.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend fill [$master getName]
    }
  }
}

write_verilog -remove_cells $fill $::env(HANDOFF_VERILOG)
write_verilog -include_pwr_gnd -remove_cells $fill $::env(HANDOFF_PG_VERILOG)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# write_abstract_lef obstructs every layer over the die's bounding box, which
# would keep the chip out of the top's notch. On a die that is not a
# rectangle, each of those obstructions is redrawn as the die polygon, and
# the polygon is added on the OVERLAP layer, which OpenROAD's detailed
# placer takes as the block's footprint in place of its SIZE.
set block [ord::get_db_block]
set die   [$block getDieAreaPolygon]
if {[info exists ::env(HANDOFF_LEF)] && ![$die isRect]} {
  set dbu    [$block getDbUnitsPerMicron]
  set box    [$block getDieArea]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set points  [$die getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  if {[lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  set outline {}
  foreach corner $corners {
    foreach value $corner {
      lappend outline [expr {$value / double($dbu)}]
    }
  }

  set file  [open $::env(HANDOFF_LEF)]
  set lines [split [read -nonewline $file] \n]
  close $file

  set rewritten {}
  set inside    0
  set redrawn   0
  foreach line $lines {
    regexp {^\s*(\S*)} $line -> keyword
    if {$keyword eq "OBS"} {
      set inside 1
      lappend rewritten $line "    LAYER OVERLAP ;" "     POLYGON $outline ;"
      continue
    }
    if {$inside && $keyword eq "END"} {
      set inside 0
    }
    if {$inside && $keyword eq "RECT"} {
      if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] ||
          [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] ne $bounds} {
        error "obstruction other than the die's bounding box in $::env(HANDOFF_LEF): [string trim $line]"
      }
      lappend rewritten "     POLYGON $outline ;"
      incr redrawn
      continue
    }
    lappend rewritten $line
  }
  if {$redrawn == 0} {
    error "no obstruction in $::env(HANDOFF_LEF)"
  }

  set file [open $::env(HANDOFF_LEF) w]
  puts $file [join $rewritten \n]
  close $file
  puts "abstract: $redrawn obstructions redrawn as the die polygon $outline"
}

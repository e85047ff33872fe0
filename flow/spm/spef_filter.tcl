# ============================================================================
# spef_filter.tcl  Extraction sections of nets that still match the layout
# ============================================================================
# An ECO session after the first of its round reads a database whose nets
# an earlier session split, joined or rewired, with the extraction of the
# routed top it started from. A net whose pins no longer match its section
# would take the old route's parasitics: its section is dropped, and the
# net takes the placement estimate's section (spef_add_estimates).

# Returns a list: the text without the stale sections, the sections kept,
# the sections dropped, and a dictionary of the kept nets' names without
# escapes.
proc spef_filter_changed {text block} {
  set map_start [string first "\n*NAME_MAP" $text]
  set first_net [string first "\n*D_NET " $text]
  if {$map_start < 0 || $first_net < 0} {
    utl::error FLW 311 "extraction without a name map or nets"
  }
  set names [dict create]
  foreach line [split [string range $text $map_start $first_net] "\n"] {
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
  }
  # The two escape names differently ('$', '.' and '/' in the extraction;
  # brackets, sometimes '/', in the database): they meet without escapes.
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
  }
  set out  [list [string range $text 0 $first_net]]
  set kept 0
  set dropped 0
  set kept_names [dict create]
  set start [expr {$first_net + 1}]
  set length [string length $text]
  while {$start < $length} {
    set next [string first "\n*D_NET " $text $start]
    if {$next < 0} {
      set next [expr {$length - 1}]
    }
    set section [string range $text $start $next]
    set start [expr {$next + 1}]
    if {![regexp {^\*D_NET \*([0-9]+) } $section -> index] || ![dict exists $names $index]} {
      utl::error FLW 312 "unreadable extraction section at offset $start"
    }
    set bare [string map {\\ {}} [dict get $names $index]]
    set net NULL
    if {[dict exists $nets $bare]} {
      set net [dict get $nets $bare]
    }
    set match 0
    if {$net ne "NULL"} {
      set conn [string range $section [string first "*CONN" $section] [string first "*CAP" $section]]
      set spef_pins {}
      foreach {- inst pin} [regexp -all -inline {\n\*I \*([0-9]+):(\S+)} $conn] {
        lappend spef_pins [dict get $names $inst]:$pin
      }
      # Ports go by name, or by index where the name map holds them.
      foreach {- port} [regexp -all -inline {\n\*P (\S+)} $conn] {
        if {[regexp {^\*([0-9]+)$} $port -> index]} {
          set port [dict get $names $index]
        }
        lappend spef_pins $port
      }
      set db_pins {}
      foreach iterm [$net getITerms] {
        lappend db_pins [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend db_pins [$bterm getName]
      }
      # Escapes aside, the two name the same pins.
      set match [expr {[string map {\\ {}} [lsort $spef_pins]] eq [string map {\\ {}} [lsort $db_pins]]}]
    }
    if {$match} {
      lappend out $section
      dict set kept_names $bare 1
      incr kept
    } else {
      incr dropped
    }
  }
  return [list [join $out ""] $kept $dropped $kept_names]
}

# read_spef replaces every parasitic of its corner, the placement estimate
# too, so that a net without a section in the file is read as bare pins.
# In run r51 a 1,117 um test clock net to group 3's clock mux, changed by
# the skew step, had no wire delay and a 0.04 ns slew at its buffer in the
# capture session, against 0.16 ns of wire and 0.43 ns of slew once routed,
# and the group's registers stood 0.37 ns late. The estimate's own sections
# (estimate_parasitics -spef_file) are therefore added to the extraction
# for every net without a kept section, their resistance from kohm to the
# extraction's ohm. Returns the text with them and their number.
proc spef_add_estimates {text estimate kept_names} {
  if {![regexp {\n\*R_UNIT 1 OHM\n} $text] || ![regexp {\n\*R_UNIT 1 KOHM\n} $estimate] ||
      ![regexp {\n\*C_UNIT 1 PF\n} $text] || ![regexp {\n\*C_UNIT 1 PF\n} $estimate]} {
    utl::error FLW 313 "extraction or estimate without the units that the merge converts"
  }
  set first_net [string first "\n*D_NET " $estimate]
  if {$first_net < 0} {
    utl::error FLW 314 "estimate without nets"
  }
  set out [list [string trimright $text "\n"] "\n"]
  set added 0
  set start [expr {$first_net + 1}]
  set length [string length $estimate]
  while {$start < $length} {
    set next [string first "\n*D_NET " $estimate $start]
    if {$next < 0} {
      set next [expr {$length - 1}]
    }
    set section [string range $estimate $start $next]
    set start [expr {$next + 1}]
    if {![regexp {^\*D_NET (\S+) } $section -> name]} {
      utl::error FLW 315 "unreadable estimate section at offset $start"
    }
    if {[dict exists $kept_names [string map {\\ {}} $name]]} {
      continue
    }
    set res [string first "\n*RES\n" $section]
    set end [string first "\n*END" $section]
    if {$res < 0 || $end < $res} {
      utl::error FLW 316 "estimate section of $name without resistors"
    }
    set lines {}
    foreach line [split [string range $section [expr {$res + 6}] [expr {$end - 1}]] "\n"] {
      if {![regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head value]} {
        utl::error FLW 317 "unreadable resistor of $name: $line"
      }
      lappend lines "$head [expr {$value * 1000.0}]"
    }
    lappend out [string range $section 0 [expr {$res + 5}]] [join $lines "\n"] \
      [string range $section $end end]
    incr added
  }
  return [list [join $out ""] $added]
}

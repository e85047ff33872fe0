# ============================================================================
# spef_filter.tcl  Extraction sections of nets that still match the layout
# ============================================================================
# An ECO session after the first of its round reads a database whose nets
# an earlier session split, joined or rewired, with the extraction of the
# routed top it started from. A net whose pins no longer match its section
# would take the old route's parasitics: its section is dropped, and the
# net keeps the placement estimate.

# Returns a list: the text without the stale sections, the sections kept,
# and the sections dropped.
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
      incr kept
    } else {
      incr dropped
    }
  }
  return [list [join $out ""] $kept $dropped]
}

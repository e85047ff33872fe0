# ============================================================================
# chain_map.tcl  Chain lengths and known captures for the shift benches
# ============================================================================
# Usage:
#   tclsh chain_map.tcl group GROUP_CHAINS MAP
#   tclsh chain_map.tcl top GROUP_CHAINS TOP_CHAINS MAP
#
# Reads the scan description (scan_chains.txt of each level) and writes the
# map that the shift bench reads. Bit positions count from scan_in, from 0.
#   chain   K FLOPS LATCHES
#   capture K POS pin NAME BIT ENABLE_KIND ENABLE_A ENABLE_B
#   capture K POS flop K2 POS2 ENABLE_KIND ENABLE_A ENABLE_B
#   observe K POS NAME BIT
#   observe K POS NAME BIT when K2 POS2 VALUE
# A capture line names the flip-flop's D source, taken from the RTL: a pin
# for the pin registers, or another flip-flop for registers that drive a
# pin of the group. Its value is taken only while the enable (a pin, a
# flip-flop or none) is 1, else the flip-flop keeps its loaded bit. An
# observe line names an output that comes straight from the flip-flop, or
# with "when" only while the select flip-flop K2 POS2 holds VALUE.

set chain_count 6
set groups      4

proc fail {message} {
  puts stderr "chain_map: $message"
  exit 1
}

# ============================================================================
# Scan description
# ============================================================================
# Returns a dict: chain -> {head NAME count N names {names} inverted
# {names}}. Names lose the backslashes of escaped brackets and the suffix
# that synthesis gives a flip-flop's cell ($_DFF_P_ and the like).
# The kit has no flip-flop with an asynchronous set, so synthesis builds a
# register that resets to 1 ($_DFF_PN1_, $_DFFE_PN1P_) from a reset
# flip-flop with inverters at D and Q. Such a flip-flop holds the complement
# of the register, and its name is also listed under inverted.
proc read_chains {file_name} {
  global chain_count
  if {[catch {open $file_name r} channel]} {
    fail "cannot read $file_name"
  }
  set chains [dict create]
  set current -1
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) (\S+) (\d+) flip-flops$} $line -> k head count]} {
      if {$current >= 0} {
        fail "$file_name:$line_number: chain $current has no scan_out line"
      }
      set current $k
      dict set chains $k [dict create head [string map {\\ {}} $head] count $count names {} inverted {}]
    } elseif {$current >= 0 && $line eq "  scan_out\[$current\]"} {
      set names [dict get $chains $current names]
      if {[llength $names] != [dict get $chains $current count]} {
        fail "$file_name: chain $current lists [llength $names] flip-flops, its header [dict get $chains $current count]"
      }
      set current -1
    } elseif {$current >= 0 && [regexp {^  (\S+)$} $line -> name]} {
      set name [string map {\\ {}} $name]
      set preset [regexp {\$_DFFE?_[PN][PN]1[PN]?_$} $name]
      regsub {\$_[A-Z0-9_]+$} $name {} name
      dict with chains $current {
        lappend names $name
        if {$preset} {
          lappend inverted $name
        }
      }
    } elseif {[string trim $line] ne ""} {
      fail "$file_name:$line_number: unexpected line '$line'"
    }
  }
  close $channel
  if {$current >= 0} {
    fail "$file_name: chain $current has no scan_out line"
  }
  for {set k 0} {$k < $chain_count} {incr k} {
    if {![dict exists $chains $k]} {
      fail "$file_name: chain $k is missing"
    }
  }
  if {[dict size $chains] != $chain_count} {
    fail "$file_name: [dict size $chains] chains, $chain_count expected"
  }
  return $chains
}

# Position of every flip-flop: name -> {chain position}
proc index_chains {chains offset_of} {
  set places [dict create]
  dict for {k chain} $chains {
    set position [dict get $offset_of $k]
    foreach name [dict get $chain names] {
      if {[dict exists $places $name]} {
        fail "$name stands twice in the scan description"
      }
      dict set places $name [list $k $position]
      incr position
    }
  }
  return $places
}

# ============================================================================
# Known D sources, from the RTL
# ============================================================================
# Group pin registers: each rule is {pattern pin bit enable_pin enable_bit},
# with the bit expressions in the pattern's submatches a and b.
set group_captures {
  {{^u_ingress\.lane_valid\[(\d+)\]$}          req_valid    {$a}          -         -}
  {{^u_ingress\.serve_valid\[(\d+)\]$}         srv_valid    {$a}          -         -}
  {{^u_ingress\.serve_port\[(\d+)\]$}          srv_port     {$a}          -         -}
  {{^u_ingress\.command_enable$}               bist_enable  0             -         -}
  {{^u_ingress\.command_men$}                  bist_men     0             -         -}
  {{^u_ingress\.command_wen$}                  bist_wen     0             -         -}
  {{^u_ingress\.command_ren$}                  bist_ren     0             -         -}
  {{^u_ingress\.command_check$}                bist_check   0             -         -}
  {{^u_ingress\.command_clear$}                bist_clear   0             -         -}
  {{^u_ingress\.command_addr\[(\d+)\]$}        bist_addr    {$a}          bist_men  0}
  {{^u_ingress\.command_pattern$}              bist_pattern 0             bist_men  0}
  {{^u_ingress\.g_lane\[(\d+)\]\.write$}       req_write    {$a}          req_valid {$a}}
  {{^u_ingress\.g_lane\[(\d+)\]\.bank$}        req_bank     {$a}          req_valid {$a}}
  {{^u_ingress\.g_lane\[(\d+)\]\.addr\[(\d+)\]$}  req_addr  {9 * $a + $b}  req_valid {$a}}
  {{^u_ingress\.g_lane\[(\d+)\]\.wdata\[(\d+)\]$} req_wdata {32 * $a + $b} req_valid {$a}}
}
set group_capture_count 376

# Group outputs
set group_observes {
  {{^u_reply_xbar\.rsp_valid\[(\d+)\]$}                 rsp_valid {$a}}
  {{^u_reply_xbar\.g_lane\[(\d+)\]\.data\[(\d+)\]$}     rsp_data  {32 * $a + $b}}
  {{^u_bist_collar\.fail\[(\d+)\]$}                     bist_fail {$a}}
}
set group_observe_count 266

# Top port registers, loaded every cycle from the load/store pins
set top_captures {
  {{^u_ingress/port_write\[(\d+)\]$}  ls_write {$a}                       -  -}
  {{^u_ingress/port_word\[(\d+)\]$}   ls_addr  {12 * ($a / 9) + 3 + $a % 9} -  -}
  {{^u_ingress/port_wdata\[(\d+)\]$}  ls_wdata {$a}                       -  -}
}
set top_capture_count 336

# Top outputs: {pattern pin bit select select_value}
# Each read-data bit shows the release register while stall is 0 and the
# held register while it is 1.
set top_observes {
  {{^u_reorder/g_port\[(\d+)\]\.release_data\[(\d+)\]$} ls_rdata   {32 * $a + $b} stall 0}
  {{^u_reorder/g_port\[(\d+)\]\.held_data\[(\d+)\]$}    ls_rdata   {32 * $a + $b} stall 1}
  {{^u_apb/apb_rdata\[(\d+)\]$}                         apb_rdata  {$a}           -     -}
  {{^u_apb/apb_ready$}                                  apb_ready  0              -     -}
  {{^u_apb/apb_slverr$}                                 apb_slverr 0              -     -}
}
set top_observe_count 546

# Select registers, by the names that synthesis may give them. The stall
# register drives the stall pin, so its flip-flop may take the pin's name.
set top_selects {
  stall {u_scheduler/stall stall}
}

# Registers at the top that drive a group pin, by group pin. Synthesis may
# merge bist_ren and bist_check, which the RTL computes alike, so either
# name serves for both.
proc group_pin_sources {g} {
  set sources [dict create]
  for {set p 0} {$p < 8} {incr p} {
    dict set sources "req_valid $p" [list "u_spine$g/req_valid\[$p\]"]
    dict set sources "req_write $p" [list "u_spine$g/g_lane\[$p\].write"]
    dict set sources "req_bank $p"  [list "u_spine$g/g_lane\[$p\].bank_select"]
    for {set i 0} {$i < 9} {incr i} {
      dict set sources "req_addr [expr {9 * $p + $i}]" [list "u_spine$g/g_lane\[$p\].word\[$i\]"]
    }
    for {set i 0} {$i < 32} {incr i} {
      dict set sources "req_wdata [expr {32 * $p + $i}]" [list "u_spine$g/g_lane\[$p\].wdata\[$i\]"]
    }
  }
  for {set j 0} {$j < 2} {incr j} {
    dict set sources "srv_valid $j" [list "u_spine$g/srv_valid\[$j\]"]
  }
  for {set i 0} {$i < 6} {incr i} {
    dict set sources "srv_port $i" [list "u_spine$g/srv_port\[$i\]"]
  }
  foreach pin {enable men wen clear pattern} {
    dict set sources "bist_$pin 0" [list "u_bist/bist_$pin"]
  }
  dict set sources "bist_ren 0"   {u_bist/bist_ren u_bist/bist_check}
  dict set sources "bist_check 0" {u_bist/bist_check u_bist/bist_ren}
  for {set i 0} {$i < 9} {incr i} {
    dict set sources "bist_addr $i" [list "u_bist/bist_addr\[$i\]"]
  }
  return $sources
}

# Applies the rules to every flip-flop and returns {name place values} for
# each match, with the rule's fields evaluated.
proc match_rules {places rules expected what} {
  set found {}
  dict for {name place} $places {
    foreach rule $rules {
      set fields [lassign $rule pattern]
      set a 0
      set b 0
      if {[regexp $pattern $name -> a b]} {
        set values {}
        foreach field $fields {
          if {[string match {*$*} $field] || [string is integer -strict $field]} {
            lappend values [expr $field]
          } else {
            lappend values $field
          }
        }
        lappend found [list $name $place $values]
        break
      }
    }
  }
  if {[llength $found] != $expected} {
    fail "[llength $found] $what found in the scan description, $expected expected"
  }
  return $found
}

# ============================================================================
# Map
# ============================================================================
set level [lindex $argv 0]
if {$level eq "group" && [llength $argv] == 3} {
  lassign $argv level group_file map_file
} elseif {$level eq "top" && [llength $argv] == 4} {
  lassign $argv level group_file top_file map_file
} else {
  fail "usage: chain_map.tcl group GROUP_CHAINS MAP | top GROUP_CHAINS TOP_CHAINS MAP"
}

set group_chains [read_chains $group_file]
set lines {}

if {$level eq "group"} {
  set offsets [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    if {[dict get $group_chains $k head] ne "scan_in\[$k\]"} {
      fail "group chain $k starts at [dict get $group_chains $k head], not scan_in\[$k\]"
    }
    dict set offsets $k 0
    lappend lines "chain $k [dict get $group_chains $k count] 0"
  }
  set places [index_chains $group_chains $offsets]

  foreach item [match_rules $places $group_captures $group_capture_count "group pin registers"] {
    lassign $item name place values
    lassign $values pin bit enable_pin enable_bit
    set enable [expr {$enable_pin eq "-" ? "none - -" : "pin $enable_pin $enable_bit"}]
    lappend lines "capture [join $place] pin $pin $bit $enable"
  }
  foreach item [match_rules $places $group_observes $group_observe_count "group output registers"] {
    lassign $item name place values
    lappend lines "observe [join $place] [join $values]"
  }
} else {
  set top_chains [read_chains $top_file]

  # Chain k: group 3, 2, 1 and 0, each behind a lockup latch, then the
  # top's own segment k
  set group_offsets [dict create]
  set top_offsets [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    set lockup "g_lockup\[0\].g_chain\[$k\].u_lockup/u_cell"
    if {[dict get $top_chains $k head] ne $lockup} {
      fail "top segment $k starts at [dict get $top_chains $k head], not $lockup"
    }
    set group_length [dict get $group_chains $k count]
    for {set g 0} {$g < $groups} {incr g} {
      dict set group_offsets $g $k [expr {(3 - $g) * $group_length}]
    }
    dict set top_offsets $k [expr {$groups * $group_length}]
    lappend lines "chain $k [expr {$groups * $group_length + [dict get $top_chains $k count]}] $groups"
  }
  set top_places [index_chains $top_chains $top_offsets]

  foreach item [match_rules $top_places $top_captures $top_capture_count "top port registers"] {
    lassign $item name place values
    lassign $values pin bit
    lappend lines "capture [join $place] pin $pin $bit none - -"
  }

  # Select flip-flops: {chain position inverted}
  set select_place [dict create]
  dict for {select candidates} $top_selects {
    set found {}
    foreach candidate $candidates {
      if {[dict exists $top_places $candidate]} {
        lappend found $candidate
      }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] of the select registers {$candidates} found in the scan description, 1 expected"
    }
    set flop [lindex $found 0]
    lassign [dict get $top_places $flop] select_chain select_position
    set inverted [expr {$flop in [dict get $top_chains $select_chain inverted]}]
    dict set select_place $select [list $select_chain $select_position $inverted]
  }

  foreach item [match_rules $top_places $top_observes $top_observe_count "top output registers"] {
    lassign $item name place values
    lassign $values pin bit select select_value
    if {$select eq "-"} {
      lappend lines "observe [join $place] $pin $bit"
    } else {
      lassign [dict get $select_place $select] select_chain select_position inverted
      lappend lines "observe [join $place] $pin $bit when $select_chain $select_position [expr {$select_value ^ $inverted}]"
    }
  }

  # Group pin registers capture the top registers that drive their pins.
  for {set g 0} {$g < $groups} {incr g} {
    set places [index_chains $group_chains [dict get $group_offsets $g]]
    set sources [group_pin_sources $g]
    set source_place [dict create]
    dict for {pin candidates} $sources {
      foreach candidate $candidates {
        if {[dict exists $top_places $candidate]} {
          dict set source_place $pin [dict get $top_places $candidate]
          break
        }
      }
      if {![dict exists $source_place $pin]} {
        fail "no register [lindex $candidates 0] for pin $pin of group $g"
      }
    }
    foreach item [match_rules $places $group_captures $group_capture_count "pin registers of group $g"] {
      lassign $item name place values
      lassign $values pin bit enable_pin enable_bit
      set enable [expr {$enable_pin eq "-" ? "none - -" : "flop [dict get $source_place "$enable_pin $enable_bit"]"}]
      lappend lines "capture [join $place] flop [join [dict get $source_place "$pin $bit"]] $enable"
    }
  }
}

if {[catch {open $map_file w} channel]} {
  fail "cannot write $map_file"
}
puts $channel [join $lines \n]
close $channel
puts "chain_map: [llength $lines] lines written to $map_file"

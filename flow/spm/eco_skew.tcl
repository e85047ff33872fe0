# ============================================================================
# eco_skew.tcl  The clock plan's feeds and clock muxes set again once routed
# ============================================================================
# Sourced by eco.tcl for its skew step, in the clock plan only (Design
# Specification, Section 5.6), with the round's extraction loaded and the
# placement estimate on the nets that the round changed.
#
# The tree stage balances the plan's feeds on the placement estimate. Read
# on the routed top with extraction, that estimate lies 0.13 to 0.25 ns
# long on the trunk to the groups' clock pins (upper layers) and short on
# the feeds' and delay chains' local wires, so that the feeds stood up to
# 0.10 ns late against their groups' pins and the test clock reached the
# clock muxes of groups 1 and 2 0.20 and 0.39 ns late against the core mux
# (run r37, slow corner). Here each feed is measured again and corrected:
#
#  - functional session: every feed of the plan (a tap's, a clock gate's, a
#    lockup latch's) whose registers at the group pins stand more than
#    skew_tolerance from their target loses or gains delay buffers at its
#    end, at the chain's own measured step; a late feed without delay
#    buffers left moves its first repeater to an earlier net of the tree
#    above its source, within skew_reach. The clock muxes' functional
#    offsets against the core mux are written for the capture session.
#  - capture session: each group mux's test clock input loses (down to
#    one) or gains capture delay buffers until the test clock reaches it, against the
#    core mux, at the functional offset; where a group mux is later than its
#    chain can take back, the test inputs of the core mux and of the APB mux
#    are delayed.
#
# Each pass edits the database, places the new delay buffers, sets up the
# parasitics again (the extraction on the nets that still match it, the
# estimate on the rest), and measures again.

source [file join [file dirname [info script]] clock_lib.tcl]

set ::skew_tolerance 0.05
set ::skew_delay     sg13g2_buf_2
set ::skew_fanout    8
set ::skew_reach     200.0
set ::skew_made      0
set ::skew_new       {}
set ::skew_block     [ord::get_db_block]
set ::skew_dbu       [$::skew_block getDbUnitsPerMicron]

# The plan's own cells: its taps, leaves, repeaters and delay buffers, the
# capture chains, and the ones made here
proc skew_plan_cell {inst} {
  return [expr {[clock_buffer_cell $inst] && [regexp {^(balance_tree_|skew_)|/capture_|^capture_} [$inst getName]]}]
}

proc skew_location {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::skew_dbu)}] [expr {[$box yMin] / double($::skew_dbu)}]]
}

proc skew_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A delay buffer at location between a net and the given sink pins
proc skew_insert {sinks location} {
  # Names run on from those of an earlier session.
  while {[$::skew_block findInst skew_$::skew_made] ne "NULL"} {
    incr ::skew_made
  }
  set name skew_$::skew_made
  incr ::skew_made
  set inst [odb::dbInst_create $::skew_block [[ord::get_db] findMaster $::skew_delay] $name]
  lappend ::skew_new $name
  $inst setLocation [expr {round([lindex $location 0] * $::skew_dbu)}] [expr {round([lindex $location 1] * $::skew_dbu)}]
  $inst setPlacementStatus PLACED
  set input [[lindex $sinks 0] getNet]
  set output [odb::dbNet_create $::skew_block ${name}_net]
  $output setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  [$inst findITerm X] connect $output
  [$inst findITerm A] connect $input
  return $inst
}

# The delay buffer that drives sinks leaves; the sinks take its input net.
proc skew_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The delay buffers made here are made at their pin, in a stack where the
# estimate sees no wire between them; placed, the stages of a chain lie
# apart and are slower (the APB chain of run r36: 0.117 ns a stage routed
# against 0.09 estimated). Each pass therefore places them, every other
# cell locked, before it measures.
proc skew_legalize {} {
  set status {}
  set fresh [dict create]
  foreach name $::skew_new {
    dict set fresh $name 1
  }
  foreach inst [$::skew_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $fresh [$inst getName]]} {
      lappend status $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $status {
    $inst setPlacementStatus PLACED
  }
}

# Clock buffers that the edits left without loads are removed, up the
# chain (a feed moved up the tree leaves the end of the chain above its old
# source unloaded); the tree builder's dummy loads (clkload) stay.
proc skew_remove_unloaded {} {
  set removed 0
  while 1 {
    set unloaded {}
    foreach inst [$::skew_block getInsts] {
      if {![clock_buffer_cell $inst] || [string match clkload* [$inst getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input ne "NULL" && [$input getSigType] eq "CLOCK" && $output ne "NULL" \
            && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        lappend unloaded $inst
      }
    }
    if {![llength $unloaded]} {
      break
    }
    foreach inst $unloaded {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  return $removed
}

# The plan's cells above a pin, nearest first, through buffers alone
proc skew_feed {pin} {
  set cells {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![skew_plan_cell [$driver getInst]]} {
      break
    }
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $cells
}

# The pin where a register's feed ends: a lockup latch's enable, the clock
# pin of the gate above the register, or a tap's input. Empty for registers
# that hang on the tree builder's own buffers.
proc skew_branch {inst} {
  set pin [clock_pin $inst]
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[clock_gate_cell $cell]} {
      set pin [$cell findITerm CLK]
      break
    }
    if {![clock_buffer_cell $cell]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  # A tap (sg13g2_buf_16 of the plan) between the pin and its feed
  foreach cell [skew_feed $pin] {
    if {[[$cell getMaster] getName] eq "sg13g2_buf_16"} {
      return [$cell findITerm A]
    }
  }
  if {![llength [skew_feed $pin]]} {
    return {}
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Functional session: feeds at the group pins
# ----------------------------------------------------------------------------
proc skew_targets {} {
  set inside [clock_group_insertion]
  set targets {}
  foreach group [clock_groups] {
    set target [expr {[clock_latency [$group getName]/clk] + $inside}]
    foreach name [clock_facing_registers $group] {
      dict lappend targets $name $target
    }
  }
  return [dict map {name values} $targets {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# {branch pin name {pin entries}}, entries {inst target}
proc skew_branches {targets} {
  set branches {}
  set loose 0
  dict for {name target} $targets {
    set inst [$::skew_block findInst $name]
    set pin [skew_branch $inst]
    if {$pin eq ""} {
      incr loose
      continue
    }
    set key [clock_pin_name $pin]
    if {![dict exists $branches $key]} {
      dict set branches $key [list $pin {}]
    }
    dict set branches $key [list $pin [linsert [lindex [dict get $branches $key] 1] end [list $inst $target]]]
  }
  utl::info FLW 371 "[dict size $branches] feeds of the plan at the group pins; $loose registers on the tree builder's buffers"
  return $branches
}

proc skew_offset {entries} {
  set sum 0.0
  set entries [balance_sample $entries]
  foreach entry $entries {
    lassign $entry inst target
    set sum [expr {$sum + [clock_latency [clock_pin_name [clock_pin $inst]]] - $target}]
  }
  return [expr {$sum / [llength $entries]}]
}

# Each latency read walks every path tag at the pin: a feed's registers are
# read at no more than eight of them.
proc balance_sample {entries {most 8}} {
  set count [llength $entries]
  if {$count <= $most} {
    return $entries
  }
  set sample {}
  for {set i 0} {$i < $most} {incr i} {
    lappend sample [lindex $entries [expr {($i * $count) / $most}]]
  }
  return $sample
}

# The earlier net for a late feed without delay buffers: up the buffers
# above its source, the net whose driver arrives nearest the wanted time,
# within skew_reach of the feed's first cell and with room under the
# fanout limit.
proc skew_earlier_net {first wanted} {
  set location [skew_location $first]
  set net [[$first findITerm A] getNet]
  set best {}
  set best_miss {}
  for {set i 0} {$i < 16} {incr i} {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer_cell [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set up [clock_driver $net]
    if {$up eq "NULL"} {
      break
    }
    if {[skew_distance [skew_location [$up getInst]] $location] > $::skew_reach \
          || [llength [$net getITerms]] - 1 >= $::skew_fanout} {
      continue
    }
    set miss [expr {abs([clock_latency [clock_pin_name $up]] - $wanted)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  return $best
}

# One feed corrected by its offset; returns the edits made.
proc skew_correct {pin entries offset} {
  set feed [skew_feed $pin]
  set delays {}
  foreach cell $feed {
    if {[[$cell getMaster] getName] ne $::skew_delay} {
      break
    }
    lappend delays $cell
  }
  set step 0.10
  if {[llength $delays]} {
    set step [expr {max(0.05, ([clock_latency [clock_pin_name [[lindex $delays 0] findITerm X]]] \
                               - [clock_latency [clock_pin_name [[lindex $delays end] findITerm A]]]) / [llength $delays])}]
  }
  set change [expr {round($offset / $step)}]
  set edits 0
  while {$change > 0 && [llength $delays]} {
    set delays [lassign $delays last]
    skew_remove $last
    incr change -1
    incr edits
  }
  if {$change > 0 && ![llength $delays]} {
    # Still late with no delay buffer left: the feed's first cell moves up
    # the tree by what remains.
    set first [lindex [skew_feed $pin] end]
    if {$first ne ""} {
      set source [clock_driver [[$first findITerm A] getNet]]
      set wanted [expr {[clock_latency [clock_pin_name $source]] - $change * $step}]
      set earlier [skew_earlier_net $first $wanted]
      if {$earlier ne ""} {
        set input [$first findITerm A]
        $input disconnect
        $input connect $earlier
        incr edits
      }
    }
  }
  set location [skew_location [$pin getInst]]
  while {$change < 0} {
    skew_insert [list $pin] $location
    incr change
    incr edits
  }
  return $edits
}

proc skew_functional {passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set targets [skew_targets]
    set branches [skew_branches $targets]
    set edits 0
    set worst 0.0
    set offsets {}
    dict for {key record} $branches {
      lassign $record pin entries
      set offset [skew_offset $entries]
      dict set offsets $key $offset
      set worst [expr {max($worst, abs($offset))}]
    }
    utl::info FLW 372 [format "pass %d: feeds within %.3f ns of their registers' target" $pass $worst]
    if {$worst <= $::skew_tolerance} {
      return
    }
    dict for {key record} $branches {
      lassign $record pin entries
      set offset [dict get $offsets $key]
      if {abs($offset) > $::skew_tolerance} {
        set made [skew_correct $pin $entries $offset]
        incr edits $made
        utl::info FLW 373 [format "feed %s: %d registers %.3f ns from their target, %d edits" \
          $key [llength $entries] $offset $made]
      }
    }
    if {!$edits} {
      return
    }
    utl::info FLW 379 "[skew_remove_unloaded] clock buffers without loads removed"
    skew_legalize
    eco_parasitics
  }
  set targets [skew_targets]
  set worst 0.0
  dict for {key record} [skew_branches $targets] {
    set worst [expr {max($worst, abs([skew_offset [lindex $record 1]]))}]
  }
  utl::info FLW 372 [format "after %d passes: feeds within %.3f ns of their registers' target" $passes $worst]
}

# ----------------------------------------------------------------------------
# The clock muxes
# ----------------------------------------------------------------------------
proc skew_muxes {} {
  set muxes {}
  foreach inst [$::skew_block getInsts] {
    if {[regexp {^u_test_clock/(u_core_mux|g_group\\?\[([0-9])\\?\]\.u_mux)/u_cell$} [$inst getName] -> kind index]} {
      dict set muxes [expr {$kind eq "u_core_mux" ? "core" : $index}] $inst
    }
  }
  if {[dict size $muxes] != 5} {
    utl::error FLW 374 "found [dict size $muxes] of the five clock muxes"
  }
  return $muxes
}

# Functional offsets of the group muxes against the core mux, written for
# the capture session
proc skew_write_offsets {file} {
  set muxes [skew_muxes]
  set core [clock_latency [[dict get $muxes core] getName]/X core_clk]
  set offsets {}
  dict for {key mux} $muxes {
    if {$key ne "core"} {
      dict set offsets $key [expr {[clock_latency [$mux getName]/X core_clk] - $core}]
    }
  }
  set out [open $file w]
  puts $out $offsets
  close $out
  utl::info FLW 375 "functional offsets of the group muxes against the core mux: $offsets"
}

# The capture chain at a mux's test input, nearest first
proc skew_capture_chain {mux} {
  set chain {}
  foreach cell [skew_feed [$mux findITerm A1]] {
    if {![string match *capture_* [$cell getName]] && ![string match skew_* [$cell getName]]} {
      break
    }
    lappend chain $cell
  }
  return $chain
}

proc skew_capture {file passes} {
  set in [open $file]
  set func [read $in]
  close $in
  set muxes [skew_muxes]
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set core [clock_latency [[dict get $muxes core] getName]/X test_clk]
    set errors {}
    set worst 0.0
    dict for {key offset} $func {
      set mux [dict get $muxes $key]
      set error [expr {[clock_latency [$mux getName]/X test_clk] - $core - $offset}]
      dict set errors $key $error
      set worst [expr {max($worst, abs($error))}]
    }
    utl::info FLW 376 [format "pass %d: test clock at the group muxes within %.3f ns of the functional offsets (%s)" \
      $pass $worst [join [dict values [dict map {k e} $errors {format %.3f $e}]] " "]]
    if {$worst <= $::skew_tolerance || $pass == $passes} {
      return
    }
    # The core mux takes the delay that the latest group mux cannot give
    # back from its own chain. A chain keeps its first buffer: the chains
    # stand at their mux, and without one the mux itself takes the test
    # clock's long wire. At group 3 of run r52, whose chain sits 1,117 um
    # from the last repeater, that buffer was worth 0.26 ns, not a step,
    # and its chain swung between 0.12 ns late and 0.14 ns early.
    set step 0.10
    set core_delay 0.0
    dict for {key error} $errors {
      set spare [expr {max(0, [llength [skew_capture_chain [dict get $muxes $key]]] - 1) * $step}]
      set core_delay [expr {max($core_delay, $error - $spare)}]
    }
    # The APB mux's test input takes the same delay: the APB inputs' port
    # budgets count from the core's port registers, and the APB chain was
    # set against them (apb_tree.tcl); delayed alone, the core mux cost an
    # APB read path 0.09 ns of setup in capture (run r39).
    set edits 0
    set core_mux [dict get $muxes core]
    set apb_mux [$::skew_block findInst u_test_clock/u_apb_mux/u_cell]
    if {$apb_mux eq "NULL"} {
      utl::error FLW 374 "no APB clock mux"
    }
    for {set i 0} {$i < round($core_delay / $step)} {incr i} {
      foreach mux [list $core_mux $apb_mux] {
        skew_insert [list [$mux findITerm A1]] [skew_location $mux]
        incr edits
      }
    }
    set core_delay [expr {round($core_delay / $step) * $step}]
    dict for {key error} $errors {
      set mux [dict get $muxes $key]
      set change [expr {round(($error - $core_delay) / $step)}]
      set chain [skew_capture_chain $mux]
      while {$change > 0 && [llength $chain] > 1} {
        set chain [lassign $chain last]
        skew_remove $last
        incr change -1
        incr edits
      }
      while {$change < 0} {
        skew_insert [list [$mux findITerm A1]] [skew_location $mux]
        incr change
        incr edits
      }
    }
    utl::info FLW 377 [format "capture pass %d: core and APB mux test inputs delayed %.2f ns, %d edits" $pass $core_delay $edits]
    if {!$edits} {
      return
    }
    skew_legalize
    eco_parasitics
  }
}

# ============================================================================
# clock_taps.tcl  Pin-edge taps and branch feeds of the clock plan
# ============================================================================
# Sourced by clock_balance.tcl, in its scope, when the flow runs with
# CLOCK_PLAN=1 (Design Specification, Section 5.6).
# ----------------------------------------------------------------------------
# Pin-edge taps
# ----------------------------------------------------------------------------
# The spine's valid and service registers of a group lie along the group's
# pin edge, one every 60 um, and the tree builder hung them on the main
# tree's leaf nets up to 650 um across, 0.3 to 0.7 ns after their target
# (tree stage of run r33). Hooking each one further up the tree instead
# (a trial session on r33's tree) put long wires on the upper nets and
# slowed the whole tree under them by up to 0.44 ns. Each group's registers
# of this kind therefore get a small tree of their own: clusters along the
# edge, none wider than balance_reach and of at most balance_fanout
# registers, each on a leaf buffer at its centre, and one tap buffer at the
# leaves' centre.
# The tap hangs on the nearest net of the main tree that is early enough,
# so that the upper nets carry no long wire, and delay buffers in front of
# the tap take up the rest.
set ::balance_reach 150.0
set ::balance_leaf  sg13g2_buf_8
set ::balance_tap   sg13g2_buf_16
set ::balance_span  1000.0
set ::balance_made  0
set dbu [$balance_block getDbUnitsPerMicron]

proc balance_new_buffer {master location input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name balance_tree_$::balance_made
  incr ::balance_made
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  if {$input_net ne ""} {
    [$inst findITerm A] connect $input_net
  }
  return $inst
}

proc balance_centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each latency read walks every path tag at the pin (about 0.15 s here), so
# a branch's or tap's registers are read at no more than eight of them,
# evenly spread over the list; a gate's subtree spreads by under 0.1 ns.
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

proc balance_offset {entries} {
  set sum 0.0
  set entries [balance_sample $entries]
  foreach entry $entries {
    lassign $entry inst target
    set sum [expr {$sum + [clock_latency [clock_pin_name [clock_pin $inst]]] - $target}]
  }
  return [expr {$sum / [llength $entries]}]
}

# Main-tree nets that a tap may hang on: driven by the tree builder's
# buffers, with the driver's output arrival and place.
set tree_nets {}
foreach net [$balance_block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *core_clk_regs [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![clock_buffer_cell [$driver getInst]]} {
    continue
  }
  set box [[$driver getInst] getBBox]
  lappend tree_nets [list $net [clock_latency [clock_pin_name $driver]] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The nearest net among candidates, by its driver's place, whose driver
# arrives no later than latest and which has room under the fanout limit.
# Returns the net and its driver's place.
proc balance_nearest {location latest {candidates {}}} {
  if {![llength $candidates]} {
    set candidates $::balance_tree_nets
  }
  set best {}
  set best_distance {}
  foreach entry $candidates {
    lassign $entry net arrival x y
    if {$arrival eq "" || $arrival > $latest} {
      continue
    }
    if {[llength [$net getITerms]] - 1 >= $::balance_fanout} {
      continue
    }
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $net $x $y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 314 "no clock net with room arrives before $latest ns"
  }
  return $best
}

# A feed: from the chosen net, a repeater beside its driver, so that the
# tree above carries no long wire, and more along the line to the pin that
# it feeds (a tap's input or a branch's clock pin), none further apart than
# CTS_CLOCK_STEP; the delay buffers follow, beside the pin. Returns the
# instances made.
proc balance_pin_location {pin} {
  set box [[$pin getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc balance_feed {pin net x y delays} {
  set location [balance_pin_location $pin]
  set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
  set made {}
  set count [expr {max(1, int(ceil($distance / double($::env(CTS_CLOCK_STEP)))))}]
  for {set i 0} {$i < $count} {incr i} {
    set f [expr {double($i) / $count}]
    set point [list [expr {$x + $f * ([lindex $location 0] - $x)}] [expr {$y + $f * ([lindex $location 1] - $y)}]]
    set repeater [balance_new_buffer $::balance_leaf $point $net]
    lappend made $repeater
    set net [[$repeater findITerm X] getNet]
  }
  for {set i 0} {$i < $delays} {incr i} {
    set delay [balance_new_buffer $::balance_delay $location $net]
    lappend made $delay
    set net [[$delay findITerm X] getNet]
  }
  $pin connect $net
  return $made
}

proc balance_unfeed {pin made} {
  $pin disconnect
  foreach inst [lreverse $made] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set ::balance_tree_nets $tree_nets

set ::balance_taps {}
dict for {group entries} $edge_registers {
  # Clusters along the edge
  set points {}
  foreach entry $entries {
    lassign $entry inst target
    set box [$inst getBBox]
    lappend points [list $inst $target [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set clusters {}
  set cluster {}
  foreach point [lsort -real -index 2 $points] {
    if {[llength $cluster]} {
      lassign [lindex $cluster 0] - - x0 y0
      if {[lindex $point 2] - $x0 > $::balance_reach || abs([lindex $point 3] - $y0) > $::balance_reach \
            || [llength $cluster] >= $::balance_fanout} {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $point
  }
  lappend clusters $cluster
  # Leaves; leaves more than balance_span apart along the edge, or off
  # its line, get taps of their own (the BIST's results at G3's pins lie
  # 650 um from its edge).
  set leaves {}
  foreach cluster $clusters {
    set centre [balance_centre [lmap point $cluster {lrange $point 2 3}]]
    set leaf [balance_new_buffer $::balance_leaf $centre {}]
    foreach point $cluster {
      set iterm [clock_pin [lindex $point 0]]
      $iterm disconnect
      $iterm connect [[$leaf findITerm X] getNet]
    }
    lappend leaves [list $leaf {*}$centre $cluster]
  }
  set tap_groups {}
  set tap_group {}
  foreach leaf [lsort -real -index 1 [lsort -real -index 2 $leaves]] {
    if {[llength $tap_group]} {
      lassign [lindex $tap_group 0] - x0 y0
      if {[lindex $leaf 1] - $x0 > $::balance_span || abs([lindex $leaf 2] - $y0) > $::balance_reach} {
        lappend tap_groups $tap_group
        set tap_group {}
      }
    }
    lappend tap_group $leaf
  }
  lappend tap_groups $tap_group
  foreach tap_group $tap_groups {
    set tap_location [balance_centre [lmap leaf $tap_group {lrange $leaf 1 2}]]
    set tap [balance_new_buffer $::balance_tap $tap_location {}]
    set entries {}
    foreach leaf $tap_group {
      [[lindex $leaf 0] findITerm A] connect [[$tap findITerm X] getNet]
      foreach point [lindex $leaf 3] {
        lappend entries [lrange $point 0 1]
      }
    }
    # The tap's net: the nearest that arrives early enough, at first 0.6 ns
    # ahead of the target; a late result moves it earlier by the miss, twice
    # at most. Then delay buffers are added one at a time while the mean
    # stays more than half a buffer early.
    set target [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set ahead 0.6
    set delays 0
    set made {}
    for {set try 0} {$try < 3} {incr try} {
      lassign [balance_nearest $tap_location [expr {$target - $ahead}]] net x y
      set made [balance_feed [$tap findITerm A] $net $x $y 0]
      estimate_parasitics -placement
      set offset [balance_offset $entries]
      if {$offset <= $::balance_tolerance || $try == 2} {
        break
      }
      balance_unfeed [$tap findITerm A] $made
      set ahead [expr {$ahead + $offset}]
    }
    set step 0.15
    while {$delays < 20 && $offset + $step / 2 < 0} {
      balance_unfeed [$tap findITerm A] $made
      incr delays
      set made [balance_feed [$tap findITerm A] $net $x $y $delays]
      estimate_parasitics -placement
      set before $offset
      set offset [balance_offset $entries]
      set step [expr {$offset - $before}]
    }
    lappend ::balance_taps [list $group [$tap findITerm A] $entries $made $delays]
    set distance [expr {abs($x - [lindex $tap_location 0]) + abs($y - [lindex $tap_location 1])}]
    utl::info FLW 313 [format "%s: %d edge registers on %d leaves, tap at (%.0f, %.0f) um on %s %.0f um away, %d repeaters and %d delay buffers, %.3f ns from their target" \
      $group [llength $entries] [llength $tap_group] {*}$tap_location [$net getName] $distance [expr {[llength $made] - $delays}] $delays $offset]
  }
}

# ----------------------------------------------------------------------------
# Branch feeds
# ----------------------------------------------------------------------------
# A branch (a clock gate above registers at a group's pins, or a lockup
# latch) hung on the main tree as if it were a register stands after its
# target by the gate's own delay and its subtree: 0.3 to 0.4 ns on spine 1's
# lanes even once moved up the tree (run r36). Moved up the tree, the
# lockup latches also took long wires on the upper nets (218.6 ps of clock
# slew in r36). Each branch therefore gets a feed of its own, as a tap
# does: from the nearest net of its own clock tree that arrives early
# enough and has room, repeaters to the branch and delay buffers beside it,
# measured at the branch's registers. The branches are fed together, and
# the parasitics estimated once a pass.
proc balance_subtree_nets {root_driver root_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  if {$root_driver ne "NULL"} {
    set box [[$root_driver getInst] getBBox]
    lappend found [list $root_net [clock_latency [clock_pin_name $root_driver]] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set waiting [list $root_net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![clock_buffer_cell $inst] || [string match balance_tree_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL"} {
        continue
      }
      set box [$inst getBBox]
      lappend found [list $next [clock_latency [clock_pin_name $output]] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      lappend waiting $next
    }
  }
  return $found
}

# Everything is measured on the tree as built before any branch leaves it,
# and the nets below each root are collected once.
set ::balance_branch_ahead 0.25
set branch_feeds {}
set root_nets {}
dict for {branch entries} $branch_entries {
  set pin [$balance_block findITerm $branch]
  set target [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set own [expr {[balance_offset [lmap entry $entries {list [lindex $entry 0] 0.0}]] - [clock_latency $branch]}]
  lassign [clock_tap [$pin getInst]] root_driver root_net
  if {![dict exists $root_nets [$root_net getName]]} {
    dict set root_nets [$root_net getName] [balance_subtree_nets $root_driver $root_net]
  }
  dict set branch_feeds $branch [list $pin $entries $target $own [dict get $root_nets [$root_net getName]] \
    $::balance_branch_ahead {} {} {}]
}
dict for {branch record} $branch_feeds {
  [lindex $record 0] disconnect
}

# A pass: each branch that is late (or not yet fed) is fed again from a net
# earlier by its miss.
proc balance_branch_pass {feeds} {
  dict for {branch record} $feeds {
    lassign $record pin entries target own candidates ahead made net offset
    if {$offset ne "" && $offset <= $::balance_tolerance} {
      continue
    }
    if {$offset ne ""} {
      balance_unfeed $pin $made
      set ahead [expr {$ahead + $offset}]
    }
    set location [balance_pin_location $pin]
    set chosen [balance_nearest $location [expr {$target - $own - $ahead}] $candidates]
    set made [balance_feed $pin {*}$chosen 0]
    dict set feeds $branch [list $pin $entries $target $own $candidates $ahead $made $chosen {}]
  }
  estimate_parasitics -placement
  dict for {branch record} $feeds {
    lassign $record pin entries target own candidates ahead made chosen
    dict set feeds $branch [lreplace $record 8 8 [balance_offset $entries]]
  }
  return $feeds
}

for {set pass 0} {$pass < 3} {incr pass} {
  set branch_feeds [balance_branch_pass $branch_feeds]
}

# Delay buffers for the early ones, at a first guess of their step; the
# passes after placement measure each chain's step and correct it.
set fed 0
dict for {branch record} $branch_feeds {
  lassign $record pin entries target own candidates ahead made chosen offset
  set delays [expr {max(0, round(-$offset / 0.12))}]
  if {$delays > 0} {
    balance_unfeed $pin $made
    set made [balance_feed $pin {*}$chosen $delays]
  }
  set x [lindex $chosen 1]
  set y [lindex $chosen 2]
  set location [balance_pin_location $pin]
  utl::info FLW 317 [format "branch %s: %d registers, own delay %.3f ns, fed from %s %.0f um away, %d repeaters and %d delay buffers, %.3f ns from their target before the delays" \
    $branch [llength $entries] $own [[lindex $chosen 0] getName] \
    [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}] [expr {[llength $made] - $delays}] $delays $offset]
  lappend ::balance_taps [list branch $pin $entries $made $delays]
  incr fed
}
utl::info FLW 318 "$fed branches fed"

# ----------------------------------------------------------------------------
# Taps and branches after placement
# ----------------------------------------------------------------------------
# The delay buffers are made in a stack beside the tap. Legalized, they lie
# up to 45 um apart, and each sg13g2_buf_2 on such a wire is up to 0.04 ns
# slower: G2's chain of eleven came out 0.3 ns late (tree stage of run
# r34). Twice, therefore, the buffers are placed, each tap's or branch's
# registers are measured again, and its chain loses or gains the buffers
# that the miss is worth at the chain's own mean step.
proc balance_retime {record} {
  lassign $record group pin entries made delays
  set offset [balance_offset $entries]
  set step 0.12
  if {$delays > 0} {
    set first [lindex $made end-[expr {$delays - 1}]]
    set step [expr {max(0.05, ([clock_latency [clock_pin_name $pin]] \
                               - [clock_latency [clock_pin_name [$first findITerm A]]]) / $delays)}]
  }
  set change [expr {round($offset / $step)}]
  while {$change > 0 && $delays > 0} {
    set last [lindex $made end]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    $pin disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    $pin connect $input_net
    set made [lrange $made 0 end-1]
    incr delays -1
    incr change -1
  }
  set location [balance_pin_location $pin]
  while {$change < 0} {
    set input_net [$pin getNet]
    set delay [balance_new_buffer $::balance_delay $location $input_net]
    $pin disconnect
    $pin connect [[$delay findITerm X] getNet]
    lappend made $delay
    incr delays
    incr change
  }
  return [list $group $pin $entries $made $delays]
}

# Clock buffers that the moves left without loads are removed, up the
# chain; the tree builder's dummy loads (clkload) stay.
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$balance_block getInsts] {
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
utl::info FLW 316 "$removed clock buffers without loads removed"

estimate_parasitics -placement
set ::balance_taps [lmap record $::balance_taps {balance_retime $record}]
for {set pass 0} {$pass < 2} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set ::balance_taps [lmap record $::balance_taps {balance_retime $record}]
}
detailed_placement
estimate_parasitics -placement
foreach record $::balance_taps {
  lassign $record group pin entries made delays
  utl::info FLW 315 [format "%s: %s with %d delay buffers once placed, %.3f ns from the target of its %d registers" \
    $group [clock_pin_name $pin] $delays [balance_offset $entries] [llength $entries]]
}

# ============================================================================
# clock_balance.tcl  Gated branches balanced against the groups' pins
# ============================================================================
# Sourced by post_cts.tcl once the tree is built. A group's port budgets
# count from the mean arrival at its pin registers, which lie on its clock
# pin's arrival plus the group's own insertion (clock_group_insertion). The
# top's registers at the group's pins sit mostly behind clock gates (the
# spine lanes, the reorder entries) or are lockup latches, and the builder
# hangs each gate on the main tree as if it were a register, so that the
# gate's own delay and its subtree come on top: 0.4 ns on spine 0's lanes
# (r25). Each such gate, and each lockup latch, is moved to the level of
# the main tree that brings its registers nearest their target, or is
# delayed by buffers where it is early. In the clock plan (CLOCK_PLAN=1)
# the branches are not moved: each gets a feed of its own, and the
# registers on the main tree get taps of their own (clock_taps.tcl).
source [file join [file dirname [info script]] clock_lib.tcl]

# Hook scripts run inside a procedure: shared settings are global.
set ::balance_tolerance 0.05
set ::balance_delay     sg13g2_buf_2
set ::balance_fanout    8
set ::balance_count     0
set balance_block       [ord::get_db_block]

estimate_parasitics -placement
set inside [clock_group_insertion]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# A register at the pins of several groups takes the mean of their targets.
set targets {}
set group_of {}
foreach group [clock_groups] {
  set target [expr {[clock_latency [$group getName]/clk] + $inside}]
  foreach name [clock_facing_registers $group] {
    dict lappend targets $name $target
    dict lappend group_of $name [$group getName]
  }
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A branch is the clock pin that is moved: the gate above a register, or a
# latch's own pin. Registers on the main tree are left as built.
set branches {}
# In the clock plan, registers on the main tree get a tap of their own, and
# each branch a feed of its own, measured at its registers (clock_taps.tcl).
set edge_registers {}
set branch_entries {}
dict for {name register_targets} $targets {
  set inst [$balance_block findInst $name]
  set target [expr {[tcl::mathop::+ {*}$register_targets] / [llength $register_targets]}]
  set latency [clock_latency [clock_pin_name [clock_pin $inst]]]
  lassign [clock_tap $inst] driver net
  if {$driver ne "NULL" && [clock_gate_cell [$driver getInst]]} {
    set branch [clock_pin_name [[$driver getInst] findITerm CLK]]
  } elseif {[[clock_pin $inst] getMTerm] ne "NULL" && [[[clock_pin $inst] getMTerm] getName] eq "GATE_N"} {
    set branch [clock_pin_name [clock_pin $inst]]
  } else {
    # A register at the pins of several groups (the BIST's results) has a
    # tap of its own.
    set key [expr {[llength [dict get $group_of $name]] == 1 ? [dict get $group_of $name] : "shared"}]
    dict lappend edge_registers $key [list $inst $target]
    continue
  }
  dict lappend branches $branch [expr {$latency - $target}]
  dict lappend branch_entries $branch [list $inst $target]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# Every move is chosen on the tree as built, and the parasitics are
# estimated once they are all made.
#
# Earlier: the pin joins the net of a buffer further up the main tree, the
# one whose input arrives nearest the wanted time, among nets with room
# under the fanout limit.
proc balance_advance {pin_name early} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set arrival [clock_latency $pin_name]
  set net [$iterm getNet]
  set best {}
  set best_error [expr {abs($early)}]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![clock_buffer_cell [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set gain [expr {$arrival - [clock_latency [clock_pin_name $input]]}]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[dict exists $::balance_added [$net getName]]} {
      incr loads [dict get $::balance_added [$net getName]]
    }
    if {$loads < $::balance_fanout && abs($gain - $early) < $best_error} {
      set best $net
      set best_error [expr {abs($gain - $early)}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  dict incr ::balance_added [$best getName]
  lappend ::balance_moves [list $iterm $best]
  return 1
}

# Later: buffers in series ahead of the pin, each worth the step that the
# first one measured.
proc balance_buffer {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name balance_$::balance_count
  incr ::balance_count
  insert_buffer -buffer_cell $::balance_delay -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}

set ::balance_added {}
set ::balance_moves {}
set ::balance_step {}
set moved 0
set delayed 0
# The branches that miss most, by registers times offset, choose first,
# since the nets near the top of the tree have room for few more loads.
set order {}
dict for {branch offsets} $branches {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  lappend order [list $branch $offset [expr {abs($offset) * [llength $offsets]}]]
}
foreach entry [lsort -real -decreasing -index 2 $order] {
  lassign $entry branch offset
  if {[clock_plan]} {
    continue
  }
  if {$offset > $::balance_tolerance} {
    incr moved [balance_advance $branch $offset]
  } elseif {$offset < -$::balance_tolerance} {
    if {$::balance_step eq ""} {
      set before [clock_latency $branch]
      balance_buffer $branch
      estimate_parasitics -placement
      set ::balance_step [expr {max(0.02, [clock_latency $branch] - $before)}]
      set offset [expr {$offset + $::balance_step}]
      incr delayed
    }
    while {$offset < -$::balance_step / 2} {
      balance_buffer $branch
      set offset [expr {$offset + $::balance_step}]
      incr delayed
    }
  }
}
foreach move $::balance_moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
estimate_parasitics -placement
utl::info FLW 312 [format "%d branches at the group pins: %d moved up the tree, %d delay buffers of %.3f ns" \
  [dict size $branches] $moved $delayed [expr {$::balance_step eq "" ? 0 : $::balance_step}]]

# The clock plan (CLOCK_PLAN=1) adds a tap of its own for each edge's
# main-tree registers and a feed for each branch (clock_taps.tcl).
if {[clock_plan]} {
  source [file join [file dirname [info script]] clock_taps.tcl]
}

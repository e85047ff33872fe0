# ============================================================================
# scan_enable_branch.tcl  The test clock generator's own branch of
#                         test_scan_en
# ============================================================================
# test_scan_en has half a test_clk cycle to reach the test clock generator,
# about 1.5 mm from its pin, and four cycles to reach every other scan
# enable (Design Specification, Section 5.4). Two buffers at the pin split
# the port's net, one for the generator's pins and one for every other
# load, so that design repair buffers each branch on its own: the
# generator's path is the port buffer and the repeaters of its own branch,
# however deep the tree grows. Sourced after the top's segments are
# stitched and before the port buffers are inserted.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bterm [$block findBTerm test_scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  utl::error FLW 256 "test_scan_en has no port or no net"
}
set enable_net [$bterm getNet]

set generator_loads {}
set tree_loads      {}
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 257 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[string match u_test_clock/* [[$iterm getInst] getName]]} {
    lappend generator_loads $pin
  } else {
    lappend tree_loads $pin
  }
}
if {[llength $generator_loads] == 0 || [llength $tree_loads] == 0} {
  utl::error FLW 258 "test_scan_en reaches [llength $generator_loads] generator pins and [llength $tree_loads] others"
}

# Both buffers sit at the pin, inside the core, and join the pin's fence
# with the port buffer (regions.tcl).
set pin_box  [$bterm getBBox]
set core_box [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

insert_buffer -buffer_cell sg13g2_buf_4 -net [$enable_net getName] -load_pins $tree_loads \
  -location $location -buffer_name scan_enable_tree -net_name scan_enable_tree_net
insert_buffer -buffer_cell sg13g2_buf_8 -net [$enable_net getName] -load_pins $generator_loads \
  -location $location -buffer_name scan_enable_generator -net_name scan_enable_generator_net

utl::info FLW 259 [format "test_scan_en: %d generator pins behind scan_enable_generator, %d loads behind scan_enable_tree, both at (%.2f, %.2f) um" \
  [llength $generator_loads] [llength $tree_loads] {*}$location]

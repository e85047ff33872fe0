# ============================================================================
# spm.sdc  Flow constraints of the top level, all modes at once
# ============================================================================
# The flow leaves test_mode and test_scan_en free, so that the functional,
# shift and capture paths are all repaired, hold included. The mode files
# hold them by case analysis.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.695 [get_ports clk]
create_clock -name apb_clk  -period 25.0  [get_ports pclk]
create_clock -name test_clk -period 10.0  [get_ports test_clk]

set core_period [get_property [get_clocks core_clk] period]
set test_period [get_property [get_clocks test_clk] period]

# Shift phase i is the gated test_clk pulse of cycle i of every four. Each
# phase is added beside test_clk, which the same gate passes in capture.
foreach phase {0 1 2 3} {
  set rise [expr {2 * $phase + 1}]
  set gate [get_pins [format {u_test_clock/g_phase\[%d\].u_gate/u_cell/GCLK} $phase]]
  # Shift phase clock on its phase gate, a quarter of the shift period after the last
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -master_clock test_clk \
    -edges [list $rise [expr {$rise + 1}] [expr {$rise + 8}]] -add $gate
}

# The clock muxes pass clk and pclk in functional operation and the gated
# test clock in test operation, and the phase gates pass either every pulse
# (capture) or one in four (shift). No mode has clocks of two groups at one
# flip-flop.
set_clock_groups -logically_exclusive \
  -group [get_clocks {core_clk apb_clk}] \
  -group [get_clocks test_clk] \
  -group [get_clocks shift_clk*]

# Setup takes 3% of each clock's period, hold 50 ps.
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.750 [get_clocks apb_clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -setup 1.200 [get_clocks shift_clk*]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk test_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports stall]

# ----------------------------------------------------------------------------
# Load/store ports and stall
# ----------------------------------------------------------------------------
# Functional budgets against core_clk, and the same against test_clk for
# capture.
set ls_in  [get_ports {ls*_valid ls*_write ls*_addr* ls*_wdata*}]
set ls_out [get_ports ls*_rdata*]

foreach clock {core_clk test_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 3.5 -add_delay $ls_in
  set_input_delay  {*}$outside -min 0.0 -add_delay $ls_in
  set_output_delay {*}$outside -max 3.5 -add_delay $ls_out
  set_output_delay {*}$outside -min 0.0 -add_delay $ls_out
  set_output_delay {*}$outside -max 4.8 -add_delay [get_ports stall]
  set_output_delay {*}$outside -min 0.0 -add_delay [get_ports stall]
}

# ----------------------------------------------------------------------------
# APB port
# ----------------------------------------------------------------------------
# 11 ns against apb_clk, and in capture the same 44% share of the test
# clock's period.
set apb_in  [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_out [get_ports {apb_rdata* apb_ready apb_slverr}]

foreach {clock budget} [list apb_clk 11.0 test_clk [expr {11.0 / 25.0 * $test_period}]] {
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max $budget -add_delay $apb_in
  set_input_delay  {*}$outside -min 0.0     -add_delay $apb_in
  set_output_delay {*}$outside -max $budget -add_delay $apb_out
  set_output_delay {*}$outside -min 0.0     -add_delay $apb_out
}

# ----------------------------------------------------------------------------
# Test and scan ports
# ----------------------------------------------------------------------------
# Every chain starts in group 3 on phase 3 and ends in the top's own segment
# on phase 0.
set first_phase [at_mean_arrival shift_clk3]
set last_phase  [at_mean_arrival shift_clk0]
set test        [at_mean_arrival test_clk]

set_input_delay  {*}$first_phase -max 18.0 [get_ports scan_in*]
set_input_delay  {*}$first_phase -min 0.0  [get_ports scan_in*]
set_output_delay {*}$last_phase  -max 18.0 [get_ports scan_out*]
set_output_delay {*}$last_phase  -min 0.0  [get_ports scan_out*]

# test_mode changes only on entering and leaving test operation. The phase
# enables were loaded with it low, so no pulse is due at the edge after it
# rises, and the flip-flops' contents are lost when it falls: it keeps the
# budget of the other inputs on test_clk.
set_input_delay  {*}$test -max 3.0 [get_ports test_mode]
set_input_delay  {*}$test -min 0.0 [get_ports test_mode]

# test_scan_en changes at a falling edge of test_clk, at most 2.0 ns after
# it at the pins (Integration Notes, Section 6). The test clock generator's
# phase gates and flip-flops must see the change before the next rising
# edge, half a cycle later, so the pin is timed from the falling edge at the
# pins, with no multicycle. Every other scan enable then gets the same half
# cycle here, which is tighter than the four cycles that the pulse gap gives
# it.
set_input_delay  -clock test_clk -clock_fall -max 2.0 [get_ports test_scan_en]
set_input_delay  -clock test_clk -clock_fall -min 0.0 [get_ports test_scan_en]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_clk  0.0 [get_ports presetn]

# Each reset is asserted asynchronously. In functional operation it reaches
# the first stages of its synchronizer, and in test operation every
# flip-flop of its domain through the bypass. The bound keeps the assertion
# within one core period; hold is not checked because the release is
# resynchronized, or held by the tester in test operation.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $core_period
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Core and APB crossings
# ----------------------------------------------------------------------------
# core_clk and apb_clk are asynchronous. Every crossing goes through a
# two-stage synchronizer or the register mailbox, whose data is held while
# its request is synchronized. The bound keeps the skew between bits of one
# transfer within one core period; hold does not apply across the domains.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan data into the groups
# ----------------------------------------------------------------------------
# Scan data moves into a group only in shift, on the phase clocks. With the
# clock muxes left free here, the lockup latches are also timed on core_clk
# and test_clk, as half-cycle paths into the groups' scan_in that never carry
# data, because test_scan_en is low whenever those clocks reach the latches.
set_false_path -from [get_clocks {core_clk test_clk}] -through [get_pins {u_group*/scan_in*}]

# ----------------------------------------------------------------------------
# Scan data between flip-flops
# ----------------------------------------------------------------------------
# A scan data input is selected only while test_scan_en is high, which is in
# shift alone, where only the phase clocks reach the scanned flip-flops. On
# core_clk, apb_clk and test_clk these paths never carry data, and the
# chains' hops between fences would otherwise be repaired for 8.7 ns. The
# synthesized netlist has no scan flip-flops yet.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  set_false_path -from [get_clocks {core_clk apb_clk test_clk}] -to $scan_data_pins
}

# The phase clocks pulse one phase a cycle only while test_scan_en is high,
# and the generator passes no pulse for four cycles after it changes. Every
# scanned flip-flop then takes its scan data, so its functional input is
# not timed on them. The lockup latches keep their checks.
if {[llength $scan_data_pins] > 0} {
  set scanned_flops [get_cells -of_objects $scan_data_pins]
  set_false_path -from [get_clocks shift_clk*] -to [get_pins -of_objects $scanned_flops -filter "lib_pin_name == D"]
}

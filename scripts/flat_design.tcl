# ============================================================================
# flat_design.tcl  Both levels' final netlists, parasitics and mode
# ============================================================================
# Sourced by the flat checks in sta. With TOP_RUN unset the group is read
# alone, with its own mode constraints.

set results {}

proc report {item passed detail} {
  upvar #0 results results
  lappend results $passed
  puts [format "%s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc stop {detail} {
  report inputs 0 $detail
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc existing {path} {
  if {![file readable $path]} {
    stop "missing $path"
  }
  return [file normalize $path]
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
set root         [file normalize [setting PROJECT_ROOT [pwd]]]
set mode         [setting FLAT_MODE]
set role         [setting FLAT_CORNER]
set group_run    [setting GROUP_RUN]
set top_run      [setting TOP_RUN none]
set instances    [setting GROUP_INSTANCES {u_group0 u_group1 u_group2 u_group3}]
set out          [file normalize [setting FLAT_OUT]]
set flat         [expr {$top_run ne "none"}]

set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $role]} {
  stop "corner $role is neither slow nor fast"
}
lassign [dict get $corners $role] corner sram_corner
set label "$mode/$role"

set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_lib [setting SRAM_LIB_DIR /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
set libs [list \
  [existing $platform/lib/sg13g2_stdcell_$corner.lib] \
  [existing $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]]

set group_netlist [existing $group_run/layout/final.v]
set group_spef    [existing $group_run/parasitics/$corner.spef]
if {$flat} {
  set top_netlist [existing $top_run/layout/final.v]
  set top_spef    [existing $top_run/parasitics/$corner.spef]
  set sdc         [existing $root/constraints/spm_$mode.sdc]
  set design      spm
} else {
  set sdc         [existing $root/constraints/spm_group_$mode.sdc]
  set design      spm_group
}

# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
# A sign-off run keeps the layout it was exported from. When the database
# that the configuration names is given, the run must be of that database
# and no older than it, or the netlist and parasitics are stale.
proc provenance {level run odb} {
  set export [existing $run/layout/export.tcl]
  set file [open $export]
  set text [read $file]
  close $file
  if {![regexp -line {^set ::so::odb "([^"]*)"} $text -> source]} {
    stop "cannot find the exported database in $export"
  }
  set odb [existing $odb]
  set fresh [expr {[file mtime $odb] <= [file mtime $run/layout/final.v]}]
  report "$level layout" [expr {[file normalize $source] eq $odb && $fresh}] \
    [format "run %s exported %s%s" [file tail $run] $source [expr {$fresh ? "" : ", older than $odb"}]]
}

if {[info exists ::env(GROUP_ODB)]} {
  provenance spm_group $group_run $::env(GROUP_ODB)
}
if {$flat && [info exists ::env(TOP_ODB)]} {
  provenance spm $top_run $::env(TOP_ODB)
}

file mkdir $out

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
read_verilog $group_netlist
if {$flat} {
  read_verilog $top_netlist
}
if {![link_design $design]} {
  stop "cannot link $design"
}

# Each group copy takes the group's own extraction under its instance name.
# Every extraction is read before the first timing query, so that sta joins
# the two halves of each net at a group's pin. Read after one, the group's
# half of a net that the top drives is lost (up to 0.19 pF on scan_in[5]).
proc read_parasitics {} {
  upvar #0 flat flat top_spef top_spef group_spef group_spef instances instances
  if {$flat} {
    read_spef $top_spef
    foreach instance $instances {
      read_spef -path $instance $group_spef
    }
  } else {
    read_spef $group_spef
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode file is read as the sign-off command reads it, from the project's
# root with the tree built, so that the port budgets count from the mean
# clock arrival.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
cd $root
sta::redirect_string_begin
set status [catch {source $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  stop "cannot read [file tail $sdc]: $message"
}

# Port budgets count from the top's mean clock arrival. In the flat design
# the groups' registers would join that mean and move the reference (input
# hold -0.302 ns in capture on r23 against sign-off's pass), so each port
# delay is taken as the top's sign-off run resolved it for this mode and
# corner, with its reference pin.
if {$flat && $mode in {func shift capture bist}} {
  set resolved [existing $top_run/timing/$mode/$corner/effective.sdc]
  set file [open $resolved]
  set delays [lsearch -all -inline -regexp [split [read $file] \n] {^set_(input|output)_delay }]
  close $file
  if {[llength $delays] == 0} {
    stop "no port delay in $resolved"
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  foreach delay $delays {
    eval $delay
  }
  report "$label port_budgets" 1 \
    [format "%d port delays with their reference pins from %s" [llength $delays] [file tail [file dirname $resolved]]]
}

cd $out

# A warning here means that a constraint written for one level matches
# differently in the flat design, for example an exception to a block's pin.
set warnings [regexp -all -line {^Warning} $messages]
report "$label constraints" [expr {$warnings == 0}] \
  [format "%s read with %d warnings%s" [file tail $sdc] $warnings \
    [expr {$warnings ? ", first: [lindex [regexp -all -inline -line {^Warning.*$} $messages] 0]" : ""}]]

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An arrival asked for by the constraints keeps each net's reduced model, so
# the parasitics are read again once the loads are set.
read_parasitics

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# The tree builder's dummy loads and unused input ports drive nothing and
# carry no parasitics.
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  }
  if {[llength $pin]} {
    set net [$pin net]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      stop "cannot find driver $name of report_parasitic_annotation"
    }
    set pin [sta::get_port_pin $port]
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] - ![$pin is_top_level_port]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name] && [loads $name]} {
    lappend unannotated $name
  }
}
report "$label parasitics" [expr {[llength $unannotated] == 0 && $partial == 0}] \
  [format "%d drivers of loaded nets without parasitics, %d partly annotated%s" \
    [llength $unannotated] $partial [expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]]


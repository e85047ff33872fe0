# ============================================================================
# global_place.tcl  Spine registers, scan segments, the scan enable's
#                   branches and port buffers after global placement
# ============================================================================
# Spine registers beside their pins in the clock plan only (CLOCK_PLAN=1)
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) eq "1"} {
  source [file join [file dirname [info script]] spine_place.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_branch.tcl]
source [file join [file dirname [info script]] ports.tcl]

# ============================================================================
# pre_global_route.tcl  Antenna diodes at the SRAMs and ports before routing
# ============================================================================
# The SRAM's own wire behind a pin takes up to 41% of the antenna limit, and
# repair after routing left some of its inputs over the limit, so every
# SRAM input and every gate that an SRAM output drives gets a diode. Every
# signal port gets one too: the top's wire joins the group's on the pin's
# Metal4, where neither level's antenna check sees the other's metal.
source [file join [file dirname [info script]] diodes.tcl]
set diodes [macro_diodes_add $::env(SRAM_NAME) antenna_sram]
lappend diodes {*}[port_diodes_add antenna_port]
macro_diodes_legalize $diodes

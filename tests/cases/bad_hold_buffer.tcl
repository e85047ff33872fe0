# ============================================================================
# bad_hold_buffer.tcl  Final database with one hold buffer taken out
# ============================================================================
# The hold buffer check must find the final database short of the buffers
# that the flow's passes left.
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "no hold buffer in $::env(LEVEL_ODB)"
}

set name [lindex [lsort $names] 0]
odb::dbInst_destroy [$block findInst $name]
puts "removed $name"
write_db $::env(BAD_ODB)

# ============================================================================
# final_report.tcl  Notch obstructions released before the final DEF
# ============================================================================
# initialize_floorplan obstructs every layer over the notch and marks the
# obstructions as its own. The final report deletes all obstructions before
# it writes the DEF, which stops on those (ODB-1111, run r20). They are
# released here, after the database has been read with them.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr released
  }
}
utl::info FLW 281 "$released notch obstructions released"

# ============================================================================
# layout_image.tcl  Layout picture of a database for runs/
# ============================================================================
# Run as: IMAGE_ODB=... IMAGE_PNG=... openroad -gui -exit scripts/layout_image.tcl
read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Routed databases show their wiring on every layer
if {[info exists ::env(IMAGE_ROUTED)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
}
# The clock network alone, over the cells
if {[info exists ::env(IMAGE_CLOCK)]} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
}
gui::fit

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1200 $::env(IMAGE_PNG)

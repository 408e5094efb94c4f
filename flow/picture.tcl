# PICTURE
# The layout is read from its DEF, since the viewer can't read the layout tool's database.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer draws only once its window is up, so the drawing runs as the window's first script.
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells and macros without their wires, about 800 pixels across, keep the file small enough to
  # keep beside the documents.
  set block [ord::get_db_block]
  set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  save_image -resolution [expr {$width / 800.0}] [file normalize $::env(PICTURE)]
}
gui::show draw false

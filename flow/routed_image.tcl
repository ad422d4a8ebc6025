# Routed layout picture
# Run as: QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/routed_image.tcl,
# with PICTURE_DB and PICTURE set.
read_db $::env(PICTURE_DB)

proc save_routed_view {} {
  # Show cells, signal wires and pins, without the supply grid
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Write about 1,200 pixels across
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  save_image -resolution [expr {$width / 1200.0}] $::env(PICTURE)
}

gui::show "save_routed_view" false

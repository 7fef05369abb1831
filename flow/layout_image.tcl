# pictures of a placed or routed database, 1000 pixels wide: BVTX_ODB in, BVTX_IMAGE out, with and without the grid
read_db $::env(BVTX_ODB)

proc save_layout_image {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / 1000.0}]
  save_image -resolution $resolution $::env(BVTX_IMAGE)
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution [file rootname $::env(BVTX_IMAGE)]_cells[file extension $::env(BVTX_IMAGE)]
}
gui::show save_layout_image false

# BVTX_ODB in; BVTX_GEOMETRY (cells, macros and pins for layout_picture.py) and BVTX_GRID_IMAGE out
read_db $::env(BVTX_ODB)
set block [ord::get_db_block]

proc microns {box} {
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# geometry
set out [open $::env(BVTX_GEOMETRY) w]
puts $out [join [list die {*}[microns [$block getDieArea]]] \t]
puts $out [join [list core {*}[microns [$block getCoreArea]]] \t]
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  puts $out [join [list cell [$inst getName] [$master getName] $type [$inst getSourceType] \
    {*}[microns [$inst getBBox]]] \t]
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    set kind supply
  } else {
    set kind signal
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list pin [$bterm getName] $kind [[$box getTechLayer] getName] {*}[microns $box]] \t]
    }
  }
}
puts $out [join [list fillers $fillers] \t]
close $out

# supply grid picture, 800 pixels wide to stay under 600 kB
proc save_grid_image {} {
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
  save_image -resolution [expr {$width / 800.0}] $::env(BVTX_GRID_IMAGE)
}
gui::show save_grid_image false

# pin sides, from the core and the placed sram rows
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

set north_bottom [$core yMax]
set south_top [$core yMin]
set south_left [$core xMax]
set south_right [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
    set south_left [expr {min($south_left, [$box xMin])}]
    set south_right [expr {max($south_right, [$box xMax])}]
  }
}
proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# hits and seeds on the west edge, the clock and core reset in its middle band
set_io_pin_constraint -pin_names [get_ports {hit_* seed_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region left:[microns $south_top]-[microns $north_bottom]

# decisions on the east edge
set_io_pin_constraint -pin_names [get_ports dec_*] -region right:*

# apb west of the south row, test east of it
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] \
  -region bottom:[microns [$core xMin]]-[microns $south_left]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
  -region bottom:[microns $south_right]-[microns [$core xMax]]

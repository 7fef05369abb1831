# map srams by layer, found by master and the layer index in the instance name
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {layer\\?\[(\d+)\\?\]} [$inst getName] -> layer]} {
    utl::error FLW 901 "[$inst getName] carries no layer index"
  }
  dict lappend pairs $layer $inst
}
set layers [lsort -integer [dict keys $pairs]]
foreach layer $layers {
  if {[llength [dict get $pairs $layer]] != 2} {
    utl::error FLW 902 "layer $layer has [llength [dict get $pairs $layer]] srams, expected 2"
  }
}
if {[llength $layers] < 2} {
  utl::error FLW 903 "found srams for [llength $layers] layers"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $micron}]
set sram_height [expr {double([$master getHeight]) / $micron}]

# row split: the first half of the layers in the north row
set north_count [expr {([llength $layers] + 1) / 2}]
set north_layers [lrange $layers 0 [expr {$north_count - 1}]]
set south_layers [lrange $layers $north_count end]

# channel height
# The channel holds each layer's read registers, port muxes and ingest, found by name,
# and room for the SRAM inputs' hold delay cells, at the placement density and clear of
# the pin keep-outs. It is never lower than 60 um, which the pin escapes of both SRAMs
# need on Metal3 and Metal5.
set channel_cells 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock]} continue
  foreach pattern $::env(BVTX_CHANNEL_UNITS) {
    if {[string match $pattern [$inst getName]]} {
      set channel_cells [expr {$channel_cells + double([$inst_master getWidth]) * [$inst_master getHeight] / $micron / $micron}]
      break
    }
  }
}
set hold_reserve 2500.0
set pin_halo 7.56
set row_height 3.78
set channel_logic [expr {$channel_cells / [llength $layers]}]
set channel [expr {($channel_logic + $hold_reserve) / ($::env(PLACE_DENSITY) * $sram_width) + 2 * $pin_halo}]
set channel [expr {ceil(max($channel, 60.0) / $row_height) * $row_height}]

# middle band and gaps
set pair_height [expr {2 * $sram_height + $channel}]
set band [expr {$core_height - 2 * $pair_height}]
if {$band < $channel} {
  utl::error FLW 904 [format "middle band of %.1f um is lower than the %.1f um channel" $band $channel]
}
set gaps [dict create]
foreach row {north south} row_layers [list $north_layers $south_layers] {
  set count [llength $row_layers]
  dict set gaps $row [expr {($core_width - $count * $sram_width) / ($count + 1)}]
}

puts [format "macro plan: channel logic %.0f um2 per layer, channel %.2f um, pair %.2f um, band %.2f um" \
  $channel_logic $channel $pair_height $band]
puts [format "macro plan: gaps %.2f um north, %.2f um south" [dict get $gaps north] [dict get $gaps south]]

# placement: upper sram R0 and lower MX, both pin edges facing the channel
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set site_width 0.48
set placed {}
foreach row {north south} row_layers [list $north_layers $south_layers] {
  set gap [dict get $gaps $row]
  if {$row eq "north"} {
    set upper_y [expr {$core_top - $sram_height}]
    set lower_y [expr {$upper_y - $channel - $sram_height}]
  } else {
    set lower_y $core_bottom
    set upper_y [expr {$core_bottom + $sram_height + $channel}]
  }
  set index 0
  foreach layer $row_layers {
    set x [expr {$core_left + [snap [expr {$gap + $index * ($sram_width + $gap)}] $site_width]}]
    set names [lsort [lmap inst [dict get $pairs $layer] {$inst getName}]]
    set upper [$block findInst [lindex $names 0]]
    set lower [$block findInst [lindex $names 1]]
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
    lappend placed [list $layer $row $upper $lower]
    puts [format "macro plan: layer %d %s row x %.2f, upper %s at y %.2f, lower %s at y %.2f" \
      $layer $row $x [$upper getName] $upper_y [$lower getName] $lower_y]
    incr index
  }
}

# keep-outs
# A 5 um ring around each sram, 7.56 um (two rows) on the pin edge for the escape of
# some 110 pins, none past the core edge.
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set halo 5.0
set mouth 20.0
foreach entry $placed {
  lassign $entry layer row upper lower
  foreach inst [list $upper $lower] side {upper lower} {
    set box [$inst getBBox]
    set left [expr {max([$box xMin] - [dbu $halo], [$core xMin])}]
    set right [expr {min([$box xMax] + [dbu $halo], [$core xMax])}]
    if {$side eq "upper"} {
      set bottom [expr {[$box yMin] - [dbu $pin_halo]}]
      set top [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
    } else {
      set bottom [expr {max([$box yMin] - [dbu $halo], [$core yMin])}]
      set top [expr {[$box yMax] + [dbu $pin_halo]}]
    }
    odb::dbBlockage_create $block $left $bottom $right $top
    $inst setPlacementStatus FIRM
  }

  # The read data and addresses leave each channel through its ends. Soft blockages
  # there keep the placer from packing the mouths, and still take repair buffers.
  set channel_bottom [[$lower getBBox] yMax]
  set channel_top [[$upper getBBox] yMin]
  set left [[$upper getBBox] xMin]
  set right [[$upper getBBox] xMax]
  foreach {x1 x2} [list $left [expr {$left + [dbu $mouth]}] [expr {$right - [dbu $mouth]}] $right] {
    set blockage [odb::dbBlockage_create $block $x1 $channel_bottom $x2 $channel_top]
    $blockage setSoft
  }
}

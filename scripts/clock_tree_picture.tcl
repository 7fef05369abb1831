read_db $::env(BVTX_ODB)
set block [ord::get_db_block]

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [[$iterm getInst] getBBox]]
  }
  list [microns $x] [microns $y]
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$pin eq "A_CLK" ? "sram" : "other"}]
  }
  if {[string match *lgcp* $master_name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[string match *clock_mux* [$inst getName]] && $master_name eq "sg13g2_mux2_1"} {
    return [expr {$pin in {A0 A1} ? "mux" : "other"}]
  }
  if {[string match sg13g2_inv_* $master_name]} {
    return inverter
  }
  if {[string match sg13g2_buf_* $master_name] || [regexp {^(clkbuf|clkload|delaybuf)} [$inst getName]]} {
    return buffer
  }
  return register
}

proc output_pin {inst kind} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "gate" && $pin ne "GCLK"} continue
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# breadth first, so that a cell's level is its shortest distance from the port
proc walk {out bterm tree} {
  global visited
  set queue [list [list [$bterm getNet] [$bterm getName] [centre [$bterm getBBox]] 0 ungated $tree]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net driver driver_position level gate tree
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set kind [load_kind $iterm]
      puts $out [join [list edge $tree $gate [$net getName] $driver {*}$driver_position \
        $name [[$iterm getMTerm] getName] $kind {*}[pin_position $iterm]] \t]
      if {$kind ni {buffer inverter gate mux} || [dict exists $visited $name]} continue

      dict set visited $name 1
      set master [[$inst getMaster] getName]
      puts $out [join [list cell $name $master $tree [expr {$level + 1}] $gate {*}[centre [$inst getBBox]]] \t]
      set output [output_pin $inst $kind]
      if {$output eq "NULL"} continue
      set next_gate [expr {$kind eq "gate" ? $name : $gate}]
      set next_tree [expr {$kind eq "mux" ? "pclk" : $tree}]
      lappend queue [list [$output getNet] $name [pin_position $output] [expr {$level + 1}] $next_gate $next_tree]
    }
  }
}

set clk [$block findBTerm clk]
set pclk [$block findBTerm pclk]
if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
  error "no clk port or clk net in $::env(BVTX_ODB)"
}

# floorplan
set out [open $::env(BVTX_TREE) w]
puts $out [join [list die {*}[box_microns [$block getDieArea]]] \t]
puts $out [join [list core {*}[box_microns [$block getCoreArea]]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [join [list macro [$inst getName] [$master getName] {*}[box_microns [$inst getBBox]]] \t]
  }
}
foreach bterm [list $clk $pclk] {
  if {$bterm ne "NULL"} {
    puts $out [join [list port [$bterm getName] {*}[centre [$bterm getBBox]]] \t]
  }
}

# clock trees
# pclk goes first, so that the cells behind the test clock mux count their level from pclk
# and the walk from clk stops at the mux's A1.
set visited [dict create]
if {$pclk ne "NULL" && [$pclk getNet] ne "NULL"} {
  walk $out $pclk pclk
}
walk $out $clk clk
close $out

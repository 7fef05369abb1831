# usage: BVTX_ODB=in.odb BVTX_SPARE_DUMP=out.txt openroad -exit spare_report.tcl
read_db $::env(BVTX_ODB)
set block [ord::get_db_block]
set out [open $::env(BVTX_SPARE_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"

# spares with their signal pins, and every other cell that does logic
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match spare_* $name]} {
    puts $out "spare $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getPlacementStatus] [$inst isDoNotTouch]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name -
      } else {
        set net_name [$net getName]
        dict set nets $net_name $net
      }
      puts $out "pin $name [[$iterm getMTerm] getName] [$iterm getIoType] $net_name"
    }
    continue
  }
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $out "logic $name [$master getName] $x $y [expr {[$master getWidth] * [$master getHeight]}] [$inst getPlacementStatus]"
}

# everything on the spares' nets
dict for {net_name net} $nets {
  puts $out "net $net_name [$net isDoNotTouch]"
  foreach iterm [$net getITerms] {
    puts $out "conn $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts $out "port $net_name [$bterm getName]"
  }
}
close $out

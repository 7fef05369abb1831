# wire and via parasitics for placement and global-route estimates, by corner

# Capacitance per um from the platform's correlation, TopMetal1 from the technology LEF
# (0.021 ohm/sq over the 1.64 um minimum width, area and both edges). The slow corner
# takes 1.12 times the capacitance and the fast one 0.88, as sign-off's extraction does.
set layers {
  Metal1    8.54576E-03 1e-10
  Metal2    2.53519E-03 1.69121E-04
  Metal3    1.54329E-03 1.82832E-04
  Metal4    6.31424E-04 1.66454E-04
  Metal5    6.84051E-04 8.57431E-05
  TopMetal1 1.28E-05    1.11E-04
}
# clock wires as the mean of Metal4 and Metal5, where the tree's long nets are routed
set wires {signal {2.07259E-03 1.73072E-04} clock {6.57738E-04 1.25994E-04}}

# cut resistances of the technology LEF, ten times the platform's
set vias {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022}

# a session with one corner loaded names it in BVTX_RC_CORNER
set scales {slow 1.12 typ 1.0 fast 0.88}
foreach name [get_scenes] {
  set corner $name
  if {$name eq "default"} {
    set corner [expr {[info exists ::env(BVTX_RC_CORNER)] ? $::env(BVTX_RC_CORNER) : "typ"}]
  }
  set scale [dict get $scales $corner]
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner $name -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  dict for {kind values} $wires {
    lassign $values resistance capacitance
    set_wire_rc -corner $name -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {via resistance} $vias {
    set_layer_rc -corner $name -via $via -resistance $resistance
  }
}

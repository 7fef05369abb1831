set step $::env(BVTX_STEP)
set out [open $::env(BVTX_OUT) w]

# Slacks come from the paths through each port. A port's slack property also reads a
# number where no path exists (unused inputs, inputs held by case analysis), taken from
# the port's arrival alone.
proc slack_table {handle} {
  foreach port [get_ports *] {
    set slacks {}
    foreach side {max min} {
      set worst INF
      foreach path [find_timing_paths -through $port -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks $worst
    }
    puts $handle "slack\t[get_full_name $port]\t[join $slacks \t]"
  }
}

# abstract against the kit's technology
if {$step eq "lef"} {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(BVTX_FILE)
  set master [[ord::get_db] findMaster beaumaris_vtx]
  if {$master eq "NULL"} {
    utl::error FLW 970 "no macro beaumaris_vtx in $::env(BVTX_FILE)"
  }
  puts $out "class\t[$master getType]"
  puts $out "size\t[$master getWidth]\t[$master getHeight]"
  foreach term [$master getMTerms] {
    set layers {}
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts $out "pin\t[$term getName]\t[$term getSigType]\t[$term getIoType]\t[lsort -unique $layers]"
  }
  foreach box [$master getObstructions] {
    puts $out "obstruction\t[[$box getTechLayer] getName]"
  }
  close $out
  exit
}

# liberty by OpenSTA alone
if {$step eq "liberty"} {
  read_liberty $::env(BVTX_FILE)
  set library [lindex [get_libs *] 0]
  set cell [get_lib_cells [get_name $library]/beaumaris_vtx]
  foreach pin [get_lib_pins [get_name $library]/beaumaris_vtx/*] {
    set name [get_name $pin]
    set clock [expr {$name in {clk pclk} ? [get_property $pin is_clock] : 0}]
    puts $out "pin\t$name\t[get_property $pin direction]\t$clock"
  }
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set source [expr {$from eq "NULL" ? "" : [$from name]}]
    puts $out "arc\t$source\t[[$arcs to] name]\t[$arcs role]"
  }
  close $out
  exit
}

set corner $::env(BVTX_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib

proc read_block {} {
  global cells sram_corner
  read_db $::env(BVTX_ODB)
  read_liberty $cells
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
  read_spef $::env(BVTX_SPEF)
  read_sdc $::env(BVTX_FILE)
}

# stand-alone constraints on the routed block
if {$step eq "constraints"} {
  read_block
  slack_table $out
  close $out
  exit
}

# the block under the constraints its model was written from
if {$step eq "block"} {
  read_block
  slack_table $out

  # wire delay from each output's driver to the port
  foreach port [all_outputs] {
    set wire 0.0
    foreach edge {-rise_to -fall_to} {
      foreach path [find_timing_paths $edge $port -path_delay max] {
        set points [get_property $path points]
        set arrival [get_property [lindex $points end] arrival]
        set driven [get_property [lindex $points end-1] arrival]
        set wire [expr {max($wire, $arrival - $driven)}]
      }
    }
    puts $out "wire\t[get_full_name $port]\t$wire"
  }

  # A model holds one clock-to-output delay for each edge, the late one, which a hold
  # check at the top also reads. How much earlier the block's early arrival comes:
  foreach port [all_outputs] {
    set spread 0.0
    foreach edge {-rise_to -fall_to} {
      set arrivals {}
      foreach side {max min} {
        foreach path [find_timing_paths $edge $port -path_delay $side] {
          lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
        }
      }
      if {[llength $arrivals] == 2} {
        set spread [expr {max($spread, [lindex $arrivals 0] - [lindex $arrivals 1])}]
      }
    }
    puts $out "early\t[get_full_name $port]\t$spread"
  }

  # Port constraints for the chip level. Each port delay is moved from its reference pin
  # onto the block's clock pin by the pin's clock arrival, late for -max and early for
  # -min, added to an input delay and taken from an output delay. The clock ports have
  # no driving cell here, so the arrival counts from the clock pin.
  set handle [open $::env(BVTX_FILE)]
  set text [string map [list "\\\n" ""] [read $handle]]
  close $handle
  set top [open $::env(BVTX_TOP_SDC) w]
  foreach line [split $text "\n"] {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
           $line match command value options pin rest]} {
      set bound [expr {[string match "*-max*" $options] ? "max" : "min"}]
      set arrival [get_property [get_pins $pin] arrival_${bound}_rise]
      if {$command eq "set_output_delay"} {
        set arrival [expr {-$arrival}]
      }
      puts $top "$command [format %.6f [expr {$value + $arrival}]] $options $rest"
    } elseif {[regexp {^set_max_delay -ignore_clock_latency\s+-from \[get_ports \{([^\}]+)\}\]\s+(?:-to (.+)\s+)?(\S+)$} \
                 $line match port to value]} {
      # The model's recovery arc already takes off the capture register's clock
      # latency, which the bound ignores. The longest latency of the bound's registers
      # comes off the bound instead, so the chip never reads it optimistic. A bound on
      # some of the port's registers only (presetn into u_apb_core_reset) is carried to
      # the chip on the clock of those registers, the model's only trace of them.
      # The paths are released by the next timing query, so their ends are taken first.
      set ends {}
      set clocks {}
      set options [list -from [get_ports $port]]
      if {$to ne ""} {
        lappend options -to [subst $to]
      }
      foreach path [find_timing_paths {*}$options -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
        set clock [get_property $path endpoint_clock]
        if {$clock ne "" && $clock ne "NULL"} {
          dict set clocks [get_name $clock] 1
        }
      }
      set latencies {}
      foreach end $ends {
        set clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end] \
                         -filter "is_clock==1"]
        if {[llength $clock_pin] == 1} {
          lappend latencies [get_property $clock_pin arrival_min_rise]
        }
      }
      if {![llength $latencies]} {
        utl::error FLW 972 "no register behind the bound on $port"
      }
      set longest [tcl::mathfunc::max {*}$latencies]
      if {$to eq ""} {
        set spread [expr {$longest - [tcl::mathfunc::min {*}$latencies]}]
        puts $out "spread\t$port\t$spread"
        puts $top "set_max_delay -ignore_clock_latency [format %.6f [expr {$value - $longest}]] -from \[get_ports {$port}\]"
      } elseif {[dict size $clocks] == 1} {
        puts $top "set_max_delay -ignore_clock_latency [format %.6f [expr {$value - $longest}]] -from \[get_ports {$port}\] -to \[get_clocks {[dict keys $clocks]}\]"
      } else {
        utl::error FLW 973 "the bound on $port into [subst $to] ends on [dict size $clocks] clocks"
      }
    } elseif {[regexp {get_(cells|pins)|^set_timing_derate|^set_driving_cell|^current_design} $line]} {
      # the model carries the block's own exceptions
      continue
    } else {
      puts $top $line
    }
  }
  close $top
  close $out
  exit
}

# the block's model in a small top
if {$step eq "top"} {
  read_liberty $cells
  read_liberty $::env(BVTX_FILE)
  read_verilog $::env(BVTX_TOP_V)
  link_design beaumaris_vtx_top
  read_sdc $::env(BVTX_TOP_SDC)
  slack_table $out
  close $out
  exit
}

utl::error FLW 987 "unknown step $step"

set step $::env(BVTX_STEP)
set views $::env(BVTX_VIEWS)
set root $::env(BVTX_ROOT)
set work $views/work
file mkdir $work

read_db $::env(BVTX_ODB)

# corner-free views
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/beaumaris_vtx.lef
  set fill {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell getType] eq "CORE_SPACER"} {
        lappend fill [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $fill $views/beaumaris_vtx.v
  write_verilog -include_pwr_gnd $views/beaumaris_vtx_pg.v
  exit
}

# timing libraries of the corner, as the flow reads them
set corner $::env(BVTX_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib

# The SPEF is read ahead of the constraints, because the reference pins that the port
# delays take are chosen from the clock arrivals when the constraints are read.
read_spef $views/beaumaris_vtx_$corner.spef

# stand-alone constraints and their port slacks
if {$step eq "constraints"} {
  set mode $::env(BVTX_MODE)
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc constraints/beaumaris_vtx_$mode.sdc
  cd $here
  write_sdc -no_timestamp -digits 6 $views/beaumaris_vtx_${mode}_$corner.sdc

  # Slacks come from the paths through each port. A port's slack property also reads a
  # number where no path exists (unused inputs, inputs held by case analysis).
  set table [open $work/ports_${mode}_$corner.tsv w]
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
    puts $table "[get_full_name $port]\t[join $slacks \t]"
  }
  close $table

  # slew of the driving cell at each input, for the model
  if {$mode eq "func"} {
    set table [open $work/slews_$corner.tsv w]
    foreach port [all_inputs] {
      set slews "[get_property $port slew_max_rise]\t[get_property $port slew_max_fall]"
      puts $table "[get_full_name $port]\t$slews"
    }
    close $table
  }
  exit
}

# Timing model from the functional constraints. write_timing_model counts a driving
# cell's delay into every arc, where the chip's own driver would add it again, so each
# input takes the slew of the driving cell as an input transition instead. The model
# ignores set_timing_derate, so the derates are left out to make the model's constraints
# time the block exactly as the model does.
set handle [open $views/beaumaris_vtx_func_$corner.sdc]
set text [read $handle]
close $handle
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } elseif {![string match "set_timing_derate *" $line]} {
    lappend kept $line
  }
}
set handle [open $work/slews_$corner.tsv]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] port rise fall
  lappend kept "set_input_transition -rise $rise \[get_ports {$port}\]"
  lappend kept "set_input_transition -fall $fall \[get_ports {$port}\]"
}
close $handle
if {$dropped != [llength [all_inputs]]} {
  utl::error FLW 986 "$dropped driving cells for [llength [all_inputs]] inputs in the $corner constraints"
}
set handle [open $work/model_$corner.sdc w]
puts $handle [join $kept "\n"]
close $handle

read_sdc $work/model_$corner.sdc
write_timing_model -library_name beaumaris_vtx_$corner -cell_name beaumaris_vtx \
  $views/beaumaris_vtx_$corner.lib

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

  set table [open $work/ports_${mode}_$corner.tsv w]
  foreach port [get_ports *] {
    set slacks "[get_property $port slack_max]\t[get_property $port slack_min]"
    puts $table "[get_full_name $port]\t$slacks"
  }
  close $table
  exit
}

# Timing model from the functional constraints. The clock ports lose their driving cell,
# because its delay would be counted into every arc and again by the chip's own driver.
# The data ports keep theirs, since the model's checks are scalar and take the slew the
# driver gives at the port.
set handle [open $views/beaumaris_vtx_func_$corner.sdc]
set text [read $handle]
close $handle
set clocks [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $text]
set kept {}
foreach line [split $text "\n"] {
  set drop 0
  foreach {match port} $clocks {
    if {[string match "set_driving_cell *\\\[get_ports {$port}\\\]" $line]} {
      set drop 1
    }
  }
  if {!$drop} {
    lappend kept $line
  }
}
if {[llength $clocks] == 0 || [llength $kept] == [llength [split $text "\n"]]} {
  utl::error FLW 960 "no clock driving cell to remove in the $corner constraints"
}
set handle [open $work/model_$corner.sdc w]
puts $handle [join $kept "\n"]
close $handle

read_sdc $work/model_$corner.sdc
write_timing_model -library_name beaumaris_vtx_$corner -cell_name beaumaris_vtx \
  $views/beaumaris_vtx_$corner.lib

# corner parasitics of a saved stage: BVTX_DB in, BVTX_SPEF_STEM_{slow,typ,fast}.spef out
read_db $::env(BVTX_DB_PATH)

# Cut resistances as the technology LEF states them. The platform's setRC.tcl gives a
# tenth of these (2 ohm a via), which took up to 0.4 ns of wire delay off long paths.
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set nominal $::env(BVTX_SPEF_STEM)_nominal.spef
write_spef $nominal

# The rules are nominal only. The slow corner takes 1.12 times their capacitance and the
# fast one 0.88, the spread of the kit's other extraction sets, as sign-off does.
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  if {$scaled eq $text && $scale != 1} {
    utl::error FLW 951 "no capacitance unit line in $nominal"
  }
  set handle [open $::env(BVTX_SPEF_STEM)_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
file delete $nominal

# supply fixes on the finished database, found by sign-off's DRC
source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(RESULTS_DIR)/$::env(BVTX_DB)
read_db $database
set block [ord::get_db_block]

# Where an SRAM's Metal5 strap reaches a TopMetal1 strap beside the macro, it crosses a
# row's Metal1 rail, and the core grid's via stack on that rail puts a second array of
# TopVia1 cuts over the strap's own, off its pitch. The stack's Metal5 landing overlaps
# the strap, so its TopVia1 is removed and the strap's array carries the current.
proc top_via1_cut_box {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  if {$via eq "NULL"} {
    return 0
  }
  return [expr {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"}]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set arrays {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || ![top_via1_cut_box $box]} continue
      lappend arrays $box
    }
  }
  set removed 0
  foreach box $arrays {
    foreach other $arrays {
      if {$other eq $box} continue
      if {[$box getDY] >= [$other getDY]} continue
      if {[$box xMax] <= [$other xMin] || [$box xMin] >= [$other xMax]} continue
      if {[$box yMax] <= [$other yMin] || [$box yMin] >= [$other yMax]} continue
      odb::dbSBox_destroy $box
      incr removed
      break
    }
  }
  utl::info FLW 985 "$name: $removed overlapping TopVia1 arrays removed"
}

# supply pins on a 10 nm step, so their edges sit on the 5 nm drawing grid
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set left [expr {[$box xMin] / 10 * 10}]
      set shift [expr {[$box xMin] - $left}]
      if {$shift == 0} continue
      set right [expr {[$box xMax] - $shift}]
      set bottom [$box yMin]
      set top [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer $left $bottom $right $top
      utl::info FLW 952 "$name pin moved by -$shift nm to x $left"
    }
  }
}

write_db $database
write_def $::env(RESULTS_DIR)/6_final.def

# chain 3 cut at its 100th flop, whose scan input is tied low
set block [ord::get_db_block]

proc scan_load {net} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      return [$pin getInst]
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set count 1} {$count <= 100} {incr count} {
  set flop [scan_load $net]
  if {$flop eq "NULL"} {
    error "chain 3 ends after [expr {$count - 1}] flops"
  }
  set net [[$flop findITerm Q] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L_LO] connect $low
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $low
puts "scan case: [$flop getName] scan input tied low"

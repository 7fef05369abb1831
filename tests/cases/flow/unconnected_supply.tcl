# one flop off the VDD net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *sdfrbpq* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# One register's clock pin is cut from the tree, so scripts/clock_groups.py must fail
# with the register reported as not reached from a clock port.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  [$inst findITerm CLK] disconnect
  break
}

# scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs here.
scan_replace

# every scan enable on the scan_en port; the chains are stitched after global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  $pin connect $scan_enable
  incr count
}
puts "scan: $count flops replaced, enables on scan_en"

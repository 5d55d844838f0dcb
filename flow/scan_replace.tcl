# scan flops
# replaced before the power grid exists, because scan_replace stops on this
# kit once the grid is built
scan_replace

# scan enable to every scan flop, chains are stitched after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  $enable connect $scan_enable
  incr replaced
}
puts "scan flops: $replaced"

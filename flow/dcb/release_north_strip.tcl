# The north strip's fence holds the AXI port, register bridge and BIST
# controller together through placement and the ECO's legalisations before
# routing. The antenna repair inside the detailed routing stage places its
# diodes itself, in no group, and the legaliser keeps such a cell out of any
# fence, exclusive or inclusive: beside a pin inside the strip, which spans
# the core's width, the nearest rows outside lie in the east column, beyond
# its reach (DPL-0036 on a rebuild, design review D26). The fence and its
# group are removed here, as the weighting fences are at the first
# legalization; the cells stay where placement put them.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[$region getName] ne "north_strip"} { continue }
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr members
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "released fence north_strip: $members cells"
}

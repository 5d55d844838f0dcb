# buffers that repair placed inside a fence join it, so that legalization
# keeps them there and does not push them out past its edge.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set area [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "[$region getName]: $joined cells joined"
}

source $::env(DCB_FLOW)/join_fences.tcl

# repeaters that repair puts on wires across the partitions land over them or
# in the channels, where there are no rows and legalization cannot reach. They
# move to the east column, where those wires end, between the partitions and
# the weighting fences, at the height of the nearest partition row.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "branch_pair"} {
    lappend partitions [$inst getBBox]
  }
}
set west [[lindex $partitions 0] xMin]
set east [[lindex $partitions 0] xMax]
set bottom [tcl::mathfunc::min {*}[lmap area $partitions {$area yMin}]]
set top [tcl::mathfunc::max {*}[lmap area $partitions {$area yMax}]]
set moved 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock] || $x < $west || $x >= $east || $y < $bottom || $y >= $top} {
    continue
  }
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach area $partitions {
    set row_y [expr {min(max($y, [$area yMin]), [$area yMax] - $height)}]
    if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  $inst setLocation [expr {$east + 5 * [$block getDbUnitsPerMicron]}] $best
  incr moved
}
puts "moved $moved cells off the partitions"

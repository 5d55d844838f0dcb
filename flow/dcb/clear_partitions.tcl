# The weighting fences hold each pair's multipliers together through global
# placement, which spreads them evenly over the fence (18% to 56% of each
# ninth of weight_1 in run t23e). Legalization inside an exclusive fence then
# packed its members into the fence's corners and edges (75% to 87% after
# placement, 92% after global routing), where the detailed router left 9,606
# of its 9,772 markers after six passes. With DCB_RELEASE_WEIGHT_FENCES set,
# the weighting fences and their groups are removed at the first legalization,
# so that every later one starts from global placement's spread; a check on
# t23e's resized placement kept 19% to 59% a ninth at 2.8 um of mean
# displacement. Once removed they stay removed, and the later hooks find none.
if {[info exists ::env(DCB_RELEASE_WEIGHT_FENCES)] && $::env(DCB_RELEASE_WEIGHT_FENCES)} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {![string match weight_* [$region getName]]} { continue }
    set members 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr members
      }
      odb::dbGroup_destroy $group
    }
    puts "released fence [$region getName]: $members cells"
    odb::dbRegion_destroy $region
  }
}

source $::env(DCB_FLOW)/join_fences.tcl

# repeaters that repair puts on wires across the partitions land over them or
# in the channels, where there are no rows and legalization cannot reach. They
# move beside the partitions at the height of the nearest partition row, to
# the west strip or to the east column, whichever side the other pins of
# their nets lie on. Moving every one east sent the west strip's nets across
# the partitions and back, where no layer has room (global routing overflowed
# over the partitions in run t4).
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
  set sum 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      incr sum [lindex [$other getAvgXY] 1]
      incr pins
    }
    foreach port [$net getBTerms] {
      incr sum [[$port getBBox] xMin]
      incr pins
    }
  }
  if {$pins > 0 && $sum / $pins < ($west + $east) / 2} {
    set new_x [expr {max([[$block getCoreArea] xMin], $west - [[$inst getMaster] getWidth] - [$block getDbUnitsPerMicron])}]
  } else {
    set new_x [expr {$east + 5 * [$block getDbUnitsPerMicron]}]
  }
  $inst setLocation $new_x $best
  incr moved
}
puts "moved $moved cells off the partitions"

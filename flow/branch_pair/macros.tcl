set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros by the wrapper instance that holds them
set macro {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    dict set macro [file tail [file dirname [$inst getName]]] $inst
  }
}

# each row is flush with its core edge and the pin edges face the central
# band, north row R0 and south row MX, west to east with 10 um gaps.
set gap [expr {10 * $dbu}]
set rows {
  north R0 {u_dl0_even u_dl0_odd u_hist}
  south MX {u_dl1_even u_dl1_odd}
}
foreach {side orientation names} $rows {
  set x [$core xMin]
  foreach name $names {
    set inst [dict get $macro $name]
    set master [$inst getMaster]
    set y [expr {$side eq "north" ? [$core yMax] - [$master getHeight] : [$core yMin]}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation $orientation
    set x [expr {$x + [$master getWidth] + $gap}]
  }
}

# hard blockage in the gaps between neighbours in a row
foreach {side orientation names} $rows {
  foreach left [lrange $names 0 end-1] right [lrange $names 1 end] {
    set left_box [[dict get $macro $left] getBBox]
    set right_box [[dict get $macro $right] getBBox]
    set bottom [expr {min([$left_box yMin], [$right_box yMin])}]
    set top [expr {max([$left_box yMax], [$right_box yMax])}]
    odb::dbBlockage_create $block [$left_box xMax] $bottom [$right_box xMin] $top
  }
}

# a fence of eight rows (30 um) in front of each pin edge holds the flops
# wired straight to that macro (read capture and interface registers). Buffers
# that repair places inside it join it before legalization, which leaves room
# there for hold buffers.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction > 0 ? ceil($steps) : floor($steps)}]
  return [expr {$origin + int($steps) * $step}]
}
set fenced {}
foreach name [dict keys $macro] {
  set inst [dict get $macro $name]
  set box [$inst getBBox]
  set left [snap [$box xMin] [$core xMin] $site_width 1]
  set right [snap [$box xMax] [$core xMin] $site_width -1]
  if {[$box yMax] == [$core yMax]} {
    set top [snap [$box yMin] [$core yMin] $row_height -1]
    set area [list $left [expr {$top - 8 * $row_height}] $right $top]
  } else {
    set bottom [snap [$box yMax] [$core yMin] $row_height 1]
    set area [list $left $bottom $right [expr {$bottom + 8 * $row_height}]]
  }
  set region [odb::dbRegion_create $block "band_$name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region "band_$name"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {[[$other getMTerm] getName] in {D Q} && [$flop findITerm CLK] ne "NULL"
          && ![dict exists $fenced [$flop getName]]} {
        $group addInst $flop
        dict set fenced [$flop getName] $name
      }
    }
  }
  puts "band of $name: [llength [$group getInsts]] flops"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# partitions are stacked from u_pair0 in the north to u_pair3 in the south,
# DCB_WEST_STRIP um from the west die edge, over a south strip of
# DCB_SOUTH_STRIP um, with channels of DCB_CHANNEL um.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "branch_pair"} {
    dict set partitions [$inst getName] $inst
  }
}
set west [expr {round($::env(DCB_WEST_STRIP) * $dbu)}]
set channel [expr {round($::env(DCB_CHANNEL) * $dbu)}]
set y [expr {round($::env(DCB_SOUTH_STRIP) * $dbu)}]
foreach name [lsort -decreasing [dict keys $partitions]] {
  set inst [dict get $partitions $name]
  place_macro -macro_name $name -location [list [expr {$west / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
  set y [expr {$y + [[$inst getMaster] getHeight] + $channel}]
}

# an exclusive fence holds the cells whose names start with one of the
# prefixes. Repair buffers join it later (join_fences.tcl).
proc fence {name area prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        $group addInst $inst
        break
      }
    }
  }
  puts "fence $name: [llength [$group getInsts]] cells"
}

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# the north strip holds the AXI port, register bridge and BIST controller,
# which placement by connectivity alone spread into the east column. The
# register file stays out: it reads about 430 status bits from the ranking,
# the update and the weights in the column against 80 wires to the bridge, and
# in the north strip its status buses crossed the northern weighting fence.
set north_edge [[[dict get $partitions u_pair0] getBBox] yMax]
set north_bottom [expr {[$core yMin] + int(ceil(($north_edge - [$core yMin]) / double($row_height))) * $row_height}]
fence north_strip [list [$core xMin] $north_bottom [$core xMax] [$core yMax]] \
  {u_axi_slave/ u_reg_bridge/ u_bist_ctrl/ u_axi_reset_sync/}

# each pair's weighting sits in the east column level with the aligned
# outputs of its partition, DCB_WEIGHT_ROWS rows of the column's height. Without a fence
# the multipliers of u_pair3 spread into the south and west strips. The fence
# keeps 20 um from the partition, because the placer counts a fixed block
# that touches a fence into the fence's area and then diverges.
# A lane of DCB_LANE_WIDTH um along the east die edge stays beside each fence
# for the traffic that passes it. Full-width fences left that traffic no way
# round the multipliers, and in run t9 it made up 30% to 40% of the vertical
# demand in the three northern fences, which overflowed. The lane takes no
# placement blockage: the placer counted one into the fixed area of every
# fence and diverged (GPL-0305).
set lane [expr {round($::env(DCB_LANE_WIDTH) * $dbu)}]

# The ranking, update, normalizer and register file fill the column from
# about 1.0 to 3.2 mm above its foot. With each fence level with its
# partition's middle, the 660 um between fences could not hold them, and
# their upright wires crossed weight_1 and weight_2, which the detailed
# router could then not finish (runs t18, t23e). Each fence therefore moves
# DCB_WEIGHT_SPREAD um away from the column's middle, but stays level with
# its partition.
set spread 0
if {[info exists ::env(DCB_WEIGHT_SPREAD)]} {
  set spread [expr {round($::env(DCB_WEIGHT_SPREAD) * $dbu)}]
}
set column_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach name [lsort [dict keys $partitions]] {
  set box [[dict get $partitions $name] getBBox]
  set left [expr {[$core xMin] + int(ceil(([$box xMax] + 20 * $dbu - [$core xMin]) / double([$site getWidth]))) * [$site getWidth]}]
  set right [expr {[$core xMin] + ([$core xMax] - $lane - [$core xMin]) / [$site getWidth] * [$site getWidth]}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set rows $::env(DCB_WEIGHT_ROWS)
  set height [expr {$rows * $row_height}]
  set start [expr {$middle - $height / 2}]
  if {$middle > $column_middle} {
    set start [expr {min($start + $spread, [$box yMax] - $height)}]
  } else {
    set start [expr {max($start - $spread, [$box yMin])}]
  }
  set bottom [expr {[$core yMin] + int(($start - [$core yMin]) / $row_height) * $row_height}]
  set top [expr {$bottom + $height}]
  set index [string index $name end]
  fence weight_$index [list $left $bottom $right $top] [list "g_weight\\\[$index\\\]"]
}

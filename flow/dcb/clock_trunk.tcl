source $::env(DCB_FLOW)/dcb/pre_cts.tcl

global nodes trunk_master west_edge top bottom partition_feed spine_end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {round($::env(DCB_CLOCK_STEP) * $dbu)}]

# floorplan by query
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set west_edge [tcl::mathfunc::min {*}[lmap p $partitions {[$p getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap p $partitions {[$p getBBox] xMax}]]
set bottom [tcl::mathfunc::min {*}[lmap p $partitions {[$p getBBox] yMin}]]
set top [tcl::mathfunc::max {*}[lmap p $partitions {[$p getBBox] yMax}]]
set channels {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  set below [[lindex $partitions [expr {$i - 1}]] getBBox]
  set above [[lindex $partitions $i] getBBox]
  lappend channels [expr {([$below yMax] + [$above yMin]) / 2}]
}
set centre_y [lindex $channels [expr {[llength $channels] / 2}]]
set spine_x [expr {[$core xMax] - round($::env(DCB_CLOCK_SPINE_OFFSET) * $dbu)}]
set feed_x [expr {$east_edge + 6 * $dbu}]
set west_x [expr {([$core xMin] + $west_edge) / 2}]
set north_y [expr {($top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $bottom) / 2}]

# trunk nodes: {name parent x y region}
# From the middle channel, one branch feeds the partitions' clock pins up and down the
# column's west edge, and the other the top's own registers: a spine up and
# down the east column, a feed through each channel to a spine in the west
# strip, and a run along the north and south strips.
set nodes [dict create]
proc node {name parent x y region} {
  global nodes
  dict set nodes $name [dict create parent $parent x $x y $y region $region]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [$pin_box yMin]
set root_x [expr {min(max($pin_x, [$core xMin] + 5 * $dbu), [$core xMax] - 10 * $dbu)}]
set root_y [expr {min(max($pin_y, [$core yMin] + 2 * $dbu), [$core yMax] - 6 * $dbu)}]
node root "" $root_x $root_y column

# from the root up the spine to the middle channel, where both branches
# start, so that the way there is common to every register
set parent root
set hops [expr {int(abs($centre_y - $root_y) / $step)}]
for {set k 1} {$k <= $hops} {incr k} {
  node approach_$k $parent $spine_x [expr {$root_y + ($centre_y > $root_y ? 1 : -1) * $k * $step}] column
  set parent approach_$k
}
node centre $parent $spine_x $centre_y column
node partition_root centre $feed_x $centre_y column
node top_root centre $spine_x $centre_y column

foreach direction {1 -1} name {north south} limit [list $north_y $south_y] {
  set parent top_root
  set partition_parent partition_root
  for {set k 1} {1} {incr k} {
    set y [expr {$centre_y + $direction * $k * $step}]
    if {$direction * ($y - $limit) >= 0} {
      set y $limit
    }
    node spine_${name}_$k $parent $spine_x $y column
    set parent spine_${name}_$k
    if {$direction * ($y - $limit) >= 0} {
      break
    }
  }
  dict set spine_end $name $parent
}

# partitions: one feed a clock pin, along the column's west edge
foreach inst $partitions {
  set pin [[$inst findITerm clk] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set parent partition_root
  set distance [expr {$y - $centre_y}]
  set hops [expr {int(abs($distance) / $step)}]
  for {set k 1} {$k <= $hops} {incr k} {
    set name partition_[$inst getName]_$k
    node $name $parent $feed_x [expr {$centre_y + ($distance > 0 ? 1 : -1) * $k * $step}] column
    set parent $name
  }
  dict set partition_feed [$inst getName] [list $parent $y]
}

# west strip: each channel feeds a spine that runs half way to the next feed
set feeds [list [expr {[$core yMin]}] {*}$channels [expr {[$core yMax]}]]
for {set c 1} {$c <= [llength $channels]} {incr c} {
  set y [lindex $feeds $c]
  set spine_node [lindex [lsort -real -index 1 [lmap {name data} $nodes {
    if {[dict get $data region] ne "column" || [dict get $data x] != $spine_x} { continue }
    list $name [expr {abs([dict get $data y] - $y)}]
  }]] 0 0]
  node channel_${c}_east $spine_node $feed_x $y column
  node channel_${c}_west channel_${c}_east $west_x $y west
  set low [expr {$c == 1 ? [$core yMin] : ($y + [lindex $feeds [expr {$c - 1}]]) / 2}]
  set high [expr {$c == [llength $channels] ? [$core yMax] : ($y + [lindex $feeds [expr {$c + 1}]]) / 2}]
  foreach direction {1 -1} name {up down} limit [list $high $low] {
    set parent channel_${c}_west
    set node_y $y
    for {set k 1} {$direction * ($limit - $node_y) > $step / 2} {incr k} {
      set node_y [expr {$y + $direction * $k * $step}]
      set node_y [expr {min(max($node_y, [$core yMin] + 2 * $dbu), [$core yMax] - 6 * $dbu)}]
      node west_${c}_${name}_$k $parent $west_x $node_y west
      set parent west_${c}_${name}_$k
    }
  }
}

# north and south strips, westwards from the spine's ends
foreach name {north south} y [list $north_y $south_y] {
  set parent [dict get $spine_end $name]
  for {set k 1} {$spine_x - $k * $step > [$core xMin]} {incr k} {
    node ${name}_strip_$k $parent [expr {$spine_x - $k * $step}] $y $name
    set parent ${name}_strip_$k
  }
}

# sinks of the core clock, each to the nearest node of its region
proc region_of {x y} {
  global west_edge top bottom
  if {$x < $west_edge} { return west }
  if {$y >= $top} { return north }
  if {$y < $bottom} { return south }
  return column
}
proc nearest_node {x y} {
  global nodes
  set region [region_of $x $y]
  set best ""
  set best_distance 0
  dict for {name data} $nodes {
    if {[dict get $data region] ne $region || [string match partition* $name] || $name eq "root"} { continue }
    set distance [expr {abs([dict get $data x] - $x) + abs([dict get $data y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# A clock gate whose registers lie under several nodes gets a copy for each
# node, with the same enables, so that no gated tree runs along the die. One
# gate of the input strip reached 3.4 mm of the west strip, and the pending
# weights' gate 2.9 mm of the east column.
set root_net [[$block findBTerm clk] getNet]
set cloned 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![string match *lgcp* [[$gate getMaster] getName]]} { continue }
  set groups [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $gate} { continue }
    lassign [$load getAvgXY] - x y
    dict lappend groups [nearest_node $x $y] $load
  }
  set groups [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  set copy 0
  foreach {name loads} $groups {
    lassign [list 0 0] xs ys
    foreach load $loads {
      lassign [$load getAvgXY] - x y
      incr xs $x
      incr ys $y
    }
    set location [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    if {$copy == 0} {
      $gate setLocation {*}$location
      incr copy
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$copy]
    set gated [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_copy_$copy]
    $gated setSigType CLOCK
    foreach pin [$gate getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      if {[[$pin getMTerm] getName] eq "GCLK"} {
        [$clone findITerm GCLK] connect $gated
      } else {
        [$clone findITerm [[$pin getMTerm] getName]] connect $net
      }
    }
    foreach load $loads {
      $load disconnect
      $load connect $gated
    }
    $clone setLocation {*}$location
    $clone setPlacementStatus PLACED
    incr copy
    incr cloned
  }
}
puts "clock_trunk: $cloned clock gate copies"

set taps [dict create]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { continue }
  lassign [$iterm getAvgXY] - x y
  dict lappend taps [nearest_node $x $y] $iterm
}

# keep the nodes that lead to a tap or a partition
set used [dict create]
foreach name [concat [dict keys $taps] [lmap {p feed} $partition_feed {lindex $feed 0}]] {
  while {$name ne "" && ![dict exists $used $name]} {
    dict set used $name 1
    set name [dict get $nodes $name parent]
  }
}

# buffers and nets
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
set trunk_nets {}
proc trunk_buffer {name x y driver} {
  global trunk_master
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $trunk_master clock_$name]
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set driven [dict create "" $root_net]
while {[dict size $driven] <= [dict size $used]} {
  foreach name [dict keys $used] {
    if {[dict exists $driven $name]} { continue }
    set parent [dict get $nodes $name parent]
    if {![dict exists $driven $parent]} { continue }
    set net [trunk_buffer $name [dict get $nodes $name x] [dict get $nodes $name y] [dict get $driven $parent]]
    dict set driven $name $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}

# a tap buffer for each node's registers, one for each clock gate, and one
# for each partition's clock pin. Post-tree balancing pads ahead of these, so
# that a gated tree is timed against the free registers beside it. With one
# tap for a node's registers and gates together, the gated registers came
# 0.3 ns and more after the free ones, which the tap's mean hid (run t10).
set gate_taps [dict create]
set gate_parent [dict create]
dict for {name iterms} $taps {
  set free {}
  foreach iterm $iterms {
    if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set gate_tap ${name}_gate_[dict size $gate_taps]
      dict set gate_taps $gate_tap $iterm
      dict set gate_parent $gate_tap $name
    } else {
      lappend free $iterm
    }
  }
  dict set taps $name $free
}
dict for {name iterm} $gate_taps {
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [trunk_buffer tap_$name $x $y [dict get $driven [dict get $gate_parent $name]]]
}
set tap_nets {}
dict for {name iterms} $taps {
  if {![llength $iterms]} { continue }
  lassign [list 0 0] xs ys
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    incr xs $x
    incr ys $y
  }
  set count [llength $iterms]
  set net [trunk_buffer tap_$name [expr {$xs / $count}] [expr {$ys / $count}] [dict get $driven $name]]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}
dict for {partition feed} $partition_feed {
  lassign $feed parent y
  set net [trunk_buffer tap_$partition $feed_x $y [dict get $driven $parent]]
  [[$block findInst $partition] findITerm clk] connect $net
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect

# the tree builder builds below the taps, the clock gates and the AXI clock
# only. Left out, a gated net would get no tree.
set tree_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm axi_aclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -buf_list sg13g2_buf_16 -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none]
puts "clock_trunk: [llength $trunk_nets] trunk buffers, [dict size $taps] register taps, [llength $partitions] partition taps, [llength $tree_nets] nets for the tree builder"

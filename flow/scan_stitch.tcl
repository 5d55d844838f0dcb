set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_port 0
if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
  set first_port $::env(SCAN_FIRST_CHAIN)
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# chains are stitched by location once cells are placed. A lockup latch on
# the earlier clock holds the bit for half a cycle where a chain passes from
# one clock to the other. A chain never ends on the first stage of a reset
# synchronizer, whose output must reach only its second stage.
set west -1
set east -1
set north -1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "branch_pair"} {
    set box [$inst getBBox]
    set west [expr {$west < 0 ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
    set north [expr {max($north, [$box yMax])}]
  }
}

proc by_position {entries index order} {
  return [lsort -integer -index $index -$order [lsort -integer -index 0 $entries]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [clock_root [$inst findITerm CLK]]]
  }
}
set total [llength $flops]
set length [expr {$total / $chain_count}]
set chains {}

if {$west < 0} {
  # partition: a serpentine over 20 um tall strips, one clock domain after
  # the other, cut into chains of equal length
  set strip [expr {20 * $dbu}]
  set domains {}
  foreach flop $flops {
    lassign $flop x y inst clock
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clock [list $row $key $inst]
  }
  set walk {}
  foreach clock [lsort [dict keys $domains]] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
      lappend walk [lindex $entry 2]
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [lrange $walk [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  }
} else {
  # Top: the scan ports lie together on the south edge, under the east
  # column's west side, so each chain leaves its port and comes back to it.
  # Chain 0 runs up the column's westmost lane, west along the north strip
  # (AXI flops first) and down the west strip; the other chains go up one
  # lane of the column and down the next. Lanes are cut by x at equal flop
  # counts. Walked by location alone, chain 12 began 3.9 mm from its port.
  set column {}
  set north_axi {}
  set north_core {}
  set west_strip {}
  # global placement leaves some cells over a partition, and legalization
  # moves them to the nearer side
  foreach flop $flops {
    lassign $flop x y inst clock
    if {$y >= $north && $clock eq "axi_aclk"} {
      lappend north_axi $flop
    } elseif {$y >= $north} {
      lappend north_core $flop
    } elseif {$x - $west < $east - $x} {
      lappend west_strip $flop
    } else {
      lappend column $flop
    }
  }
  set column [by_position $column 0 increasing]
  set first_lane [expr {max(0, $length - [llength $west_strip] - [llength $north_axi] - [llength $north_core])}]
  set walk [by_position [lrange $column 0 [expr {$first_lane - 1}]] 1 increasing]
  lappend walk {*}[by_position $north_axi 0 decreasing]
  lappend walk {*}[by_position $north_core 0 decreasing]
  lappend walk {*}[by_position $west_strip 1 decreasing]
  lappend chains [lmap flop $walk {lindex $flop 2}]
  set rest [lrange $column $first_lane end]
  set lanes [expr {2 * ($chain_count - 1)}]
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    set lane [expr {2 * ($chain - 1)}]
    set up [lrange $rest [expr {$lane * [llength $rest] / $lanes}] [expr {($lane + 1) * [llength $rest] / $lanes - 1}]]
    set down [lrange $rest [expr {($lane + 1) * [llength $rest] / $lanes}] [expr {($lane + 2) * [llength $rest] / $lanes - 1}]]
    set walk [concat [by_position $up 1 increasing] [by_position $down 1 decreasing]]
    lappend chains [lmap flop $walk {lindex $flop 2}]
  }
}

# no chain ends on a synchronizer's first stage, and each flop is taken
# with its clock
set clock_of {}
foreach flop $flops {
  dict set clock_of [lindex $flop 2] [lindex $flop 3]
}
set chains [lmap members $chains {
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *stage1* [[lindex $members $index] getName]]} {
      break
    }
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lmap inst $members {list $inst [dict get $clock_of $inst]}
}]

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set previous_clock ""
  set previous ""
  foreach member [lindex $chains $chain] {
    lassign $member inst clock
    if {$previous ne "" && $clock ne $previous_clock} {
      # lockup latch, open while the earlier clock is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$latches"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$chain\_$latches"]
      $tie setLocation {*}[$previous getLocation]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block "scan_lockup_high_$chain\_$latches"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set net [odb::dbNet_create $block "scan_lockup_q_$chain\_$latches"]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $inst
    set previous_clock $clock
  }

  # the scan output port takes the last flop through a buffer, in place of its tie
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  puts "scan chain $port: [llength [lindex $chains $chain]] flops"
}
puts "scan lockup latches: $latches"

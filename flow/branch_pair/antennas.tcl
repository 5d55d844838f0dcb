# Antenna diodes beside every input port, every gate that an input port
# drives and every SRAM input. The top reaches a partition input on its own
# wires, which may join the pin only above the metal that carries the
# partition's wire to its gates, and check_antennas never sees the gates
# behind the pin. An SRAM's own wire takes up to 41% of the limit, more than
# repair_antennas leaves room for. A target gets no diode where one of its
# net lies within ::antennas_reach_um: 1 um as the diodes are first placed,
# and 100 um in the ECO stage, since legalization moves a diode beside an
# SRAM's crowded pin edge up to 90 um (run p23).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {![info exists ::antennas_reach_um]} {
  set ::antennas_reach_um 1
}
set reach [expr {round($::antennas_reach_um * $dbu)}]

# targets, as net and box
set targets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  lappend targets [list $net [[lindex [$port getBPins] 0] getBBox]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      lappend targets [list $net [$load getBBox]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] in {POWER GROUND}} { continue }
    lappend targets [list $net [$pin getBBox]]
  }
}

# diodes, placed at the target and legalized by the caller
if {![info exists ::block_diode_count]} {
  set ::block_diode_count 0
}
set added 0
set kept 0
foreach target $targets {
  lassign $target net box
  set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
  set covered 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$inst getMaster] ne $diode_master} { continue }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr kept
    continue
  }
  if {[info exists ::antennas_count_only] && $::antennas_count_only} {
    incr added
    continue
  }
  while {[$block findInst block_diode_$::block_diode_count] ne "NULL"} {
    incr ::block_diode_count
  }
  set diode [odb::dbInst_create $block $diode_master block_diode_$::block_diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr added
}
puts "antennas: [llength $targets] targets, $kept covered, $added [expr {[info exists ::antennas_count_only] && $::antennas_count_only ? {without a diode} : {diodes added}}]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# central band between the macro rows
set row_height [expr {[[[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist] getHeight] / double($dbu)}]
set band_bottom [expr {$core_bottom + $row_height}]
set band_top [expr {$core_top - $row_height}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pins sit on Metal3 at a pitch of four tracks. A group runs from y in the
# given direction along the west (x = 0) or east (x = die width) edge.
proc place_group {names x y direction} {
  set pitch 1.92
  set y [expr {round($y / 0.48) * 0.48}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.2 0.3} -force_to_die_boundary
    set y [expr {$y + $direction * $pitch}]
  }
}

# west edge, branch samples beside the delay-line write ports
place_group [ports in0_i* in0_q* in0_valid] 0 [expr {$band_top - 10}] -1
place_group [ports in_slot] 0 [expr {($band_top + $band_bottom) / 2}] -1
place_group [ports in1_i* in1_q* in1_valid] 0 [expr {$band_bottom + 10}] 1

# east edge, north end: register and BIST buses
place_group [ports reg_* bist_*] $die_width [expr {$die_height - 10}] -1

# east edge, middle: reference in, aligned samples and reports out
set stream [ports ref_* aln_* aln0_* aln1_* rep_*]
set stream_top [expr {($band_top + $band_bottom) / 2 + [llength $stream] * 1.92 / 2}]
place_group $stream $die_width $stream_top -1

# east edge, south end: clock, reset, test and scan
place_group [ports clk rst_n test_mode scan_en scan_in* scan_out*] $die_width 10 1

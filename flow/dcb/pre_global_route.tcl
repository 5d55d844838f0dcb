# every legalization in this stage first moves new cells off the partitions
source $::env(DCB_FLOW)/dcb/pre_cts.tcl
# The antenna repair after global routing places its diodes beside the
# gates and legalizes them itself, without the placement hook above. A diode
# beside a gate in a fence is then no member of the fence, and the flow's
# check_placement stops the stage (DPL-0008 on ANTENNA_83 and ANTENNA_85 in
# run t23e; DPL-0036 in run t22b, where the legalization itself failed). So
# after each repair the new diodes join their fence and are legalized through
# the hook, and the nets of moved cells are routed again. If the repair's own
# legalization fails (ANTENNA_28 beside a gate in the north strip, in t23e),
# the database is kept as 5_1_grt-antenna.odb, the diodes and gates that it
# held FIRM are released, and the same is done before the remaining
# iterations. In t23e two such diodes lay one row below weight_1 and joined
# it, but stayed FIRM outside it (DPL-0008).
proc join_diodes {} {
  global_route -start_incremental
  source $::env(DCB_FLOW)/join_fences.tcl
  detailed_placement
  global_route -end_incremental
}
if {[info commands ::flow_repair_antennas] eq ""} {
  rename ::repair_antennas ::flow_repair_antennas
  proc ::repair_antennas {args} {
    # The north strip's fence goes first, as before detailed routing: a diode
    # beside a gate inside the strip found no legal place outside it
    # (DPL-0036 on ANTENNA_30 beside u_axi_slave/_225_, run t47), and the
    # incremental route after the release below then ended with overflow.
    source $::env(DCB_FLOW)/dcb/release_north_strip.tcl
    set block [ord::get_db_block]
    set firm {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM"} {
        dict set firm [$inst getName] 1
      }
    }
    # Diodes only: the repair's jumpers (353 on 231 nets in run t47) left
    # the incremental route after it with overflow, which ends the stage.
    lappend args -diode_only
    if {![catch {::flow_repair_antennas {*}$args} result]} {
      join_diodes
      return $result
    }
    puts "repair_antennas: stopped: $result"
    odb::write_db [ord::get_db] $::env(RESULTS_DIR)/5_1_grt-antenna.odb
    catch {check_placement -verbose}

    # the repair holds its diodes and gates FIRM until its legalization ends
    set released 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" && ![dict exists $firm [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
    puts "repair_antennas: $released cells released"
    join_diodes
    set iterations 1
    set index [lsearch $args -iterations]
    if {$index >= 0} {
      set iterations [lindex $args [expr {$index + 1}]]
    }
    set result [::flow_repair_antennas -diode_only -iterations [expr {max(1, $iterations - 1)}]]
    join_diodes
    return $result
  }
}
# DCB_FENCE_PADDING sites to the left of every cell of a weighting fence,
# for pin access on Metal2, where the detailed router left most of its
# markers (runs t18 and t23e). The legalization below applies it.
if {[info exists ::env(DCB_FENCE_PADDING)] && $::env(DCB_FENCE_PADDING) > 0} {
  foreach group [[ord::get_db_block] getGroups] {
    if {[string match weight_* [$group getName]]} {
      set members [lmap inst [$group getInsts] {sta::find_instance [$inst getName]}]
      set_placement_padding -instances $members -left $::env(DCB_FENCE_PADDING)
    }
  }
}
source $::env(DCB_FLOW)/dcb/partition_antennas.tcl
source $::env(DCB_FLOW)/dcb/fastroute.tcl

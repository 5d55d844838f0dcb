# every legalization in this stage first moves new cells off the partitions
source $::env(DCB_FLOW)/dcb/pre_cts.tcl
source $::env(DCB_FLOW)/dcb/partition_antennas.tcl

# Routing capacity of the top. Its wires run mostly upright in the 400 um
# east column between the partitions' east pins and the logic there, and the
# partitions leave only TopMetal1, so the top keeps more of Metal2 to Metal4
# than the partition does (with the partition's adjustments, 0.65 on Metal2,
# global routing overflowed in the east column in run t5).
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-TopMetal1 0.10

# The global router answers overflow by dropping the clock nets'
# non-default rules ten nets at a time, and restarts its passes after each
# batch (four rounds of ten passes took 17 minutes in run t6). The rules go
# before routing; the clock nets keep the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "pre_global_route: non-default rules taken off $ndr_nets nets"

# The flow's incremental global routes stop on congestion, which the first
# pass accepts, so they get -allow_congestion as the first route does.
if {[info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::flow_global_route {*}$args
  }
}

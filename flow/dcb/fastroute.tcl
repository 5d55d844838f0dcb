# Global-route capacity of the top, set ahead of global routing only. The
# top's cells fill about a third of its free area, against 52% in the
# partition, so the router keeps a quarter of Metal2 and Metal3 for the
# detailed router's pin access and 5% above. At the partition's 0.65, 0.50
# and 0.15, global routing of the east column did not converge (runs t10a to
# t13). With the register file out of the north strip, 0.25 on Metal2 and
# Metal3 and 0.10 above left an overflow of 1 to 3 (runs t14d and t17a), and
# 0.05 above converged (run t17). Placement keeps the partition's adjustments
# (flow/fastroute.tcl) for its congestion estimate: with these it packed the
# column more tightly, and global routing kept 122 (run t15).
set top_adjustment {Metal2 0.25 Metal3 0.25 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
dict for {layer value} $top_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
# The weighting fences are filled to 50% to 62%, as densely as the
# partition's logic, which routes clean at 0.65, 0.50 and 0.15. At the top's
# own values the global router loaded them with wires that the detailed
# router could not place: in run t18, 14,526 of the 23,515 markers of a first
# detailed-route pass were on Metal2, and they followed the fences' fill
# (8,284 in weight_1 at 62%). Each fence therefore keeps the partition's
# share (DCB_FENCE_ADJUSTMENT: Metal2, Metal3, the layers above), and traffic
# that only passes it goes round through the lane. A region adjustment
# reduces what the layer adjustment left: on the partition's placement, 0.5
# over the whole die took Metal2 from 27.2% to 66.6% of reduction. So each
# layer gets the factor that gives the partition's value in all.
if {[info exists ::env(DCB_FENCE_ADJUSTMENT)] && $::env(DCB_FENCE_ADJUSTMENT) ne ""} {
  lassign $::env(DCB_FENCE_ADJUSTMENT) fence_m2 fence_m3 fence_up
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    if {![string match weight_* [$region getName]]} { continue }
    foreach box [$region getBoundaries] {
      set area [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      dict for {layer value} $top_adjustment {
        set fence_value [expr {$layer eq "Metal2" ? $fence_m2 : $layer eq "Metal3" ? $fence_m3 : $fence_up}]
        set factor [expr {1.0 - (1.0 - $fence_value) / (1.0 - $value)}]
        set_global_routing_region_adjustment $area -layer $layer -adjustment $factor
      }
      puts "fastroute: [$region getName] keeps $fence_m2 $fence_m3 $fence_up over $area"
    }
  }
}

# Inputs under case analysis in the flow (the resets, test_mode) and scan
# inputs stitched after port buffering get no buffer from buffer_ports, and
# a port then drives logic across the die on its own (6.8 ns of slew at the
# AXI reset synchronizer in run t9). Each such port gets one buffer beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inserted 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND CLOCK}} { continue }
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  set loads [$net getITerms]
  if {![llength $loads]} { continue }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} { continue }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu) / double($dbu)}]
  # a bus bit's brackets would be escaped in the netlist and not in the
  # extracted parasitics, where sign-off then did not find the buffer (run t27)
  set name input_[string map {[ _ ] {}} [$port getName]]_buffer
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name $name
  incr inserted
}
puts "buffer_inputs: $inserted input ports buffered"

# Placed by connectivity, the buffer of a port whose loads lie across the
# die sat beside its loads, so that the port drove the whole wire: scan_in[0]
# reached an sg13g2_buf_1 3.0 mm away at u_pair0 (run t42), which no repair
# buffers. Every port buffer is put beside its port, so that the long wire
# has a cell driver and gets repeaters in the resizer.
set moved 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND CLOCK}} { continue }
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { continue }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "buffer_inputs: $moved port buffers beside their ports"

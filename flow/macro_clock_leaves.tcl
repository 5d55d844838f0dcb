# Clock leaves of the SRAM macros, run before the clock tree is built.
#
# Each macro and the flops that capture its read data hang under one clock
# buffer of their own (design review R9), so that the tree builder balances
# them as one subtree and the skew between the macro's clock pin and its
# capture flops stays within the 0.15 ns budget of the SRAM read path. A
# capture flop is a register whose D pin is on an A_DOUT net, directly or
# through buffers that repair added. The script fails when a macro has fewer
# capture flops than read-data bits in use, or when they are clocked apart.

proc ::macro_leaf_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master] && $depth < 4} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        set found [concat $found [::macro_leaf_flops [$out getNet] [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set clock_net [[$inst findITerm A_CLK] getNet]
  set flops {}
  set bits 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} { continue }
    incr bits
    set flops [concat $flops [::macro_leaf_flops [$iterm getNet] 0]]
  }
  # handles sort by their address, which changes from run to run, so the
  # flops are ordered by name
  set by_name {}
  foreach flop $flops {
    dict set by_name [$flop getName] $flop
  }
  set flops [lmap flop_name [lsort [dict keys $by_name]] {dict get $by_name $flop_name}]
  if {[llength $flops] < $bits} {
    error "macro_clock_leaves: $name has $bits read-data bits in use and [llength $flops] capture flops"
  }
  set sinks [list [$inst findITerm A_CLK]]
  set xs 0
  set ys 0
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} {
      error "macro_clock_leaves: [$flop getName] is clocked by [[$clock_pin getNet] getName], $name by [$clock_net getName]"
    }
    lappend sinks $clock_pin
    set loc [$flop getLocation]
    incr xs [lindex $loc 0]
    incr ys [lindex $loc 1]
  }
  # the buffer stands at the mean of the flops, which lie in the macro's band;
  # it is made in the database, since instance names with escaped brackets
  # are not found by name
  set x [expr {$xs / [llength $flops]}]
  set y [expr {$ys / [llength $flops]}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$count]
  set leaf_net [odb::dbNet_create $block macro_clk_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $leaf_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set x [expr {double($x) / [$block getDbUnitsPerMicron]}]
  set y [expr {double($y) / [$block getDbUnitsPerMicron]}]
  puts "macro_clock_leaves: $name and [llength $flops] capture flops under macro_clkbuf_$count at ([format %.1f $x], [format %.1f $y])"
  incr count
}
# supplies of the new buffers
global_connect
if {$count == 0} {
  error "macro_clock_leaves: no macro found"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

# constraints as written, read again so that unmatched patterns show
utl::redirectStringBegin
read_sdc $::env(DCB_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {STA-\d+.*not found} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints, unclocked registers, inputs without delay, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fail [lindex $problem 0]
  puts "  [lrange $problem 1 10]"
}

# check_timing does not list an output without a delay
foreach port [all_outputs] {
  sta::redirect_string_begin
  report_checks -to $port -unconstrained -format end
  set report [sta::redirect_string_end]
  if {[regexp {\(output\)\s+INF} $report]} {
    fail "output [get_full_name $port] is unconstrained"
  }
}

# macros: fixed, inside the core, on the grid and clear of each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
if {$open > 0} {
  fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# Each sign-off mode reads its case analysis and then the level's SDC. This
# comes last, because the case analysis stays in the session.
foreach mode_file [lsort [glob [file dirname $::env(DCB_SDC)]/modes/*.sdc]] {
  set ::env(SIGNOFF_MODE) [file rootname [file tail $mode_file]]
  utl::redirectStringBegin
  read_sdc $mode_file
  read_sdc $::env(DCB_SDC)
  set messages [utl::redirectStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+.*not found} $line]} {
      fail "constraint of mode $::env(SIGNOFF_MODE) matches nothing: $line"
    }
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: clean"

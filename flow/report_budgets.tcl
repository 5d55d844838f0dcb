source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# top's share of the period at each partition pin group, slow corner
set groups {
  west {in_slot in0_* in1_*}
  reference {ref_*}
  buses {reg_sel reg_addr* reg_wdata* reg_wr reg_rd bist_active bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_cmp bist_clear}
  control {rst_n test_mode scan_en scan_in*}
  outputs {aln* rep_* reg_rdata* bist_fail* scan_out*}
}

proc path_lines {args} {
  sta::redirect_string_begin
  report_checks -path_delay max -fields {input_pin} -digits 3 {*}$args
  return [split [sta::redirect_string_end] "\n"]
}

foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set name [get_full_name $pin]
      # inputs: arrival at the partition pin
      if {$group ne "outputs"} {
        set lines [path_lines -to $pin]
        foreach line $lines {
          if {[regexp {^\s+[-\d.]+\s+([-\d.]+)\s+\S\s+(\S+)} $line -> time through] && $through eq $name} {
            if {$time > $worst} {
              set worst $time
              set worst_pin $name
            }
          }
        }
      } else {
        # outputs: from the partition pin to the top register, with its setup time
        set at_pin ""
        set arrival ""
        set setup 0.0
        foreach line [path_lines -through $pin] {
          if {[regexp {^\s+[-\d.]+\s+([-\d.]+)\s+\S\s+(\S+)} $line -> time through] && $through eq $name} {
            set at_pin $time
          }
          if {[regexp {^\s+([-\d.]+)\s+data arrival time} $line -> time]} {
            set arrival $time
          }
          if {[regexp {^\s+(-[\d.]+)\s+[-\d.]+\s+library setup time} $line -> time]} {
            set setup [expr {-$time}]
          }
        }
        if {$at_pin ne "" && $arrival ne ""} {
          set share [expr {$arrival - $at_pin + $setup}]
          if {$share > $worst} {
            set worst $share
            set worst_pin $name
          }
        }
      }
    }
    puts [format "budget %-8s %-10s %6.3f ns  %s" $instance $group $worst $worst_pin]
  }
}

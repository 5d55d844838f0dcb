# Timing view and abstract of the routed level, one corner a session
# (CORNERS holds one name). With several corners loaded, the fast view took
# the slow corner's clock-to-output and hid hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set view_mode $::env(VIEW_MODE)
if {$view_mode ni {func merged}} {
  error "write_view: VIEW_MODE is func or merged, not $view_mode"
}

# nominal extraction, once for all sessions of a level
# Sign-off sets every cut layer to the technology LEF's resistance before it
# extracts. The platform's setRC.tcl leaves a tenth of that in the database,
# and the extraction takes it for every via that the LEF does not define.
set nominal $::env(OBJECTS_DIR)/view_nominal.spef
if {![file exists $nominal]} {
  set file [open $::env(TECH_LEF)]
  set lef [regsub -all -line {#.*$} [read $file] ""]
  close $file
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "CUT"
        && [regexp "\\mLAYER\\s+$name\\s*\\n(.*?)\\n\\s*END\\s+$name\\M" $lef -> body]
        && [regexp {\mRESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $body -> ohms]} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal.partial
  file rename -force $nominal.partial $nominal
}

# corner's parasitics
# The kit's rules are nominal only. Sign-off scales their capacitance by
# 1.12 at the slow corner and 0.88 at the fast corner and leaves the
# resistance, and so do these views.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set file [open $nominal]
set text [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
  error "write_view: no capacitance unit in $nominal"
}
set spef $::env(OBJECTS_DIR)/view_$corner.spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
read_spef $spef

# The functional views of the hand-off read the func mode's file ahead of the
# level's SDC. The merged views leave test_mode and scan_en free, so that the
# top's shift and capture modes keep the partition's checks on its test pins,
# and the top's flow and sign-off read them.
set ::env(SIGNOFF_MODE) view
set ::clock_tree_built 1
if {$view_mode eq "func"} {
  source [file dirname $::env(DCB_SDC)]/modes/func.sdc
}
source $::env(DCB_SDC)

# read again, as sign-off does, because the port delays' arrival queries in
# the SDC fix each net's reduced model before its set_load
read_spef $spef
set_propagated_clock [all_clocks]

# the model holds the insertion delay, and the top's tree allows for it
set_clock_latency -source 0 [all_clocks]
set name $::env(DESIGN_NAME)_$corner
if {$view_mode eq "func"} {
  set name $::env(DESIGN_NAME)_func_$corner
}
write_timing_model -scene $corner -library_name $name $::env(RESULTS_DIR)/$name.lib
if {$corner eq "slow" && $view_mode eq "merged"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The block routes no signal above Metal5, and its TopMetal1 holds only the
  # supply straps, which are pins of the abstract. The obstruction over the
  # whole block on TopMetal1 goes, so that the top can route upright wires
  # over the partitions between the straps (the top's global routing
  # overflowed in the east column without them).
  if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
    set file [open $lef]
    set text [read $file]
    close $file
    set obstruction {    LAYER TopMetal1 ;\n     RECT  [0-9. ]+ ;\n}
    set pruned [regsub -all $obstruction [string range $text [string first "  OBS" $text] end] ""]
    if {$pruned eq [string range $text [string first "  OBS" $text] end]} {
      error "write_view: no TopMetal1 obstruction found in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file "[string range $text 0 [expr {[string first "  OBS" $text] - 1}]]$pruned"
    close $file
  }
}

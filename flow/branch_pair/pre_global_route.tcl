source [file join [file dirname [info script]] antennas.tcl]
source $::env(DCB_DETAIL_PLACE_HOOK)
detailed_placement
check_placement -verbose
global_connect

# targets that legalization left without a diode within 100 um
set ::antennas_reach_um 100
set ::antennas_count_only 1
source [file join [file dirname [info script]] antennas.tcl]
set ::antennas_count_only 0
puts "antennas: $added targets without a diode within 100 um after legalization"

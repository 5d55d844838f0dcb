# placed layout with the power grid hidden
read_db $::env(RESULTS_DIR)/3_place.odb
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -resolution [expr {[ord::dbu_to_microns [tcl::mathfunc::max [[[ord::get_db_block] getDieArea] dx] [[[ord::get_db_block] getDieArea] dy]]] / 1800.0}] $::env(IMAGE)
" false

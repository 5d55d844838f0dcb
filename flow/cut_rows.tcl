# rows stop short of every macro by the level's halo
cut_rows -halo_width_x [lindex $::env(ROW_HALO) 0] -halo_width_y [lindex $::env(ROW_HALO) 1]

# Put bit 0 of slot 0 on the south edge.
place_pin -pin_name {prim_in_data[0]} -layer M5 -location {20.0 0} -pin_size {0.024 0.4} -force_to_die_boundary

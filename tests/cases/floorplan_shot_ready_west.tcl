# fails: pin_sides
# shot_ready moved from the north edge to the west edge
place_pin -pin_name shot_ready -layer met3 -location {0 500} -pin_size {2.0 0.3} -force_to_die_boundary

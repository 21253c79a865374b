source flow/open.tcl
read_db $build/2_3_pins.odb

# rows stop 10 um short of every macro, and no row segment under 14 um is
# kept, since it could not hold a tap
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 14

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $build/2_4_taps.odb

source flow/open.tcl
read_db $build/2_4_taps.odb

add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# met1 rails, met4 straps over the cells, and met5 straps across the block as
# its pins, on a pattern laid from the 512x32 macros' lower edge
set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set large [lindex [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] 0]
set large_y [ord::dbu_to_microns [[[sta::sta_to_db_inst $large] getBBox] yMin]]
set met5_offset [expr {fmod($large_y + 17.53 - $core_y, 27.2)}]

define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 54.4 -offset $met5_offset
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# the turned srams bring their supply out on horizontal met4 bars at both short
# ends, vssd1 outermost and 3.4 um from vccd1, which only a met5 strap lying on
# the bar can reach: each pair gets its own two straps across the block, which
# the met4 straps in the channels join to the grid. The unturned calibration
# grid's bars run north to south, and the block's met5 straps cross them.
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  dict set ends [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] + 2.23}] {vssd1 vccd1}
  dict set ends [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] - 5.63}] {vccd1 vssd1}
}
dict for {centre nets} $ends {
  add_pdn_stripe -grid block -layer met5 -width 1.6 -spacing 1.8 -nets $nets \
    -offset [expr {$centre - $core_y}] -pitch 54.4 -number_of_straps 1
}

define_pdn_grid -name sram -voltage_domains CORE -macro -halo {10 10 10 10} -grid_over_boundary \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_supplies
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

write_db $build/2_5_pdn.odb

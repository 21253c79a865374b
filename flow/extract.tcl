source flow/open.tcl
read_db $build/5_2_route.odb

# the kit's cut resistances, as in the final stage, so that the repair stage
# times what sign-off times
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner deck} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$deck.calibre
  write_spef $build/5_2_route_$corner.spef
}

source flow/open.tcl
read_db $build/$::env(STAGE_FROM).odb
source flow/repair.tcl

# the met4 blockages along the turned macros' faces only guide the router,
# and the stream would carry them as a layer of their own
set block [ord::get_db_block]
set faces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend faces [$inst getBBox]
  }
}
set removed 0
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  if {[[$box getTechLayer] getName] ne "met4"} continue
  foreach face $faces {
    if {[$box xMin] >= [$face xMin] && [$box xMax] <= [$face xMax] && [$box yMin] >= [$face yMin] && [$box yMax] <= [$face yMax]} {
      odb::dbObstruction_destroy $blockage
      incr removed
      break
    }
  }
}
puts "$removed routing blockages removed"

# filler cells close the wells between the placed cells, and metal fill goes
# around every wire, pin and macro obstruction
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
global_connect

# the database and the DEF are written before extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# The platform's technology LEF gives via3 and via4 about a ninth and a
# sixty-fifth of the kit's resistance per cut. The kit's values are set here,
# after the database is written, so that extraction matches sign-off's.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one spef per corner from the kit's rules: maximum rc at ss, nominal at tt,
# minimum at ff
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner deck} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$deck.calibre
  write_spef $build/6_final_$corner.spef
}

# The end of the trim stage and of each of its slew rounds, sourced once the
# edits are legalized and their nets routed globally: detailed routing,
# antenna repair, fill, the stage's database, and its extraction, by which the
# next slew round and the final stage time it. The reports of the routing
# take the name in report_name.

# A route on the routed design can stop on a pin of an untouched net that
# finds no access point (DRT-1231). That net loses its wire too, is routed
# globally, and the route starts again.
proc route_eco {args} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -variable text [list detailed_route {*}$args]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "[$net getName] routed again for $pin"
    }
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::build/reports/congestion_${::report_name}.rpt
  }
  error "detailed routing stopped on pin access $attempt times"
}

file mkdir $build/reports
set route_args [list -output_drc $build/reports/${report_name}_drc.rpt -output_maze $build/reports/${report_name}_maze.log \
  -or_seed 7 -verbose 1 -droute_end_iter 32]
route_eco {*}$route_args

# antenna repair as in the mend stage, one iteration a round
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  set stopped [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 0} message]
  if {$stopped} {
    puts "antenna repair stopped: $message"
  }
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_${report_name}.rpt
  route_eco {*}$route_args
  if {$stopped} {
    break
  }
}
check_antennas -report_file $build/reports/${report_name}_antennas.log
if {![design_is_routed]} {
  error "nets are left unrouted"
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
write_db $build/$stage.odb

# timed on its own extraction, with the kit's cut resistances
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner deck} {slow max typical nom fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$deck.calibre
  write_spef $build/${stage}_$corner.spef
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${stage}_$corner.spef
}
report_closure after
report_check_types -max_slew -max_capacitance -violators -max_count 5
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3

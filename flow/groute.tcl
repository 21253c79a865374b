source flow/open.tcl
read_db $build/4_1_cts.odb

# Yosys refuses a netlist in which a net and an instance share a name, so such
# nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "$renamed nets renamed"

source flow/repair.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]

# signals stay on met1 to met4, under the top's met5. The lower layers lose
# most capacity to cell pins and rails, so they carry the largest adjustment.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4

# overflow is left in place for the report and the congestion map, and the
# routing stage refuses to start while any remains
file mkdir $build/reports
file delete -force $build/reports/congestion_final.rpt
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair on global route parasitics
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
global_route -start_incremental
join_regions
pad_tie_cells
detailed_placement -max_displacement {600 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -match_cell_footprint
global_route -start_incremental
join_regions
pad_tie_cells
detailed_placement -max_displacement {600 400}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_final.rpt

# Once placement is final the regions only keep the legalizer from placing
# cells that join no group inside them, and antenna repair's diodes join none:
# with the regions in place its legalization failed (DPL-0036). They are
# released here, before the antenna repair that follows detailed routing.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Antennas are repaired on the global route (five iterations at 30%), so that
# detailed routing connects the diodes in its first pass instead of a round of
# its own per repair. Over overflow the repair's incremental route stopped
# (GRT-0232) with its diodes placed and no global route left, so the design is
# then routed globally again. The routing stage's rounds after detailed
# routing repair what is left.
if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30} message]} {
  puts "antenna repair on the global route stopped: $message"
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_antenna.rpt
}
check_placement -verbose
check_antennas -report_file $build/reports/groute_antennas.log

global_connect
check_constraints
write_db $build/5_1_groute.odb

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

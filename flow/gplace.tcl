source flow/open.tcl
read_db $build/2_6_scan.odb
read_constraints constraints/shrew_sbc_flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the seam tracker's loop is kept compact in a region over the calibration grid,
# from the macro halo to the north edge, of 100,000 um2 or as much more as keeps
# its own cells at 45%: repair and the scan enable tree add about a fifth, and
# the region must stay below 60%
set members {}
set tracker_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])u_tracker[./]} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set tracker_area [expr {$tracker_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {[llength $members] == 0} {
  error "no cells of u_tracker"
}
set region_area [expr {max(100000.0, $tracker_area / 0.45)}]

set calib [[sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" u_calib*]] getBBox]
set core [$block getCoreArea]
set centre [expr {([$calib xMin] + [$calib xMax]) / 2}]
set bottom [expr {[$calib yMax] + 10 * $dbu}]
set half_width [expr {round($region_area / 2 * $dbu * $dbu / ([$core yMax] - $bottom))}]
set region [odb::dbRegion_create $block tracker]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] $bottom [expr {$centre + $half_width}] [$core yMax]
set group [odb::dbGroup_create $region tracker]
foreach inst $members {
  $group addInst $inst
}
puts [format "tracker: %d cells, %.0f um2 in a region of %.0f x %.0f um" [llength $members] $tracker_area \
  [expr {2.0 * $half_width / $dbu}] [expr {double([$core yMax] - $bottom) / $dbu}]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build/3_1_gplace.odb

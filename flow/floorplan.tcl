source flow/open.tcl
read_db $build/synth/1_synth.odb
read_constraints constraints/shrew_sbc_flow.sdc
check_constraints

# core from every instance, macros included, at 45%, 4.5 times as wide as high
initialize_floorplan -site unithd -utilization 45 -aspect_ratio [expr {1.0 / 4.5}] -core_space 10
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
puts "core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] um"

write_db $build/2_1_floorplan.odb

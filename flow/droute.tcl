source flow/open.tcl
read_db $build/5_1_groute.odb
source flow/repair.tcl

# The sign-off build routes whatever overflow global routing leaves, so that
# the full report lists every remaining fault; the overflow stands in
# signoff/pending. ROUTE_WITH_OVERFLOW=0 stops the stage at any overflow.
set congestion $build/reports/congestion_final.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
  if {[info exists ::env(ROUTE_WITH_OVERFLOW)] && $::env(ROUTE_WITH_OVERFLOW) eq "0"} {
    error "global routing left overflow, listed in $congestion"
  }
  puts "routing with the overflow listed in $congestion"
}

# a trial run may also cut the router's search short
set iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}

file mkdir $build/reports
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/maze.log \
  -or_seed 7 -droute_end_iter $iterations -verbose 1]
detailed_route {*}$route_args

# a new diode costs another routing pass, so at most three rounds follow
# a repair that stops, as at global route on overflow, leaves the antennas
# for the sign-off report
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]} {
    puts "antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $build/reports/5_2_route_antennas.log

if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
write_db $build/5_2_route.odb

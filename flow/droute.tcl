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

# The router stops after 8 iterations, and one round after antenna repair
# after 2. On this floorplan's first full build the violations fell from
# 46,997 to 1,783 in the first eight iterations and then by about 100 an
# iteration (1,649 to 1,435 over iterations 9 to 11), at 5 to 14 minutes an
# iteration at 14 threads, in the overflowed middle of the strip; the 64
# iterations of the router's default and three antenna rounds of as many
# would have run for hours. The stage runs at 14 threads (flow/backend.mk).
# What remains stands in the sign-off report. A trial run may set other
# counts.
set iterations 8
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set antenna_iterations 2
if {[info exists ::env(ANTENNA_ROUTE_ITERATIONS)]} {
  set antenna_iterations $::env(ANTENNA_ROUTE_ITERATIONS)
}

file mkdir $build/reports
set route_args [list -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/reports/maze.log \
  -or_seed 7 -verbose 1]
detailed_route {*}$route_args -droute_end_iter $iterations

# a new diode costs another routing pass, so one round follows; a repair
# that stops, as at global route on overflow, leaves the antennas for the
# sign-off report
for {set round 0} {$round < 1 && [check_antennas]} {incr round} {
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]} {
    puts "antenna repair stopped: $message"
    break
  }
  detailed_route {*}$route_args -droute_end_iter $antenna_iterations
}
check_antennas -report_file $build/reports/5_2_route_antennas.log

if {![design_is_routed]} {
  error "nets are left unrouted"
}
global_connect
write_db $build/5_2_route.odb

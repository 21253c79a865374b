# the clock branches are trimmed on their routed arrivals, and the repair
# then times the trimmed tree
source flow/clock_balance.tcl
report_closure balanced

# the tracker loop's gates sized to its routed reserve (runs/loop_sizing.rst)
source flow/loop_repair.tcl

# Routed nets carry about 0.21 fF/um over a length 1.18 times their pins'
# half-perimeter, where the platform estimates 0.17 fF/um (runs/loop_sizing.rst),
# so the nets that this round touches are estimated at 0.23 fF/um.
set_wire_rc -signal -resistance 8.929e-4 -capacitance 2.3e-4

# A driver whose own pin is over its slew or load limit in the extraction gets
# a buf_8 beside it, which takes the net's load, since the repair estimates
# the net from its placement and would find it within the limit (a macro
# output at 29.9 fF for 27.6 drove 113 um of wire). Clock nets keep their tree.
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
set over [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 && $over eq ""} {
  error "no pin read from the slew and load report"
}
set split {}
set buffered 0
foreach {line name} $over {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {$pin eq ""} {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]"]
  }
  if {$pin eq ""} {
    if {[get_ports -quiet $name] ne "" || [get_ports -quiet $escaped] ne ""} continue
    error "slew and load report names $name, which is not a pin"
  }
  if {[get_property $pin direction] ne "output"} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" || [lsearch -exact $split [$net getName]] >= 0} continue
  lappend split [$net getName]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects $pin] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name driver_buffer_$buffered -net_name driver_net_$buffered
  incr buffered
}
puts "$buffered buffers beside drivers over their slew or load limit"

# The round routes a few hundred nets, so detailed routing and the antenna
# rounds run up to 32 iterations, where the first round stops at eight
# iterations over the first global route's overflow. With eight, the routing
# after an access retry (DRT-1231) stopped at 17 shorts.
set ::env(ROUTE_ITERATIONS) 32
set ::env(ANTENNA_ROUTE_ITERATIONS) 32

# No buffer is removed and no gate cloned, since either gives a new net whose
# detour the estimate misses, and setup keeps a margin through the hold repair.
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -match_cell_footprint -skip_buffer_removal -skip_gate_cloning
set hold_setup_margin 0.1

# A slew round of the trim stage, in a session of its own, since extraction
# rewrites the wires that it reads: the stage's database, timed on its latest
# extraction, gives a route repeater to every signal net with a load pin
# within the margin of the slew limit at ss, by the rule of the mend and trim
# stages (flow/route_repeater.tcl); the repeaters are legalized with every
# other cell locked, their nets are routed, and the stage's database and
# extraction are written again. A round that finds no such net, or the check
# round after the last, writes nothing. Each round writes one line to
# reports/5_7_trim_slew.txt: the nets within the margin, the pins over the
# limit and the repeaters placed, which flow/backend.mk reads.
source flow/open.tcl
set stage 5_7_trim
set slew_round $::env(SLEW_ROUND)
set treat $::env(SLEW_TREAT)
read_db $build/$stage.odb
source flow/repair.tcl
source flow/route_repeater.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc report_closure {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s setup %.3f hold %.3f" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts "$label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

remove_fillers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${stage}_$corner.spef
}
report_closure "round $slew_round before"

set slew_margin 0.05
set nets [slew_nets $slew_margin]
set over [sta::max_slew_violation_count]
puts "round $slew_round: [llength $nets] nets within $slew_margin ns of the slew limit at ss, $over pins over the limit"
proc record {nets over repeaters} {
  set file [open $::build/reports/${::stage}_slew.txt w]
  puts $file "$nets $over $repeaters"
  close $file
}
if {![llength $nets] || !$treat} {
  record [llength $nets] $over 0
  exit
}

set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental -allow_congestion

set placed [dict create]
foreach name $nets {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "$name has no routed wire"
  }
  set repeater [place_repeater $net sky130_fd_sc_hd__buf_12 slew_repeater_${slew_round}_[dict size $placed]]
  if {$repeater eq ""} continue
  dict set placed [$repeater getName] 1
}
puts "round $slew_round: [dict size $placed] route repeaters"
if {![dict size $placed]} {
  record [llength $nets] $over 0
  exit
}

# only the repeaters move: off a macro's halo as in the mend stage, into the
# group of a region that they stand in, and to legal sites
join_regions
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_macros
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name [dict keys $placed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental -allow_congestion

set report_name ${stage}_slew_$slew_round
source flow/route_finish.tcl
record [llength $nets] $over [dict size $placed]

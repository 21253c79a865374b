source flow/open.tcl
read_db $build/5_6_mend.odb
source flow/repair.tcl
set stage 5_7_trim
set from 5_6_mend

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

# timed on the mend stage's extraction
remove_fillers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
report_closure before

# Load pins over the slew limit at ss, less a margin of 0.05 ns as in the mend
# stage, on the mend stage's extraction: their nets get route repeaters after
# the sizing and clock steps (flow/route_repeater.tcl). The mend stage chose
# its repeaters on the third round's extraction, and its own routing can lead
# a net round a macro further than before. The stage's slew rounds
# (flow/slew_round.tcl) then do the same on the stage's own extraction.
source flow/route_repeater.tcl
set slew_repeat [slew_nets 0.05]
puts "[llength $slew_repeat] nets over the slew limit less the margin"

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc load_pins {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

# A run of buffers of fan-out one on a path that misses setup at ss, whose
# cells and whose driver and load lie within a small box, buffers nothing:
# repair strings such runs on side paths, and each buffer adds its own delay
# (five in the merge added 1.1 ns on the build of 2850f8a). The run comes out
# when, at every corner, the worst hold path through its load still keeps the
# hold floor without the run's delay on that path.
set run_span 100
set hold_floor 0.05
set candidates [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 5 -slack_max 0] {
  set points [get_property $path points]
  set run {}
  set start_arrival 0
  set last [expr {[llength $points] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {!$output && $index < $last} continue

    # a run ends at the input pin ahead of the next output, or at the endpoint
    set db_pin [sta::sta_to_db_pin $pin]
    set buffered 0
    if {$output && $db_pin ne "NULL" && [is_buffer [$db_pin getInst]]} {
      set net [$db_pin getNet]
      set buffered [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0
        && [llength [load_pins $net]] == 1}]
    }
    if {$buffered} {
      if {![llength $run]} {
        set start_arrival [get_property [lindex $points [expr {$index - 1}]] arrival]
      }
      lappend run [[$db_pin getInst] getName]
      continue
    }
    if {[llength $run] && ![dict exists $candidates [lindex $run 0]]} {
      set load [lindex $points [expr {$output ? $index - 1 : $index}]]
      set delay [expr {[get_property $load arrival] - $start_arrival}]
      dict set candidates [lindex $run 0] [list $run [get_property $load pin] $delay]
    }
    set run {}
  }
}

# the hold paths are searched after the walk over the setup paths' points,
# which the search leaves stale
proc hold_after {first load} {
  set worst 1e9
  foreach scene {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $scene -through $load -group_path_count 1] 0]
    if {$path eq ""} continue
    set start ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$start eq "" && [get_full_name $pin] eq "$first/A"} {
        set start [get_property $point arrival]
      }
      if {$pin eq $load} {
        set end [get_property $point arrival]
      }
    }
    if {$start eq ""} {
      error "the hold path through [get_full_name $load] at $scene does not pass $first"
    }
    set worst [expr {min($worst, [get_property $path slack] - ($end - $start))}]
  }
  return $worst
}
set runs {}
dict for {first candidate} $candidates {
  lassign $candidate run load delay
  set boxes {}
  set driver [[[[$block findInst $first] findITerm A] getNet] getFirstOutput]
  set load_pin [sta::sta_to_db_pin $load]
  foreach inst [concat [lmap name $run {$block findInst $name}] [list [$load_pin getInst]] \
      [expr {$driver eq "NULL" ? [list] : [list [$driver getInst]]}]] {
    lassign [$inst getLocation] x y
    lappend boxes $x $y
  }
  set xs [lmap {x y} $boxes {set x}]
  set ys [lmap {x y} $boxes {set y}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  set hold [hold_after $first $load]
  set verdict "comes out"
  if {$driver eq "NULL"} {
    set verdict "stays, driven from a port"
  } elseif {$span > $run_span} {
    set verdict "stays, span too large"
  } elseif {$hold < $hold_floor} {
    set verdict "stays, hold too short"
  } else {
    lappend runs [list $run $load_pin]
  }
  puts [format "%s to %s: %d buffers, %.3f ns at ss, span %.1f um, hold %.3f ns without it, %s" \
    $first [get_full_name $load] [llength $run] $delay $span $hold $verdict]
}
# On the build of d207053 no run came out, since the one failing path left
# after the mend stage (scan_out[7], an output that sign-off times only in
# shift mode) runs through buffers spread over 3.3 mm, and the stage goes on
# to its sizing and clock steps.
if {![llength $runs]} {
  puts "no run of buffers comes out"
}

# the global router follows the edits, with the routing stage's layer
# adjustments
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental -allow_congestion
set removed 0
foreach entry $runs {
  lassign $entry run load_pin
  set input [[[$block findInst [lindex $run 0]] findITerm A] getNet]
  set nets [lmap name $run {output_net [$block findInst $name]}]
  $load_pin disconnect
  foreach name $run {
    odb::dbInst_destroy [$block findInst $name]
    incr removed
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  $load_pin connect $input
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}
puts "$removed buffers removed from [llength $runs] runs"

# timed again without the runs: the nets that changed take placement
# estimates until the stage's own extraction, the others keep the mend
# stage's
proc retime {} {
  read_constraints constraints/shrew_sbc_flow.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::build/${::from}_$corner.spef
  }
}
estimate_parasitics -placement
retime
report_closure trimmed

# An endpoint still short of the target has the gates of its worst path grown
# one size at a time, as in the mend stage, keeping the step that gains most
# at the endpoint without losing total negative slack or the hold margin at
# ff. A grown cell is legalized with every other cell locked, and its nets are
# routed again.
proc larger_cell {cell} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $cell -> function size]} {
    return ""
  }
  foreach next {2 4 6 8 12 16} {
    if {$next > $size && [[ord::get_db] findMaster ${function}_$next] ne "NULL"} {
      return ${function}_$next
    }
  }
  return ""
}
proc fast_hold {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
}
set size_target 0.05
set stuck [dict create]
set grown [dict create]
for {set step 0} {$step < 80} {incr step} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $size_target] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set endpoint [get_property $path endpoint]
  set end_name [get_full_name $endpoint]
  set slack [get_property $path slack]
  set gates [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set gates [$inst getName] [get_cells -of_objects $pin]
  }
  set total [sta::total_negative_slack -scene slow -max]
  set hold [fast_hold]
  set best ""
  set best_slack [get_property $endpoint slack_max]
  dict for {name cell} $gates {
    set master [get_property $cell ref_name]
    set larger [larger_cell $master]
    if {$larger eq ""} continue
    replace_cell $cell $larger
    set trial [get_property $endpoint slack_max]
    set trial_total [sta::total_negative_slack -scene slow -max]
    set trial_hold [fast_hold]
    replace_cell $cell $master
    if {$trial > $best_slack + 0.002 && $trial_total >= $total - 0.001 && $trial_hold >= min($hold, $hold_floor)} {
      set best [list $name $cell $master $larger]
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    dict set stuck $end_name 1
    continue
  }
  lassign $best name cell master larger
  replace_cell $cell $larger
  if {![dict exists $grown $name]} {
    dict set grown $name $master
  }
  puts [format "sizing %d: %s %s to %s, %s from %.3f to %.3f ns" $step $name $master $larger $end_name $slack $best_slack]
}
puts "[dict size $grown] gates grown, [dict size $stuck] endpoints left short of $size_target ns"
report_closure sized

# The tracker loop's gates are sized again to the loop's reserve with the
# second round's step (flow/loop_repair.tcl), here on the mend stage's
# extraction, after which only the resized cells' nets are routed again. On
# the build of d207053 the second round sized the loop to 1.286 ns, and the
# rest of that round's repair and routing left it at 0.892 ns on the final
# extraction (make check-targets).
source flow/loop_repair.tcl
dict for {name cell} $loop_sized {
  if {![dict exists $grown $name]} {
    dict set grown $name $cell
  }
}
report_closure looped

# A register still short of the target takes its clock later through a clock
# buffer of its own, as in the mend stage: the smallest of the list that
# brings it within the target, as long as its own paths keep the target, every
# input keeps the hold floor and its clock stays inside the tree's window at
# ss and ff, so that neither insertion nor skew grows.
source flow/clock_window.tcl
set skew_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
estimate_parasitics -placement
retime
measure_window
set late {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $size_target] {
  set register [get_cells -of_objects [get_property $path endpoint]]
  if {[llength $register] == 1 && [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"] ne ""} {
    lappend late [get_full_name $register]
  }
}
set skewed 0
foreach name [lsort -unique $late] {
  set register [get_cells [string map {[ \\[ ] \\]} $name]]
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
  lassign [register_slacks $register] setup hold out
  set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $clock_pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name trim_skew_$skewed -net_name trim_skew_net_$skewed
  # insert_buffer numbers the name that it is given, so the buffer is found
  # as the clock pin's driver; remove_buffers strips every buffer when its
  # argument matches nothing
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne [lindex $skew_cells 0]} {
    error "no clock buffer inserted at $name"
  }
  set best ""
  set best_setup $setup
  foreach cell $skew_cells {
    replace_cell $buffer $cell
    lassign [register_slacks $register] trial_setup trial_hold trial_out
    if {$trial_hold < $hold_floor || $trial_out < $size_target || ![inside_window $clock_pin]} break
    if {$trial_setup > $best_setup} {
      set best $cell
      set best_setup $trial_setup
    }
    if {$trial_setup >= $size_target} break
  }
  if {$best eq ""} {
    remove_buffers $buffer
    puts [format "%s: setup %.3f ns, hold %.3f ns, own paths %.3f ns, left" $name $setup $hold $out]
    continue
  }
  replace_cell $buffer $best
  lassign [register_slacks $register] trial_setup trial_hold trial_out
  puts [format "%s: setup %.3f to %.3f ns, hold %.3f to %.3f ns, own paths %.3f to %.3f ns, behind %s" \
    $name $setup $trial_setup $hold $trial_hold $out $trial_out $best]
  dict set grown [get_full_name $buffer] $best
  incr skewed
}
puts "$skewed registers take their clock later"
report_closure skewed

# the route repeaters, legalized and routed with the grown cells; a net that
# lost its wire to an earlier step is left, with a line in the log
set repeaters 0
set new_repeaters [dict create]
foreach name $slew_repeat {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "$name: no routed wire left, no repeater"
    continue
  }
  set repeater [place_repeater $net sky130_fd_sc_hd__buf_12 trim_repeater_$repeaters]
  if {$repeater eq ""} continue
  dict set grown [$repeater getName] sky130_fd_sc_hd__buf_12
  dict set new_repeaters [$repeater getName] 1
  incr repeaters
}
puts "$repeaters route repeaters"

# a repeater on a wire round a macro goes to the nearest edge of the macro's
# halo, as the mend stage's do, and no other cell moves
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_repeaters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
move_off_macros
foreach inst $held {
  $inst setPlacementStatus PLACED
}

join_regions
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $grown [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name [dict keys $grown] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental -allow_congestion

# routed, saved and extracted as each slew round is
set report_name $stage
source flow/route_finish.tcl

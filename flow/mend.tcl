source flow/open.tcl
read_db $build/5_5_size.odb
source flow/repair.tcl
set stage 5_6_mend
set from 5_5_size

proc report_closure {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s setup %.3f hold %.3f" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts "$label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# timed on the third round's extraction, as the repair stages are
remove_fillers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
report_closure before

# the timer's worst slack is stale after a buffer is removed until the
# constraints and parasitics are read again
proc retime {} {
  read_constraints constraints/shrew_sbc_flow.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::build/${::from}_$corner.spef
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# routed wire as segments between points, with branches split at the points
# of other segments that lie on them
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $point
      if {$last ne "" && $last ne $point} {
        lappend segments [concat $last $point]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
      if {$last ne ""} {
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  set nodes [lsort -unique [concat {*}[lmap segment $segments {list [lrange $segment 0 1] [lrange $segment 2 3]}]]]
  set split {}
  set touch 500
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set inner {}
    foreach node $nodes {
      lassign $node x y
      if {$x1 == $x2 && abs($x - $x1) <= $touch && $y > min($y1, $y2) && $y < max($y1, $y2)} {
        lappend inner [list [expr {abs($y - $y1)}] $x1 $y]
        if {$x != $x1} {
          lappend split [list $x $y $x1 $y]
        }
      } elseif {$y1 == $y2 && abs($y - $y1) <= $touch && $x > min($x1, $x2) && $x < max($x1, $x2)} {
        lappend inner [list [expr {abs($x - $x1)}] $x $y1]
        if {$y != $y1} {
          lappend split [list $x $y $x $y1]
        }
      }
    }
    set start [list $x1 $y1]
    foreach node [lsort -real -index 0 $inner] {
      lappend split [concat $start [lrange $node 1 2]]
      set start [lrange $node 1 2]
    }
    lappend split [concat $start $x2 $y2]
  }
  return $split
}

proc nearest_node {graph x y} {
  set best ""
  set best_distance 0
  dict for {node edges} $graph {
    lassign $node nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# useful skew within the tree as built
set skew_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
set skew_target 0.05
set hold_floor 0.05

proc register_slacks {register} {
  set setup 1e9
  set hold 1e9
  set out 1e9
  foreach pin [get_pins -of_objects $register] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      set out [expr {min($out, [get_property $pin slack_max])}]
    } elseif {$port ni {CLK GATE}} {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  return [list $setup $hold $out]
}

# a delayed register stays inside the tree's window at ss and ff, so that
# neither insertion nor skew grows
proc clock_arrival {pin scene} {
  tee -quiet -variable text [list sta::report_arrival_wrt_clks $pin [sta::find_scene $scene] 0 4]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}
set latest [dict create]
set earliest [dict create]
foreach scene {slow fast} {
  tee -quiet -variable text [list report_clock_latency -clocks core_clk -scenes $scene -digits 4]
  set rise [lindex [split [lindex [regexp -inline {rise -> rise.*?skew} $text] 0] \n] end-1]
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> early late]} {
    error "no rise latency in the core_clk latency report at $scene"
  }
  dict set latest $scene $late
  dict set earliest $scene $early
}
proc inside_window {pin} {
  foreach scene {slow fast} {
    if {[clock_arrival $pin $scene] > [dict get $::latest $scene]} {
      return 0
    }
  }
  return 1
}

# A register that launches a path that still misses can take its clock
# earlier when a balance buffer stands above it: the buffer comes out if every
# register below it keeps the setup target at its inputs and the hold margin
# on its own paths, counted at the buffer's delay in each scene, and stays
# above the earliest sink at ss and ff.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set sink_pins [dict create]
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set sink_pins [sta::sta_to_db_pin $pin] $pin
}
proc pad_sinks {pad} {
  set sinks {}
  set nets [list [output_net $pad]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $::sink_pins $iterm]} {
          lappend sinks [dict get $::sink_pins $iterm]
        } elseif {[set output [output_net [$iterm getInst]]] ne "NULL"} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $sinks
}
proc own_hold {register scene} {
  set hold 1e9
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -through $pin] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return $hold
}

set advanced 0
set tried [dict create]
for {set round 0} {$round < 20} {incr round} {
  set pads {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
    set start [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$start eq "NULL" || [set clock_pin [[$start getInst] findITerm CLK]] eq "NULL"} continue
    set net [$clock_pin getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(clock_pad|clock_trim)} [$inst getName]]} {
        if {![dict exists $tried [$inst getName]]} {
          lappend pads [$inst getName]
        }
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set pads [lsort -unique $pads]
  if {![llength $pads]} break
  set pad [lindex $pads 0]
  dict set tried $pad 1
  set step [dict create]
  foreach scene {slow typical fast} {
    dict set step $scene [expr {[clock_arrival [get_pins $pad/X] $scene] - [clock_arrival [get_pins $pad/A] $scene]}]
  }
  set sinks [pad_sinks [$block findInst $pad]]
  set reason ""
  foreach pin $sinks {
    set register [get_cells -of_objects $pin]
    foreach scene {slow fast} {
      if {[clock_arrival $pin $scene] - [dict get $step $scene] < [dict get $earliest $scene]} {
        set reason "[get_full_name $pin] would go below the earliest sink at $scene"
      }
    }
    if {[lindex [register_slacks $register] 0] < [dict get $step slow] + $skew_target} {
      set reason "[get_full_name $register] would miss setup"
    }
    foreach scene {slow typical fast} {
      if {[own_hold $register $scene] < [dict get $step $scene] + $hold_floor} {
        set reason "[get_full_name $register] would miss hold at $scene"
      }
    }
    if {$reason ne ""} break
  }
  if {$reason ne ""} {
    puts "$pad stays, since $reason"
    continue
  }
  set pad_nets {}
  foreach iterm [[$block findInst $pad] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pad_nets [[$iterm getNet] getName]
    }
  }
  set count [llength [$block getInsts]]
  remove_buffers [get_cells $pad]
  if {[llength [$block getInsts]] != $count - 1} {
    error "removing $pad took [expr {$count - [llength [$block getInsts]]}] cells"
  }
  foreach name $pad_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  retime
  puts [format "%s comes out ahead of %d sinks, %.3f ns earlier at ss" $pad [llength $sinks] [dict get $step slow]]
  incr advanced
}
puts "$advanced balance buffers come out"
report_closure advanced

# Registers that still miss setup take their clock later through a clock
# buffer of their own, the smallest of the list below that brings them within
# the target, as long as their own paths keep that target and every input keeps
# its hold margin at every corner. Each is judged on the extraction, with only
# the new clock net, a few um long, left without parasitics.
set skewed 0
set seen [dict create]
set changed [dict create]
set late {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
  lappend late [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach name $late {
  set register [get_cells [string map {[ \\[ ] \\]} $name]]
  if {[dict exists $seen $name] || [[[sta::sta_to_db_inst $register] getMaster] isBlock]
      || [get_pins -quiet $name/CLK] eq ""} continue
  dict set seen $name 1
  lassign [register_slacks $register] setup hold out
  set clock_pin [get_pins $name/CLK]
  lassign [[sta::sta_to_db_inst $register] getLocation] x y
  insert_buffer -buffer_cell [lindex $skew_cells 0] -load_pins $clock_pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name clock_skew_$skewed -net_name clock_skew_net_$skewed
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  set best ""
  set best_setup $setup
  foreach cell $skew_cells {
    replace_cell $buffer $cell
    lassign [register_slacks $register] trial_setup trial_hold trial_out
    if {$trial_hold < $hold_floor || $trial_out < $skew_target || ![inside_window $clock_pin]} break
    if {$trial_setup > $best_setup} {
      set best $cell
      set best_setup $trial_setup
    }
    if {$trial_setup >= $skew_target} break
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
  dict set changed [get_full_name $buffer] 1
  incr skewed
}
retime
puts "$skewed registers take their clock later"
puts [format "core_clk latest %.3f ns at ss, %.3f ns at ff" [dict get $latest slow] [dict get $latest fast]]
report_closure skewed

# The load pins of nets that detailed routing leads round the queue macros,
# at up to twice their half-perimeter, are over the slew limit behind buf_16
# drivers, and the same wires carry the worst setup paths. Each such net gets
# a repeater at half the routed length from its driver to its farthest load,
# which drives the loads beyond that point, so the route through the same
# channel is cut in two.
# Pins over 0.7 ns are taken, as in the third round, since a pin below the
# limit in the third round's extraction (wire6947/A) went over it once its
# neighbours were routed again.
set slew_margin 0.05

# a macro pin's bus bit is found only without escaped brackets
proc sta_pin {name} {
  set name [string map {\\ ""} $name]
  foreach pattern [list [string map {[ \\[ ] \\]} $name] "[string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]"] {
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 1 && [string map {\\ ""} [[sta::sta_to_db_pin $pin] getName]] eq $name} {
      return $pin
    }
  }
  error "$name is not a pin"
}

tee -quiet -variable text {report_check_types -max_slew -max_count 500 -scenes slow}
set repeat [dict create]
foreach {line name slack} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
  if {$slack >= $slew_margin} continue
  set pin [sta_pin $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"
      || [[[$driver getInst] getMaster] isBlock]} continue
  dict set repeat [$net getName] slew
}
set long_wire 1000
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [set db_pin [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $repeat [$net getName]]} continue
    set length 0
    foreach segment [wire_segments $net] {
      lassign $segment x1 y1 x2 y2
      set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    if {$length > $long_wire * $units} {
      dict set repeat [$net getName] setup
    }
  }
}

set repeater_cell sky130_fd_sc_hd__buf_12
set repeaters 0
dict for {name reason} $repeat {
  set net [$block findNet $name]
  set graph [dict create]
  foreach segment [wire_segments $net] {
    lassign $segment x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend graph [list $x1 $y1] [list $x2 $y2 $length]
    dict lappend graph [list $x2 $y2] [list $x1 $y1 $length]
  }
  if {![dict size $graph]} {
    error "$name has no routed wire"
  }

  # a pin joins the wire ends that reach its shape
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set pin [list $x $y]
    foreach node [dict keys $graph] {
      lassign $node nx ny
      set length [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$length <= 2 * $units && $node ne $pin} {
        dict lappend graph $pin [list $nx $ny $length]
        dict lappend graph $node [list $x $y $length]
      }
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  set source [nearest_node $graph $x $y]

  # distances along the wire from the driver
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  while {[llength $open]} {
    set open [lsort -command {apply {{a b} {expr {[dict get $::distance $a] < [dict get $::distance $b] ? -1 : 1}}}} $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $graph $node] {
      lassign $edge ex ey length
      set next [list $ex $ey]
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set previous $next $node
        lappend open $next
      }
    }
  }

  set loads {}
  set farthest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set node [nearest_node $graph $x $y]
    if {![dict exists $distance $node]} {
      error "[$iterm getName] is not reached by the wire of $name"
    }
    lappend loads [list $iterm $node]
    if {$farthest eq "" || [dict get $distance $node] > [dict get $distance $farthest]} {
      set farthest $node
    }
  }
  set half [expr {[dict get $distance $farthest] / 2.0}]

  # the edge of the farthest load's path that holds the halfway point
  set node $farthest
  while {[dict get $distance [dict get $previous $node]] > $half} {
    set node [dict get $previous $node]
  }
  set cut_from [dict get $previous $node]
  set cut_to $node
  lassign $cut_from x1 y1
  lassign $cut_to x2 y2
  set along [expr {($half - [dict get $distance $cut_from]) / max(1.0, [dict get $distance $cut_to] - [dict get $distance $cut_from])}]
  set x [expr {round($x1 + ($x2 - $x1) * $along)}]
  set y [expr {round($y1 + ($y2 - $y1) * $along)}]

  # loads whose path passes the cut
  set beyond {}
  foreach load $loads {
    lassign $load iterm node
    while {$node ne $source && $node ne $cut_to} {
      set node [dict get $previous $node]
    }
    if {$node eq $cut_to} {
      lappend beyond [sta_pin [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $repeater_cell -load_pins $beyond \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name route_repeater_$repeaters -net_name route_repeater_net_$repeaters
  set repeater [[[[sta::sta_to_db_pin [lindex $beyond 0]] getNet] getFirstOutput] getInst]
  puts [format "%s (%s): %s at (%.1f, %.1f) um, %.0f of %.0f um along the wire, %d of %d loads" $name $reason [$repeater getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {$half / $units}] [expr {2 * $half / $units}] \
    [llength $beyond] [llength $loads]]
  dict set changed [$repeater getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr repeaters
}
puts "$repeaters repeaters on routed nets"

# A tie cell that drives several write-mask pins of a queue macro lets the
# router join those pins with a met4 strap at the macro face, which breaks the
# antenna rule at the met3 pins under it (ratios 559.5 and 534.1 for 400 on two
# macros in the third round, and on another macro once its net was routed
# again). Every pin but the first of each such net gets a tie cell of its own
# beside it.
set ties 0
foreach net [$block getNets] {
  set macro_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  if {$macro_pins < 2} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *conb* [[[$driver getInst] getMaster] getName]]} continue
  set tie_master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins [list [$iterm getName] $iterm]
    }
  }
  foreach entry [lrange [lsort -index 0 $pins] 1 end] {
    set iterm [lindex $entry 1]
    set macro [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    set faces [list [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - 2 * $units}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + 2 * $units}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - 2 * $units}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + 2 * $units}]]]
    lassign [lindex [lsort -integer -index 0 $faces] 0] gap x y
    set tie [odb::dbInst_create $block $tie_master [file dirname [[$driver getInst] getName]]/pin_tie_$ties]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [file dirname [[$driver getInst] getName]]/pin_tie_net_$ties]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm $output] connect $tie_net
    dict set changed [$tie getName] 1
    puts "[$iterm getName] takes [$tie getName] at ([expr {double($x) / $units}], [expr {double($y) / $units}])"
    incr ties
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$ties tie cells beside write-mask pins"
if {!$repeaters && !$ties} {
  error "nothing to mend"
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "%s placed at (%.1f, %.1f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]

  # the clock leaf of a delayed register is routed again as well, since its
  # old wire does not reach the new clock buffer (an open in sign-off's
  # routing and lvs checks when only signal nets were taken)
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect

# the repair stages' routing, for the nets without wires
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_mend.rpt -verbose
# A route can stop on a pin of an untouched net that finds no access point
# (DRT-1231, u_apb/status[182] in every repair round). That net loses its wire
# too, is routed globally, and the route starts again from none of the
# attempt's wires.
proc route_eco {args} {
  set pending {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend pending $net
    }
  }
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -variable text [list detailed_route {*}$args]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error $message
    }
    foreach net $pending {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {line pin} $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend pending $net
      puts "[$net getName] routed again for $pin"
    }
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::build/reports/congestion_mend.rpt
  }
  error "detailed routing stopped on pin access $attempt times"
}

set route_args [list -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/reports/mend_maze.log \
  -or_seed 7 -verbose 1]
route_eco {*}$route_args -droute_end_iter 32

# One repair iteration per round, since the source is the detailed route, and
# no margin: with 30% the repair's own check found 414 nets where the router's
# found two, and routing the nets that it rerouted stalled at 1,493 violations.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  set stopped [catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 0} message]
  if {$stopped} {
    puts "antenna repair stopped: $message"
  }
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_mend.rpt
  route_eco {*}$route_args -droute_end_iter 32
  if {$stopped} {
    break
  }
}
check_antennas -report_file $build/reports/${stage}_antennas.log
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

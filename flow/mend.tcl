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
# the route repeater's procedures, and the pin lookup that the stage uses
source flow/route_repeater.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the cells that the stage adds or changes, which alone are placed again
set changed [dict create]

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

# A delayed register stays inside the tree's window at ss and ff, and a sink
# below a trimmed balance buffer stays above the earliest sink, so that
# neither insertion nor skew grows. The plan's clock tree targets are judged
# without the constraints' derates (make check-targets), so the window is
# measured without them. Every cell and net of the tree takes the same late
# derate, so a clock arrival timed with the derates is its nominal value times
# that derate: the ratio is measured here on a few sinks and must agree.
proc clock_arrival {pin scene} {
  tee -quiet -variable text [list sta::report_arrival_wrt_clks $pin [sta::find_scene $scene] 0 4]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}
set probes [lrange [all_registers -clock_pins -clock core_clk] 0 199]
set probes [lmap index {0 50 100 150 199} {lindex $probes $index}]
set latest [dict create]
set earliest [dict create]
set nominal [dict create]
unset_timing_derate
foreach scene {slow fast} {
  tee -quiet -variable text [list report_clock_latency -clocks core_clk -scenes $scene -digits 4]
  set rise [lindex [split [lindex [regexp -inline {rise -> rise.*?skew} $text] 0] \n] end-1]
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> early late]} {
    error "no rise latency in the core_clk latency report at $scene"
  }
  dict set latest $scene $late
  dict set earliest $scene $early
  foreach pin $probes {
    dict set nominal $scene [get_full_name $pin] [clock_arrival $pin $scene]
  }
}
retime
set late_derate [dict create]
foreach scene {slow fast} {
  set ratios [lmap pin $probes {expr {[clock_arrival $pin $scene] / [dict get $nominal $scene [get_full_name $pin]]}}]
  if {[tcl::mathfunc::max {*}$ratios] - [tcl::mathfunc::min {*}$ratios] > 2e-4 || [lindex $ratios 0] <= 1.0} {
    error "clock arrivals with and without derates do not keep one ratio at $scene: $ratios"
  }
  dict set late_derate $scene [lindex $ratios 0]
  puts [format "core_clk window without derates at %s: %.3f to %.3f ns, late derate %.4f" $scene \
    [dict get $earliest $scene] [dict get $latest $scene] [lindex $ratios 0]]
}
proc nominal_arrival {pin scene} {
  return [expr {[clock_arrival $pin $scene] / [dict get $::late_derate $scene]}]
}
proc inside_window {pin} {
  foreach scene {slow fast} {
    if {[nominal_arrival $pin $scene] > [dict get $::latest $scene]} {
      return 0
    }
  }
  return 1
}

# A register that launches a path that still misses can take its clock
# earlier when a balance buffer stands above it: the buffer comes out, or
# takes a faster clock buffer, by the largest step that keeps every sink below
# it above the earliest sink at ss and ff without derates, and only if every
# register below it keeps the setup target at its inputs and the hold margin
# on its own paths, counted at the step as timed with the derates in each
# scene.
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

# the pad's delay in each scene with the derates, and at ss and ff without
proc pad_delay {pad} {
  set delay [dict create]
  foreach scene {slow typical fast} {
    dict set delay $scene [expr {[clock_arrival [get_pins $pad/X] $scene] - [clock_arrival [get_pins $pad/A] $scene]}]
  }
  return $delay
}
set trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set advanced 0
set pad_removals {}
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
  set sinks [pad_sinks [$block findInst $pad]]

  # room below the lowest sink, without derates
  set room [dict create]
  foreach scene {slow fast} {
    set lowest [tcl::mathfunc::min {*}[lmap pin $sinks {nominal_arrival $pin $scene}]]
    dict set room $scene [expr {$lowest - [dict get $earliest $scene]}]
  }

  # each way to take the pad's delay down, as a step in each scene
  set master [[[$block findInst $pad] getMaster] getName]
  set before [pad_delay $pad]
  set options [list [list remove $before]]
  foreach cell $trim_cells {
    if {$cell eq $master} continue
    replace_cell [get_cells $pad] $cell
    set after [pad_delay $pad]
    lappend options [list $cell [dict map {scene delay} $before {expr {$delay - [dict get $after $scene]}}]]
  }
  replace_cell [get_cells $pad] $master
  set best ""
  foreach option $options {
    lassign $option way step
    set fits 1
    foreach scene {slow fast} {
      if {[dict get $step $scene] / [dict get $late_derate $scene] > [dict get $room $scene]} {
        set fits 0
      }
    }
    if {$fits && [dict get $step slow] > 0.01 && ($best eq "" || [dict get $step slow] > [dict get [lindex $best 1] slow])} {
      set best $option
    }
  }
  if {$best eq ""} {
    puts [format "%s stays, since no step keeps its sinks above the earliest (room %.3f ns at ss, %.3f ns at ff, delay %.3f ns at ss)" \
      $pad [dict get $room slow] [dict get $room fast] [dict get $before slow]]
    continue
  }
  lassign $best way step
  set reason ""
  foreach pin $sinks {
    set register [get_cells -of_objects $pin]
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
  if {$way eq "remove"} {
    # taken out with the enable trees below, in the database
    lappend pad_removals $pad
    set action "is to come out"
  } else {
    replace_cell [get_cells $pad] $way
    dict set changed $pad 1
    set action "takes $way"
  }
  retime
  puts [format "%s %s ahead of %d sinks, %.3f ns earlier at ss and %.3f ns at ff (room %.3f and %.3f ns without derates)" \
    $pad $action [llength $sinks] [dict get $step slow] [dict get $step fast] [dict get $room slow] [dict get $room fast]]
  incr advanced
}
puts "$advanced balance buffers come out or take a faster cell"

# after the trials of cells in place, insert_buffer stops on EST-0104
# (inconsistent parasitics state) until every net is estimated again; the
# extraction is then read again over the estimates
estimate_parasitics -placement
retime
report_closure advanced

# A register bank's enable that a failing path reaches through a run of four
# or more buffers, with 32 or more load pins inside 800 um of half-perimeter,
# is a fan-out that repair built as a chain: the skid registers' data enables
# in the router passed ten buffers from u_front/u_router/_2402_ to 218 pins
# within 541 by 153 um, 2.78 ns at ss. Its buffers come out, and a tree takes
# their place: the pins in groups of at most eight by halving the group along
# its longer side, a buffer at the centre of each group, and the same for the
# buffers of each level up to one at the top.
#
# Such trees are chosen here and built with the tie cells below, by edits in
# the database after the last step that consults the timer: the new nets have
# no parasitics until the stage's own extraction, and remove_buffers had
# stopped this stage on the chain's first buffer with EST-0104. The later
# steps leave alone the registers and nets of a chosen tree, whose gain is
# first timed on the stage's own extraction.
set tree_run 4
set tree_pins 32
set tree_span 800
set tree_cells {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_16}
proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}
proc buffer_tree {net} {
  set buffers {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lassign [buffer_tree [output_net $inst]] below_buffers below_pins
      lappend buffers $inst {*}$below_buffers
      lappend pins {*}$below_pins
    } else {
      lappend pins $iterm
    }
  }
  return [list $buffers $pins]
}
proc halve {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size] [halve [lrange $sorted $half end] $size]]
}
set roots [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
  set run 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [set db_pin [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    if {[is_buffer [$db_pin getInst]]} {
      if {!$run} {
        set root [$db_pin getNet]
      }
      incr run
      continue
    }
    if {$run >= $tree_run} {
      dict set roots [$root getName] $run
    }
    set run 0
  }
}
set trees {}
set planned_nets [dict create]
set planned_registers [dict create]
dict for {name run} $roots {
  set root [$block findNet $name]
  lassign [buffer_tree $root] buffers pins
  if {[llength [lsearch -all -inline [lmap iterm $pins {[[$iterm getInst] getMaster] getName}] *diode*]]} {
    puts "$name: its tree carries antenna diodes, left"
    continue
  }
  # the buffers' nets are destroyed with them, so none may reach a port
  if {[llength [concat {*}[lmap inst $buffers {[output_net $inst] getBTerms}]]]} {
    puts "$name: its tree reaches a port, left"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  if {[llength $pins] < $tree_pins || $span > $tree_span} {
    puts [format "%s: %d buffers in a row, %d pins over %.0f um, left" $name $run [llength $pins] $span]
    continue
  }
  lappend trees [list $name $run $span $buffers $pins $xs $ys]
  dict set planned_nets $name 1
  foreach inst $buffers {
    dict set planned_nets [[output_net $inst] getName] 1
  }
  foreach iterm $pins {
    dict set planned_registers [[$iterm getInst] getName] 1
  }
  puts [format "%s: %d buffers in a row, %d buffers for %d pins over %.0f um, to be built again" $name $run [llength $buffers] [llength $pins] $span]
}

proc build_trees {} {
  global block units trees tree_cells changed
  set rebuilt 0
  foreach tree $trees {
    lassign $tree name run span buffers pins xs ys
    set root [$block findNet $name]

    # Registers take the leaves. A gate load continues its path, so it takes
    # the top buffer's net: on the first trial it stood three levels down, the
    # skid enables' root gate (a nor3_4) among the load enable's leaves.
    set items {}
    set direct {}
    foreach iterm $pins x $xs y $ys {
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        lappend items [list $x $y $iterm]
      } else {
        lappend direct $iterm
      }
    }
    if {[llength $items] < 2} {
      puts "$name: [llength $items] register pins, left"
      continue
    }
    set driver [$root getFirstOutput]
    set old_nets [lmap inst $buffers {[output_net $inst] getName}]
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach net_name $old_nets {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    set level 0
    set added 0
    while {1} {
      set master [[ord::get_db] findMaster [lindex $tree_cells [expr {min($level, [llength $tree_cells] - 1)}]]]
      set groups [halve $items 8]
      set next {}
      foreach group $groups {
        # The top buffer stands beside the root's driver, which then sees one
        # input and no wire: placed at the centre of its group on the first
        # trial, it left the nor3_4 at the root with 1.06 ns of slew.
        if {[llength $groups] == 1 && $driver ne "NULL"} {
          lassign [$driver getAvgXY] ok x y
        } else {
          set x [expr {round(([tcl::mathfunc::min {*}[lmap item $group {lindex $item 0}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 0}]]) / 2.0)}]
          set y [expr {round(([tcl::mathfunc::min {*}[lmap item $group {lindex $item 1}]] + [tcl::mathfunc::max {*}[lmap item $group {lindex $item 1}]]) / 2.0)}]
        }
        set buffer [odb::dbInst_create $block $master bank_tree_${rebuilt}_$added]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block bank_tree_net_${rebuilt}_$added]
        [$buffer findITerm X] connect $net
        foreach item $group {
          set iterm [lindex $item 2]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        dict set changed [$buffer getName] 1
        lappend next [list $x $y [$buffer findITerm A]]
        incr added
      }
      set items $next
      incr level
      if {[llength $groups] == 1} break
    }
    foreach iterm $direct {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    [lindex $items 0 2] connect $root
    if {[$root getWire] ne "NULL"} {
      odb::dbWire_destroy [$root getWire]
    }
    puts [format "%s: %d buffers for %d pins over %.0f um, now %d in a tree of %d levels, %d gate loads on its top net" \
      $name [llength $buffers] [llength $pins] $span $added $level [llength $direct]]
    incr rebuilt
  }
  return $rebuilt
}


# A buffer on a path within the target whose one load is another buffer
# beside it adds its delay and isolates nothing, since its driver then sees the
# same input: u_lane1/wire5193 stood 3 um from u_lane1/wire7739, both buf_16,
# for 0.266 ns on the worst path. It comes out, with the enable trees, if the
# paths through it keep the hold margin with room for its delay. Within 100 um
# the wire between the two is a few fF against a buffer's own delay: on the
# build of e6802a3 u_lane1/wire5188 stood 61 um from u_lane1/wire7740, both
# buf_16, for 0.288 ns on the path into the calibration link's ack, the one
# endpoint that missed after the stage.
set pair_gap 100
set pairs [dict create]
set candidates [dict create]
# several paths to each endpoint, since the pair on the second path comes
# up once the first path's pair is gone (wire5188 lay on the path from
# u_link/settings[59], the ack's second worst before the stage)
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 5 -slack_max $skew_target] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [set db_pin [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    if {![is_buffer $inst] || $net eq "NULL" || [dict exists $planned_nets [$net getName]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
    lassign [$inst getLocation] x1 y1
    lassign [[[lindex $loads 0] getInst] getLocation] x2 y2
    if {abs($x1 - $x2) + abs($y1 - $y2) <= $pair_gap * $units} {
      dict set candidates [$inst getName] [list $pin [[[lindex $loads 0] getInst] getName]]
    }
  }
}

# The paths to an endpoint are enumerated a few at a time, and OpenSTA's five
# to the ack of the calibration link on the build of f709a0b left out the one
# through u_lane1/wire5188 (-0.235 ns through its output). Every buffer pair
# within the gap is therefore also judged by the setup slack at the first
# buffer's output.
foreach inst [$block getInsts] {
  if {![is_buffer $inst] || [dict exists $candidates [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $planned_nets [$net getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
  lassign [$inst getLocation] x1 y1
  lassign [[[lindex $loads 0] getInst] getLocation] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) > $pair_gap * $units} continue
  set pin [sta_pin [$inst getName]/X]
  if {[get_property $pin slack_max] < $skew_target} {
    dict set candidates [$inst getName] [list $pin [[[lindex $loads 0] getInst] getName]]
  }
}

# the hold slack is read after the walk over the paths' points, since the
# search for it leaves those points stale (the timer stopped on an index out
# of range when it was read within the walk)
dict for {name candidate} $candidates {
  lassign $candidate pin load
  if {[get_property $pin slack_min] < $hold_floor + 0.3} continue
  set inst [$block findInst $name]
  dict set pairs $name $load
  dict set planned_nets [[output_net $inst] getName] 1
  dict set planned_nets [[[$inst findITerm A] getNet] getName] 1
  puts "$name is to come out ahead of $load"
}
proc join_pairs {} {
  global block pairs
  set unbuffered 0
  dict for {name load} $pairs {
    set inst [$block findInst $name]
    set load_inst [$block findInst $load]
    if {$inst eq "NULL" || $load_inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    set load_pin [$load_inst findITerm A]
    if {$input eq "NULL" || $output eq "NULL" || [$load_pin getNet] ne $output} continue
    $load_pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load_pin connect $input
    if {[$input getWire] ne "NULL"} {
      odb::dbWire_destroy [$input getWire]
    }
    puts "$name comes out ahead of $load"
    incr unbuffered
  }
  return $unbuffered
}


# Registers that still miss setup take their clock later through a clock
# buffer of their own, the smallest of the list below that brings them within
# the target, as long as their own paths keep that target and every input keeps
# its hold margin at every corner. Each is judged on the extraction, with only
# the new clock net, a few um long, left without parasitics.
set skewed 0
set seen [dict create]
set late {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
  lappend late [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach name $late {
  set register [get_cells [string map {[ \\[ ] \\]} $name]]
  if {[dict exists $seen $name] || [[[sta::sta_to_db_inst $register] getMaster] isBlock]
      || [get_pins -quiet $name/CLK] eq "" || [dict exists $planned_registers [[sta::sta_to_db_inst $register] getName]]} continue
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

# An endpoint still short of the target after the clock steps has the gates
# on its worst path stepped up one size at a time, keeping the step that gains
# most at the endpoint without losing total negative slack or the hold margin
# at ff. On the build of bdc7afc the calibration link's ack stood at -0.080 ns
# here and -0.085 ns after the stage, behind twenty gates of u_lane1 of sizes
# 1 and 2 that the third round could not grow for want of free sites beside
# them. A grown cell is placed again with the stage's new cells, which may
# move it, and its nets are routed again.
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
set size_target 0.10
set stuck [dict create]
set grown [dict create]
for {set step 0} {$step < 80} {incr step} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $size_target] {
    set end_pin [sta::sta_to_db_pin [get_property $candidate endpoint]]
    set end_name [expr {$end_pin eq "NULL" ? [get_full_name [get_property $candidate endpoint]] : [[$end_pin getInst] getName]}]
    if {![dict exists $stuck $end_name] && ![dict exists $planned_registers $end_name]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set gates [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || $net eq "NULL"
        || [$net getSigType] eq "CLOCK" || [dict exists $planned_nets [$net getName]]} continue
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
  dict set changed $name 1
  if {![dict exists $grown $name]} {
    dict set grown $name $master
  }
  puts [format "sizing %d: %s %s to %s, %s from %.3f to %.3f ns" $step $name $master $larger $end_name $slack $best_slack]
}
puts "[dict size $grown] gates grown, [dict size $stuck] endpoints left short of $size_target ns"
report_closure sized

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

set repeat [dict create]
foreach name [slew_nets $slew_margin $planned_nets] {
  dict set repeat $name slew
}
set long_wire 1000
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.05] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [set db_pin [sta::sta_to_db_pin $pin]] eq "NULL"} continue
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $repeat [$net getName]]
        || [dict exists $planned_nets [$net getName]]} continue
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
  if {[$net getWire] eq "NULL"} {
    error "$name has no routed wire"
  }
  puts "$name ($reason):"
  set repeater [place_repeater $net $repeater_cell route_repeater_$repeaters]
  if {$repeater eq ""} continue
  dict set changed [$repeater getName] 1
  incr repeaters
}
puts "$repeaters repeaters on routed nets"

# the database edits chosen above, after the last report of the timer
foreach pad $pad_removals {
  set inst [$block findInst $pad]
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  puts "$pad comes out"
}
puts "[join_pairs] buffers beside buffers come out"
puts "[build_trees] enable trees built again"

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
if {![dict size $changed] && ![dict size $pairs] && ![llength $pad_removals]} {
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

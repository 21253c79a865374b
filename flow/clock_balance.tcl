# The tree was balanced on placement estimates, but routed clock nets that
# cross the macro row detour around the macros and the trunk's wide wires are
# faster than estimated, so the branches are trimmed again on the routed
# arrivals. The first repair round also routes the trunk again at the default
# rule (flow/fix.tcl), which on the build of 7853b3f made the south trunk 0.24
# ns slower at ss from the root to its quarter buffers, so every south sink
# arrives later here than after the routing stage.

# arrivals without derates, as the targets are judged
unset_timing_derate
set balance_scenes {slow fast}

# insertion and skew limits, and the margin kept inside each
set balance_limits {slow {5.5 0.5} fast {2.2 0.2}}
set balance_margins {slow 0.10 fast 0.04}
set balance_cell sky130_fd_sc_hd__clkbuf_4

proc clock_arrival {pin scene} {
  tee -quiet -variable text [list sta::report_arrival_wrt_clks $pin [sta::find_scene $scene] 0 4]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_pad {name} {
  return [regexp {^(clock_pad|clock_trim)} $name]
}

# branch heads: the trunk taps and the gated taps
set block [ord::get_db_block]
set heads {}
foreach inst [$block getInsts] {
  if {[regexp {^(core_trunk_(north|south)_tap|u_[a-z0-9_]+_gated_clk_(north|south))_[0-9]+$} [$inst getName]]} {
    lappend heads $inst
  }
}

# every sink of core_clk, its arrival at both corners and the clock cells
# above it, nearest first
proc read_sinks {} {
  global sink_pins arrivals above
  set sink_pins [dict create]
  set arrivals [dict create]
  set above [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set name [get_full_name $pin]
    dict set sink_pins [sta::sta_to_db_pin $pin] $name
    foreach scene $::balance_scenes {
      dict set arrivals $name $scene [clock_arrival $pin $scene]
    }
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      lappend chain [$inst getName]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    dict set above $name $chain
  }
}

# sinks below a head, and the tree builder's buffers between them
proc branch {head} {
  set sinks {}
  set buffers {}
  set nets [list [output_net $head]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[dict exists $::sink_pins $iterm]} {
          lappend sinks [dict get $::sink_pins $iterm]
        } elseif {[set output [output_net [$iterm getInst]]] ne "NULL"} {
          lappend next $output
          if {![is_pad [[$iterm getInst] getName]]} {
            lappend buffers [$iterm getInst]
          }
        }
      }
    }
    set nets $next
  }
  return [list $sinks $buffers]
}

proc window {names scene} {
  set values [lmap name $names {dict get $::arrivals $name $scene}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

read_sinks
set aims {}
foreach scene $balance_scenes {
  lassign [dict get $balance_limits $scene] insertion skew
  dict set aims $scene [expr {$insertion - [dict get $balance_margins $scene]}]
}

# A small branch needs no tree under its head. head_ef's south column 3 (nine
# registers 1,967 um from their gate, behind the cts stage's repeater) had
# two levels of clkbuf_16 under its head and no balance buffer above it, and
# arrived at 5.505 ns at ss after the first repair round of the build of
# 7853b3f, where no trim could reach it. A branch whose latest sink is over
# the aim with no balance buffer above it, and which has at most 16 sinks,
# loses those levels, and its head drives its sinks.
set flat_limit 16
set flattened 0
foreach head $heads {
  lassign [branch $head] sinks buffers
  if {![llength $sinks] || ![llength $buffers] || [llength $sinks] > $flat_limit} continue
  set trapped 0
  foreach name $sinks {
    set over 0
    foreach scene $balance_scenes {
      if {[dict get $arrivals $name $scene] > [dict get $aims $scene]} {
        set over 1
      }
    }
    if {$over && ![llength [lmap cell [dict get $above $name] {expr {[is_pad $cell] ? $cell : [continue]}}]]} {
      set trapped 1
    }
  }
  if {!$trapped} continue
  foreach buffer $buffers {
    set count [llength [$block getInsts]]
    remove_buffers [get_cells [$buffer getName]]
    if {[llength [$block getInsts]] != $count - 1} {
      error "removing [$buffer getName] took [expr {$count - [llength [$block getInsts]]}] cells"
    }
  }
  puts "[$head getName]: [llength $buffers] tree buffers above [llength $sinks] sinks removed"
  incr flattened
}
if {$flattened} {
  read_sinks
}

# delay of one balance buffer by scene, the median over those in place. A
# balance buffer on a slow net takes the slow edge into its own delay, which
# the buffer after it inherits once it is gone, so a removal counts the
# median.
set pads [dict create]
dict for {name chain} $above {
  foreach cell $chain {
    if {[is_pad $cell]} {
      dict lappend pads $cell $name
    }
  }
}
set step {}
foreach scene $balance_scenes {
  set delays {}
  foreach pad [dict keys $pads] {
    lappend delays [expr {[clock_arrival [get_pins $pad/X] $scene] - [clock_arrival [get_pins $pad/A] $scene]}]
  }
  dict set step $scene [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}
puts [format "balance buffer step: %.3f ns at ss, %.3f ns at ff, %d balance buffers" \
  [dict get $step slow] [dict get $step fast] [dict size $pads]]
foreach scene $balance_scenes {
  lassign [window [dict keys $arrivals] $scene] early late
  puts [format "core_clk at %s before the trim: %.3f to %.3f ns, aim %.3f ns" $scene $early $late [dict get $aims $scene]]
}

# Trim: the latest sink over the aim loses the balance buffer nearest to it
# whose sinks all stay at or above the earliest sink of the tree, wherever it
# stands (ahead of a clock gate, of a head or of a leaf), until no sink is
# over the aim. The round before looked only at balance buffers straight
# ahead of a head: on the build of 7853b3f u_lane0's south column 3 (5.66 ns
# at ss, its balance buffers at a leaf and ahead of its gate) counted as a
# branch that cannot be trimmed, set the latest arrival and lifted the other
# branches to it.
set floors {}
foreach scene $balance_scenes {
  dict set floors $scene [lindex [window [dict keys $arrivals] $scene] 0]
}
set removed_pads {}
set unfit [dict create]
set stuck [dict create]
proc over_aim {name} {
  set worst 0.0
  foreach scene $::balance_scenes {
    set worst [expr {max($worst, [dict get $::arrivals $name $scene] - [dict get $::aims $scene])}]
  }
  return $worst
}
# A removal only makes sinks earlier, so a balance buffer that does not fit
# never fits later in the trim, and each pass takes the sinks over the aim,
# latest first.
for {set pass 0} {$pass < 20} {incr pass} {
  set late {}
  dict for {name times} $arrivals {
    if {![dict exists $stuck $name] && [set over [over_aim $name]] > 0} {
      lappend late [list $over $name]
    }
  }
  if {![llength $late]} break
  foreach entry [lsort -real -decreasing -index 0 $late] {
    set late_sink [lindex $entry 1]
    while {[over_aim $late_sink] > 0} {
      set done 0
      foreach pad [dict get $above $late_sink] {
        if {![is_pad $pad] || [lsearch -exact $removed_pads $pad] >= 0 || [dict exists $unfit $pad]} continue
        set fits 1
        foreach name [dict get $pads $pad] {
          foreach scene $balance_scenes {
            if {[dict get $arrivals $name $scene] - [dict get $step $scene] < [dict get $floors $scene]} {
              set fits 0
            }
          }
        }
        if {!$fits} {
          dict set unfit $pad 1
          continue
        }
        foreach name [dict get $pads $pad] {
          foreach scene $balance_scenes {
            dict set arrivals $name $scene [expr {[dict get $arrivals $name $scene] - [dict get $step $scene]}]
          }
        }
        lappend removed_pads $pad
        set done 1
        break
      }
      if {!$done} {
        dict set stuck $late_sink 1
        break
      }
    }
  }
}
foreach name [lrange [dict keys $stuck] 0 9] {
  puts [format "no balance buffer above %s can come out (%.3f ns at ss, %.3f ns at ff)" $name \
    [dict get $arrivals $name slow] [dict get $arrivals $name fast]]
}
puts "[dict size $stuck] sinks over the aim with no balance buffer above them that can come out"

# Lift: every branch whose earliest sink lies below the window that the
# latest sink leaves gets balance buffers after its head, as many as lift it
# into the window at both corners, as far as its latest sink allows. Buffers
# go after the head, where the net to the first buffer of its tree is a few
# um long, so its estimate holds until it is routed.
set latest {}
foreach scene $balance_scenes {
  dict set latest $scene [lindex [window [dict keys $arrivals] $scene] 1]
}
set additions {}
foreach head $heads {
  set sinks [lindex [branch $head] 0]
  if {![llength $sinks]} continue
  set need 0
  set room 1000
  foreach scene $balance_scenes {
    lassign [dict get $balance_limits $scene] insertion skew
    lassign [window $sinks $scene] early late
    set floor [expr {[dict get $latest $scene] - $skew + [dict get $balance_margins $scene]}]
    set need [expr {max($need, int(ceil(($floor - $early) / [dict get $step $scene])))}]
    set room [expr {min($room, int(floor(([dict get $latest $scene] + 0.02 - $late) / [dict get $step $scene])))}]
  }
  if {$need > $room} {
    puts "[$head getName] needs $need buffers and has room for $room"
    set need $room
  }
  if {$need > 0} {
    dict set additions $head $need
    foreach name $sinks {
      foreach scene $balance_scenes {
        dict set arrivals $name $scene [expr {[dict get $arrivals $name $scene] + $need * [dict get $step $scene]}]
      }
    }
  }
}

# A branch whose own sinks spread over more than the window leaves room for
# no buffer at its head. Its early leaves then get balance buffers ahead of
# them, as many as lift their sinks into the window, as far as their own
# latest sink allows: on the first round's database of 7853b3f, north trunk
# tap 7 spread from 4.928 to 5.182 ns and south trunk tap 3 from 4.977 to
# 5.254 ns at ss after the trim, against a window from 5.006 ns.
set leaf_sinks [dict create]
dict for {name chain} $above {
  dict lappend leaf_sinks [lindex $chain 0] $name
}
set leaf_additions {}
dict for {leaf sinks} $leaf_sinks {
  if {![regexp {__clkbuf_} [[[$block findInst $leaf] getMaster] getName]]} continue
  set need 0
  set room 1000
  foreach scene $balance_scenes {
    lassign [dict get $balance_limits $scene] insertion skew
    lassign [window $sinks $scene] early late
    set floor [expr {[dict get $latest $scene] - $skew + [dict get $balance_margins $scene]}]
    set need [expr {max($need, int(ceil(($floor - $early) / [dict get $step $scene])))}]
    set room [expr {min($room, int(floor(([dict get $latest $scene] + 0.02 - $late) / [dict get $step $scene])))}]
  }
  set count [expr {min($need, $room)}]
  if {$count > 0} {
    dict set leaf_additions $leaf $count
    foreach name $sinks {
      foreach scene $balance_scenes {
        dict set arrivals $name $scene [expr {[dict get $arrivals $name $scene] + $count * [dict get $step $scene]}]
      }
    }
  }
}
foreach scene $balance_scenes {
  lassign [window [dict keys $arrivals] $scene] early late
  puts [format "core_clk at %s expected after the trim: %.3f to %.3f ns" $scene $early $late]
}

# remove_buffers with an empty or unmatched argument strips every buffer of
# the design, and a list passed as one argument matches nothing, so it takes
# one balance buffer at a time, and the count of cells is checked
foreach pad $removed_pads {
  set count [llength [$block getInsts]]
  remove_buffers [get_cells $pad]
  if {[llength [$block getInsts]] != $count - 1} {
    error "removing $pad took [expr {$count - [llength [$block getInsts]]}] cells"
  }
  puts "$pad ahead of [llength [dict get $pads $pad]] sinks comes out"
}
set added 0
dict for {head count} $additions {
  lassign [$head getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_cell -net [get_nets [[output_net $head] getName]] -location $location \
      -buffer_name clock_trim -net_name clock_trim_net
    incr added
  }
  puts "[$head getName]: $count balance buffers added"
}
set leaf_added 0
dict for {leaf count} $leaf_additions {
  set inst [$block findInst $leaf]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $leaf/A] -location $location \
      -buffer_name clock_trim -net_name clock_trim_net
    incr leaf_added
  }
}
puts "clock balance: $flattened small branches without their tree, [llength $removed_pads] balance buffers removed, $added added after [dict size $additions] heads and $leaf_added ahead of [dict size $leaf_additions] leaves, over [llength $heads] branches"
foreach scene $balance_scenes {
  report_clock_latency -clocks core_clk -scenes $scene -digits 3
}

# derates and port budgets back, from the trimmed tree
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]

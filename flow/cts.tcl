source flow/open.tcl
read_db $build/3_4_place.odb
read_constraints constraints/shrew_sbc_flow.sdc
source flow/repair.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# a clock pin drives one root buffer just inside the core edge, so that the
# long wire to the tree starts from a strong driver rather than from the port
proc root_buffer {port} {
  upvar block block core core clock_buffer clock_buffer
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set tree [odb::dbNet_create $block ${port}_root]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  set buffer [odb::dbInst_create $block $clock_buffer ${port}_root_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$clock_buffer getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$clock_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $tree
}
set core_root [root_buffer clk_core]
set apb_root [root_buffer clk_apb]

# core_clk sinks by kind
set registers {}
set gates {}
set macro_clocks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clocks $iterm
  } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
puts "core_clk sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $macro_clocks] sram clock pins"

# trunk rows
# the macro row leaves a clear band above and below it along the whole strip,
# and each band carries one trunk at its middle
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_rows [dict create \
  north [expr {([$core yMax] + $row_top) / 2}] \
  south [expr {([$core yMin] + $row_bottom) / 2}]]
set row_middle [expr {($row_bottom + $row_top) / 2}]

proc place_buffer {name x y input} {
  global block clock_buffer
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# binary trunk along the strip
# the strip is cut into eight columns of equal width, and every tap sits at
# the middle of its column four buffers below the root, so that every path
# from the root to a tap has the same buffers and, within one trunk, the same
# wire length
set column [expr {[$core dx] / 8.0}]
set centre [expr {[$core xMin] + 4 * $column}]
set taps {}
set tap_nets {}
set quarters {}
set trunk_nets [list $core_root]
dict for {trunk y} $trunk_rows {
  foreach half {0 1} {
    set offset [expr {(2 * $half - 1) * 10 * $dbu}]
    set centre_net [place_buffer core_trunk_${trunk}_centre_$half [expr {$centre + $offset}] $y $core_root]
    set half_net [place_buffer core_trunk_${trunk}_half_$half [expr {[$core xMin] + (4 * $half + 2) * $column}] $y $centre_net]
    lappend trunk_nets $centre_net $half_net
    foreach quarter {0 1} {
      set first [expr {4 * $half + 2 * $quarter}]
      set quarter_x [expr {[$core xMin] + ($first + 1) * $column}]
      set quarter_net [place_buffer core_trunk_${trunk}_quarter_[expr {$first / 2}] $quarter_x $y $half_net]
      lappend trunk_nets $quarter_net
      lappend quarters [list $quarter_net $quarter_x $y]
      foreach index [list $first [expr {$first + 1}]] {
        set tap_net [place_buffer core_trunk_${trunk}_tap_$index [expr {[$core xMin] + ($index + 0.5) * $column}] $y $quarter_net]
        dict set taps $trunk $index $tap_net
        lappend tap_nets $tap_net
      }
    }
  }
}

# registers onto the taps
# each register joins the tap of its column, on the trunk of its side of the
# macro row
# The tracker's region straddles the boundary of the two middle columns, so its
# registers all join the north tap of the column that holds its west edge,
# beside the front region's taps on the same quarter net: split between two
# taps that part at the root, the paths from the loop to the router carried
# the clock derate on almost the whole insertion delay.
set tracker_west ""
foreach region [$block getRegions] {
  if {[$region getName] eq "tracker"} {
    set tracker_west [[lindex [$region getBoundaries] 0] xMin]
  }
}
if {$tracker_west eq ""} {
  error "no tracker region"
}
set tracker_tap [expr {min(7, max(0, int(($tracker_west - [$core xMin]) / $column)))}]
proc tap_of {iterm} {
  global core column row_middle tracker_tap
  set inst [$iterm getInst]
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "tracker"} {
    return [list north $tracker_tap]
  }
  lassign [$inst getLocation] x y
  set index [expr {min(7, max(0, int(($x - [$core xMin]) / $column)))}]
  return [list [expr {$y > $row_middle ? "north" : "south"}] $index]
}
set tap_loads {}
foreach iterm $registers {
  set tap_net [dict get $taps {*}[tap_of $iterm]]
  $iterm connect $tap_net
  dict incr tap_loads [$tap_net getName]
}
dict for {name count} $tap_loads {
  puts "$name: $count registers"
}

# clock gates at their banks
# each gate moves to the median of its registers and takes the clock from the
# nearest quarter net, one level above the taps. A few head pointer registers
# of every queue sit at the merge, up to 1.8 mm from the rest, and one tree
# from the gate over both clocked the whole queue 0.8 ns late, so the gate
# drives one buffer for each column that its registers occupy, and that
# buffer drives a tap at the column's registers. The driver stays beside the
# gate because the tree builder moves every tap to the middle of its sinks.
set gated_taps {}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set gate_cell [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set xs {}
  set ys {}
  set columns {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    dict lappend columns [tap_of $iterm] $iterm
  }
  set x [median $xs]
  set y [median $ys]
  $gate swapMaster $gate_cell
  $gate setLocation $x $y
  set best ""
  foreach quarter $quarters {
    lassign $quarter quarter_net quarter_x quarter_y
    set distance [expr {abs($quarter_x - $x) + abs($quarter_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $quarter_net
    }
  }
  [$gate findITerm CLK] connect $nearest
  set counts {}
  dict for {key members} $columns {
    lassign $key trunk index
    set name [string map {/ _} [$gated getName]]_${trunk}_$index
    set driver_net [place_buffer ${name}_driver $x $y $gated]
    set member_xs {}
    set member_ys {}
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] member_x member_y
      lappend member_xs $member_x
      lappend member_ys $member_y
    }
    set tap_x [median $member_xs]
    set tap_y [median $member_ys]
    # A column whose registers lie far from the gate gets a repeater halfway:
    # head_ef's south column 3 lay 1,967 um from its gate, and the one wire
    # from its driver reached 0.770 ns of slew at ss after routing.
    set feed $driver_net
    if {abs($tap_x - $x) + abs($tap_y - $y) > 1200 * $dbu} {
      set feed [place_buffer ${name}_repeater [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}] $driver_net]
    }
    set tap_net [place_buffer $name $tap_x $tap_y $feed]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend gated_taps $tap_net
    lappend counts "$trunk $index: [llength $members]"
  }
  puts [format "%s at %.0f %.0f um, clock from %s, registers by column %s" [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$nearest getName] [join $counts ", "]]
}
move_off_macros

# trunk rule
set widths {}
set spacings {}
foreach name {met3 met4} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {2 * [$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {2 * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "[llength $trunk_nets] trunk nets on the clock_trunk rule"

# trees below the taps and the clock gates
# the trunk nets are left out of the list, so that the builder does not
# buffer them again
set tree_nets [list [$apb_root getName]]
foreach tap_net $tap_nets {
  lappend tree_nets [$tap_net getName]
}
foreach tap_net $gated_taps {
  lappend tree_nets [$tap_net getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# registers on the leaves only
# the builder hangs a few registers on the nets that feed its leaf buffers,
# one buffer earlier than the rest of their branch, so each of them moves to
# the nearest leaf of its own branch. Its buffers also stay off the macros,
# and at the ends of the strip, where a tap's registers are few and lie in
# the channels, that left leaf buffers up to 400 um from their registers and
# broke the clock slew limit, so every leaf then moves to the median of its
# registers.
set free_leaves {}
set all_leaves {}
set leaf_count 0
set far_count 0
foreach tap_net [concat $tap_nets $gated_taps] {
  set leaves {}
  set strays {}
  set nets [list $tap_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks {}
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
            set buffered 1
          }
        } else {
          lappend sinks $iterm
        }
      }
      if {$buffered} {
        lappend strays {*}$sinks
      } elseif {[llength $sinks] && $net ne $tap_net} {
        lappend leaves [[$net getFirstOutput] getInst]
      }
    }
    set nets $next
  }
  if {![llength $leaves]} continue

  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm X] getNet]
  }

  foreach leaf $leaves {
    set xs {}
    set ys {}
    set sinks {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend sinks [list $iterm $x $y]
    }
    set leaf_x [median $xs]
    set leaf_y [median $ys]
    $leaf setLocation $leaf_x $leaf_y

    # a register far from the rest of its leaf gets a leaf of its own
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) < 150 * $dbu} continue
      set far_net [place_buffer [$leaf getName]_far_[incr far_count] $x $y [[$leaf findITerm A] getNet]]
      $iterm disconnect
      $iterm connect $far_net
      lappend leaves [[$far_net getFirstOutput] getInst]
    }
  }
  incr leaf_count [llength $leaves]
  lappend all_leaves {*}$leaves
  if {$tap_net in $tap_nets} {
    lappend free_leaves {*}$leaves
  }
  if {[llength $strays]} {
    puts "[$tap_net getName]: [llength $strays] registers moved onto leaves"
  }
}
puts "$leaf_count leaf buffers moved to their registers"

# srams beside the register leaves
# the builder would give the srams a shallow tree of their own, clocked ahead
# of the registers, so each clock pin gets its own buffer at the pin, fed
# from the net that feeds the nearest leaf of a free-running tree
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name [string map {/ _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set macro_net [place_buffer $name $x $y [[$nearest findITerm A] getNet]]
  $iterm connect $macro_net
  lappend all_leaves [[$macro_net getFirstOutput] getInst]
  puts [format "%s/%s beside %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] [ord::dbu_to_microns $best]]
}
move_off_macros

join_regions
pad_tie_cells
detailed_placement -max_displacement {600 400}

# branch balance
# every trunk tap and every clock gate heads one branch, and a branch whose
# sinks arrive early at ss gets clock buffers ahead of its head until its
# latest sink meets that of the latest branch
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
set pad_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set pad_count 0
set step 0.3
set target ""

proc balance {heads} {
  global block pad_cell pad_count step target pins
  set added {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set arrival {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
      dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }

    # latest sink below each head
    set lates {}
    foreach head $heads {
      set late ""
      set nets [list [[$head findITerm [dict get $pins [[$head getMaster] getName] output]] getNet]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[dict exists $arrival $iterm]} {
              set time [dict get $arrival $iterm]
              if {$late eq "" || $time > $late} {
                set late $time
              }
            } elseif {[string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
              set output [[[$iterm getInst] findITerm X] getNet]
              if {$output ne "NULL"} {
                lappend next $output
              }
            }
          }
        }
        set nets $next
      }
      if {$late ne ""} {
        dict set lates $head $late
      }
    }

    # the delay of one buffer is read back from the heads padded last round
    set gain 0.0
    set count 0
    dict for {head buffers} $added {
      set gain [expr {$gain + [dict get $lates $head] - [dict get $before $head]}]
      incr count $buffers
    }
    if {$count && $gain > 0} {
      set step [expr {$gain / $count}]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $lates]]
    }
    set before $lates

    set added {}
    dict for {head late} $lates {
      set buffers [expr {int(($target - $late) / $step + 0.3)}]
      if {$buffers <= 0} continue
      dict set added $head $buffers
      lassign [$head getLocation] x y
      for {set index 0} {$index < $buffers} {incr index} {
        set input [$head findITerm [dict get $pins [[$head getMaster] getName] input]]
        set upstream [$input getNet]
        set pad [odb::dbInst_create $block $pad_cell clock_pad_$pad_count]
        set pad_net [odb::dbNet_create $block clock_pad_$pad_count]
        $pad_net setSigType CLOCK
        incr pad_count
        $input disconnect
        [$pad findITerm A] connect $upstream
        [$pad findITerm X] connect $pad_net
        $input connect $pad_net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
      }
    }
    puts [format "round %d: target %.3f ns, buffer step %.3f ns, %d of %d heads padded" $round $target $step [dict size $added] [dict size $lates]]
    if {![dict size $added]} break
  }
}

set pins [dict create sky130_fd_sc_hd__sdlclkp_4 {input CLK output GCLK}]
foreach size {4 8 16} {
  dict set pins sky130_fd_sc_hd__clkbuf_$size {input A output X}
}
set heads $gates
foreach tap_net $tap_nets {
  lappend heads [[$tap_net getFirstOutput] getInst]
}
balance $heads

# the gates' own delay goes ahead of the gate, where it gives the enable
# path time, and only the gated taps that are still early are padded
set heads {}
foreach tap_net $gated_taps {
  lappend heads [[$tap_net getFirstOutput] getInst]
}
balance $heads

# leaves are trimmed to the same time
balance $all_leaves
puts "$pad_count balance buffers in all"
join_regions
detailed_placement -max_displacement {600 400}

# port budgets now follow the tree, so the constraints are read again
estimate_parasitics -placement
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner
}
report_checks -path_delay max -corner slow -to [get_pins u_calib/u_ram/u_macro/addr0[0]] -format full_clock_expanded -digits 3
report_worst_slack -max
report_worst_slack -min
report_tns

# repair at both corners
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -match_cell_footprint
move_off_macros
join_regions
pad_tie_cells
detailed_placement -max_displacement {600 400}
optimize_mirroring
check_placement -verbose

global_connect
check_constraints
write_db $build/4_1_cts.odb

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_skew -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3

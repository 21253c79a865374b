# Repeaters on routed nets, placed by one rule in the mend stage, the trim
# stage and the trim stage's slew rounds: a net gets a repeater at half the
# routed length from its driver to its farthest load, which drives the loads
# beyond that point, so that the wire is cut in two.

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

# Signal nets with a load pin within margin of the slew limit at ss, as the
# timer reads them now, less the nets named in skip. Every line of the report
# that carries a slack is parsed, or the stage stops, and the report must end
# beyond the margin, so that no pin within it is cut off. A pin that is a port
# or whose net no cell drives is logged and left.
proc slew_nets {margin {skip {}}} {
  set count 5000
  tee -quiet -variable text [list report_check_types -max_slew -max_count $count -scenes slow]
  set nets {}
  set parsed 0
  set last ""
  foreach line [split $text "\n"] {
    if {![regexp {\((VIOLATED|MET)\)$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> name slack]} {
      error "slew report line not parsed: $line"
    }
    incr parsed
    set last $slack
    if {$slack >= $margin} continue
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      puts [format "%s: a port, slew slack %s ns at ss, left" $name $slack]
      continue
    }
    set net [[sta::sta_to_db_pin [sta_pin $name]] getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $skip [$net getName]]} continue
    if {[set driver [$net getFirstOutput]] eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      puts [format "%s: %s slew slack %s ns at ss, driven by a port or a macro, left" [$net getName] $name $slack]
      continue
    }
    if {[lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
      puts [format "%s: %s slew slack %s ns at ss" [$net getName] $name $slack]
    }
  }
  if {!$parsed && [sta::max_slew_violation_count]} {
    error "[sta::max_slew_violation_count] pins over the slew limit, none read from the report"
  }
  if {$parsed >= $count && $last < $margin} {
    error "the slew report ends at $count pins within the margin"
  }
  return $nets
}

# Places a repeater of the given cell on a routed net at half the routed
# length to its farthest load, moves the loads beyond that point onto it and
# takes the net's wire away, and returns the repeater. A net with a load that
# the wire does not reach from the driver is left whole, with a line in the
# log, and an empty name is returned.
proc place_repeater {net cell name} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set graph [dict create]
  foreach segment [wire_segments $net] {
    lassign $segment x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend graph [list $x1 $y1] [list $x2 $y2 $length]
    dict lappend graph [list $x2 $y2] [list $x1 $y1 $length]
  }
  if {![dict size $graph]} {
    error "[$net getName] has no routed wire"
  }

  # A pin joins every wire point inside its shapes' box, within a tenth of a
  # micron, and every wire point within 2 um of its centre. The router can
  # join two pieces of a net through a long pin alone (the 5.4 um input of an
  # inv_16 in the merge), and an antenna diode beside a wire meets it away
  # from the wire's ends.
  set reach [expr {$units / 10}]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    set box [$iterm getBBox]
    set pin [list $x $y]
    foreach node [dict keys $graph] {
      lassign $node nx ny
      set length [expr {abs($nx - $x) + abs($ny - $y)}]
      set inside [expr {$nx >= [$box xMin] - $reach && $nx <= [$box xMax] + $reach
        && $ny >= [$box yMin] - $reach && $ny <= [$box yMax] + $reach}]
      if {($inside || $length <= 2 * $units) && $node ne $pin} {
        dict lappend graph $pin [list $nx $ny $length]
        dict lappend graph $node [list $x $y $length]
      }
    }
  }
  lassign [[$net getFirstOutput] getAvgXY] ok x y
  set source [nearest_node $graph $x $y]

  # distances along the wire from the driver, in the order of the mend stage,
  # whose sort reads them from a global variable
  upvar #0 distance distance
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
      puts "[$net getName]: [$iterm getName] is not reached along the wire from the driver, the net is left whole"
      return ""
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
  insert_buffer -buffer_cell $cell -load_pins $beyond \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer numbers the name that it is given, so the repeater is found
  # as the first moved load's driver
  set repeater [[[[sta::sta_to_db_pin [lindex $beyond 0]] getNet] getFirstOutput] getInst]
  if {[[$repeater getMaster] getName] ne $cell} {
    error "no repeater inserted on [$net getName]"
  }
  puts [format "%s: %s at (%.1f, %.1f) um, %.0f of %.0f um along the wire, %d of %d loads" [$net getName] [$repeater getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {$half / $units}] [expr {2 * $half / $units}] \
    [llength $beyond] [llength $loads]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $repeater
}

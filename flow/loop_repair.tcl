# The tracker loop keeps 1 ns of routed slack at ss for the sliver-merge
# change. The guard covers the nets of the resized cells, which are timed on
# estimates until they are routed and extracted again.
set loop_reserve 1.0
set loop_guard 0.25
set loop_target [expr {$loop_reserve + $loop_guard}]

# loop registers
set loop_starts {}
set loop_ends {}
set registers [dict create]
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  dict set registers $name 1
  if {[regexp {^u_front[./]u_tracker[./]} $name]} {
    lappend loop_ends $register
    if {[regexp {^u_front[./]u_tracker[./](entry|backing)_} $name]} {
      lappend loop_starts $register
    }
  }
}

proc loop_worst_path {} {
  return [lindex [find_timing_paths -from $::loop_starts -to $::loop_ends -path_delay max -scenes slow \
    -group_path_count 1 -sort_by_slack] 0]
}

proc next_size {cell} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
    return ""
  }
  set sizes {}
  foreach lib_cell [get_lib_cells -quiet */${family}_*] {
    if {[regexp {^(.*)_([0-9]+)$} [get_name $lib_cell] -> other size] && $other eq $family && $size > $drive} {
      lappend sizes $size
    }
  }
  if {$sizes eq ""} {
    return ""
  }
  return ${family}_[lindex [lsort -integer -unique $sizes] 0]
}

# The routed nets of the tracker carry about 0.21 fF/um at ss over their
# routed length, which is 1.18 times their pins' half-perimeter, where the
# platform's estimate takes 0.17 fF/um. The nets of resized cells are
# estimated at 0.23 fF/um during the sizing, so that the extraction does not
# take back what the sizing gained.
set_wire_rc -signal -resistance 8.929e-4 -capacitance 2.3e-4

set loop_before [get_property [loop_worst_path] slack]
set short 0
foreach path [find_timing_paths -from $loop_starts -to $loop_ends -path_delay max -scenes slow \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max $loop_target] {
  incr short
}
puts "tracker loop [format %.3f $loop_before] ns, $short endpoints short of $loop_target ns"

# The resizer's setup repair stops at its first size-up on the routed
# database (SIGSEGV in grt::GlobalRouter::addDirtyNet), so the loop is sized
# here with replace_cell. Each step upsizes the one gate on the worst loop
# path whose next drive strength gains most at that path's endpoint.
# Registers keep their size.
set loop_sized [dict create]
for {set step 0} {$step < 80} {incr step} {
  set path [loop_worst_path]
  set slack [get_property $path slack]
  if {$slack >= $loop_target} break
  set endpoint [get_property $path endpoint]

  # the path object is stale once a cell is replaced, so its gates are listed first
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set name [get_full_name [sta::Pin_instance $pin]]
    if {[dict exists $registers $name]} continue
    lappend candidates $name [get_property [get_cells $name] ref_name]
  }

  set best ""
  set best_slack [get_property $endpoint slack_max]
  foreach {name cell} $candidates {
    set larger [next_size $cell]
    if {$larger eq ""} continue
    replace_cell $name $larger
    set trial [get_property $endpoint slack_max]
    replace_cell $name $cell
    if {$trial > $best_slack + 0.002} {
      set best [list $name $cell $larger]
      set best_slack $trial
    }
  }
  if {$best eq ""} break

  lassign $best name cell larger
  replace_cell $name $larger
  if {![dict exists $loop_sized $name]} {
    dict set loop_sized $name $cell
  }
  puts "loop sizing $step: $name $cell to $larger, loop [format %.3f $slack] ns, endpoint to [format %.3f $best_slack] ns"
}

set_wire_rc -signal -layer met1
puts "tracker loop [format %.3f $loop_before] ns before sizing, [format %.3f [get_property [loop_worst_path] slack]] ns after it on estimates, [dict size $loop_sized] cells resized"

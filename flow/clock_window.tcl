# setup, hold and launch slack of a register's own pins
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

# The plan's clock tree targets are judged without the constraints' derates
# (make check-targets), so the core_clk window is measured without them.
# Every cell and net of the tree takes the same late derate, so a clock
# arrival timed with the derates is its nominal value times that derate: the
# ratio is measured on a few sinks and must agree. The caller's retime reads
# the constraints and parasitics again.
proc clock_arrival {pin scene} {
  tee -quiet -variable text [list sta::report_arrival_wrt_clks $pin [sta::find_scene $scene] 0 4]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "no rising core_clk arrival at [get_full_name $pin] in $scene"
  }
  return $arrival
}
proc measure_window {} {
  global latest earliest late_derate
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
}
proc inside_window {pin} {
  foreach scene {slow fast} {
    set nominal [expr {[clock_arrival $pin $scene] / [dict get $::late_derate $scene]}]
    if {$nominal > [dict get $::latest $scene]} {
      return 0
    }
  }
  return 1
}

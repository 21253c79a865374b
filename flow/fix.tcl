source flow/open.tcl

# each round repairs the database of the one before
set stage $::env(STAGE_NAME)
set from [dict get {5_3_fix 5_2_route 5_4_close 5_3_fix 5_5_size 5_4_close} $stage]
read_db $build/$from.odb
source flow/repair.tcl

# worst slack by corner and the electrical misses, before and after the repair
proc report_closure {label} {
  foreach corner {slow typical fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s setup %.3f hold %.3f" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  puts "$label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

# Setup repair stopped in the incremental global route of the routed database
# (GRT-0703), so repair runs without it and the nets that lose their wires
# are routed globally afterwards, with the routing stage's layer adjustments.
remove_fillers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Repair estimates the nets that it changes from their placement, and every
# other net keeps its extracted parasitics. The SPEFs are read after the
# estimate, which they replace, and again after the constraints, as in the
# timing script, so that the port budgets count from the routed mean arrival.
estimate_parasitics -placement
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
report_closure before
report_check_types -max_slew -max_capacitance -violators -max_count 5

# cells and pins as routed
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set routed_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# each round's own steps and repair
if {$stage eq "5_3_fix"} {
  repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
  set hold_setup_margin 0.0
} elseif {$stage eq "5_4_close"} {
  source flow/close.tcl
} else {
  source flow/size.tcl
}

# The hold margin covers only the nets that the repair adds or changes, since
# every other net keeps its extracted parasitics (doc/plan.rst, Derivation of
# sizes and margins).
set hold_margin 0.02
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -match_cell_footprint

# Endpoints that hold repair leaves (RSZ-0064) get a delay cell on their own
# load pin, up to three deep, where setup has room for it.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delays 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend pins [get_full_name [[$path_end vertex] pin]]
  }
  set pins [lsort -unique $pins]
  if {$pins eq ""} break
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 1.0} {
      puts "hold left at $name"
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name hold_delay_$delays -net_name hold_delay_net_$delays
    incr delays
  }
}
puts "$delays delay cells on endpoints that hold repair left"
report_closure repaired

# what the repair changed
set added 0
set resized 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    dict set changed $name 1
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name 1
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $added)}]
puts "repair added $added cells, resized $resized and removed $removed"

# Only new and resized cells move. The tie cells keep their places, and their
# padding is not set, because the routed placement already breaks it at
# u_front/u_classifier/_4988_ (DPL-0011) and the legalizer's check then fails.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
move_off_macros
detailed_placement -max_displacement {600 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set moved [expr {![dict exists $routed_pins [$net getName]] || [dict get $routed_pins [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "$unrouted nets to route again"

# Nets that the routing stage left with violations lose their wires too. In
# the build of the macros on the met4 lines two nets stayed in 24 iterations
# on paths across the calibration grid's obstruction (runs/pin_access.rst).
set report [open $build/reports/${from}_drc.rpt]
set named [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
close $report
foreach name $named {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    error "routing report names [string range $name 4 end], which is not in the database"
  }
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "[$net getName] routed again for its violations"
  }
}

# The clock trunk loses its non-default rule here: the global route drops the
# rule where it is congested (GRT-0273), and with the rule still on the nets
# the repair's detailed routing left 16 trunk nets open, which also bent the
# hold figures (runs/pin_access.rst). A wire kept without its rule is read
# back at the default width, and the one from core_trunk_north_half_1 no
# longer reached core_trunk_north_quarter_2/A in two runs, so each such net
# is routed again at the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "[$net getName] routed again without its non-default rule"
    }
  }
}

file mkdir $build/reports
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_fix.rpt -verbose

# detailed routing and antenna rounds with the routing stage's settings
set congestion $build/reports/congestion.rpt
set overflowed [expr {[file exists $congestion] && [file size $congestion] > 0}]
set iterations [expr {$overflowed ? 8 : 64}]
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set iterations $::env(ROUTE_ITERATIONS)
}
set antenna_iterations [expr {$overflowed ? 8 : 64}]
if {[info exists ::env(ANTENNA_ROUTE_ITERATIONS)]} {
  set antenna_iterations $::env(ANTENNA_ROUTE_ITERATIONS)
}
# Over overflow two antenna rounds of one repair iteration follow. In the
# routability build such a repair stopped in its own global route (GRT-0183)
# on a trunk net, and the global route after it dropped the trunk's
# non-default rule (GRT-0273) and left six trunk nets open. Both came with the
# rule, which no net carries here any more.
set antenna_rounds [expr {$overflowed ? 2 : 4}]
set antenna_args [expr {$overflowed ? {-iterations 1 -ratio_margin 10} : {-iterations 5 -ratio_margin 30}}]

# An ECO route can stop on a pin of an untouched net that finds no access
# point (DRT-1231). That net loses its wire too, is routed globally, and the
# route starts again.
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

    # the stopped route starts again from none of its wires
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
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $::build/reports/congestion_fix.rpt
  }
  error "detailed routing stopped on pin access $attempt times"
}

set route_args [list -output_drc $build/reports/${stage}_drc.rpt -output_maze $build/reports/fix_maze.log \
  -or_seed 7 -verbose 1]
route_eco {*}$route_args -droute_end_iter $iterations

for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  set stopped [catch {repair_antennas sky130_fd_sc_hd__diode_2 {*}$antenna_args} message]
  if {$stopped} {
    puts "antenna repair stopped: $message"
  }

  # A repair that stops leaves its diodes without a global route, and one
  # that ends leaves guides that the router refuses as congested (DRT-0352),
  # so a whole global route follows either way.
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/reports/congestion_fix.rpt
  route_eco {*}$route_args -droute_end_iter $antenna_iterations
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

# The repaired database is timed on its own extraction, with the kit's cut
# resistances set after it is written, as in the final stage.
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

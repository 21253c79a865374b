source flow/open.tcl
set eco $::env(ECO_FLOW)
read_db $::env(BASE_FLOW)/$::env(ECO_BASE_DB)
source flow/repair.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the repaired base carries its filler cells, which the final stage places
# again around the new cells
remove_fillers

# the pins of every routed base net, so that a net that only gains pins keeps
# its wire (below)
set base_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set base_pins [$net getName] [lmap iterm [$net getITerms] {$iterm getName}]
}

# the global router follows every edit from here, with the routing stage's
# layer adjustments
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental -allow_congestion

# base nets by name, by a pin of a named instance, behind the input buffer of
# a port, at the root of the buffers that drive a named net, or at the output
# of an inverter that the base already has on a net
proc base_net {spec} {
  set block [ord::get_db_block]
  lassign $spec kind port pin
  if {$kind eq "inverse"} {
    set net [base_net [lrange $spec 1 end]]
    set todo [list $net]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?inv_} $master]} {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
        if {[regexp {__(clk)?buf_} $master]} {
          lappend todo [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    error "no inverter on [lrange $spec 1 end]"
  }
  set name [string map {[ \\[ ] \\]} $port]
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    root {
      set net [$block findNet $name]
      while {$net ne "NULL"} {
        set driver [lsearch -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : "-"}}] -]
        if {$driver eq ""} {
          error "$port has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?buf_} $master]} {
          if {[regexp {__s?e?d[fl]} $master]} {
            error "$port is driven by a register"
          }
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    port {
      set net [[$block findBTerm $port] getNet]
      foreach iterm [$net getITerms] {
        if {[string match *buf* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm X] getNet]
          break
        }
      }
    }
  }
  if {$net eq "NULL"} {
    error "no net for $spec"
  }
  return $net
}

# delta ports on the base: port, first bit, last bit, base net of each bit
# (%d is the bit plus the offset), offset. The base classifier's y + h has no
# stable name, so its bits are taken at the cells of the end multiplexer's y
# half (bit 8 from the north crossing), which hold for the synthesis of the
# base RTL.
set inputs {
  registers_apb_clk 0 0 {pin u_apb/settings_payload\[37\]$_DFFE_PN0P_ CLK} 0
  registers_apb_rst_n 0 0 {pin u_apb/settings_payload\[37\]$_DFFE_PN0P_ RESET_B} 0
  registers_paddr 2 11 {port apb_paddr\[%d\]} 0
  registers_psel 0 0 {port apb_psel} 0
  registers_penable 0 0 {port apb_penable} 0
  registers_pwrite 0 0 {port apb_pwrite} 0
  registers_pwdata 8 11 {port apb_pwdata\[%d\]} 0
  registers_pready 0 0 {pin u_apb/pready$_DFF_PN0_ Q} 0
  registers_pslverr 0 0 {pin u_apb/pslverr$_DFFE_PN0P_ Q} 0
  registers_calib_idle 0 0 {net u_apb/calib_idle} 0
  registers_calib_req 0 0 {pin u_apb/u_calib_link/req$_DFF_PN0_ Q} 0
  registers_prdata_next_base 8 11 {pin u_apb/prdata\[%d\]$_DFFE_PN0P_ D} 0
  registers_core_clk 0 0 {pin u_link/u_settings_link/captured\[64\]$_DFFE_PP_ CLK} 0
  registers_capture 0 0 {pin u_link/u_settings_link/captured\[64\]$_DFFE_PP_ DE} 0
  registers_commit 0 0 {net u_link/settings_commit} 0
  classifier_x 0 11 {net u_front/classified_data\[%d\]} 0
  classifier_y 0 11 {net u_front/classified_data\[%d\]} 16
  classifier_y_end 0 0 {pin u_front/u_classifier/_2800_ X} 0
  classifier_y_end 1 1 {pin u_front/u_classifier/_2797_ Y} 0
  classifier_y_end 2 2 {pin u_front/u_classifier/_2790_ X} 0
  classifier_y_end 3 3 {pin u_front/u_classifier/_2786_ X} 0
  classifier_y_end 4 4 {pin u_front/u_classifier/_2782_ X} 0
  classifier_y_end 5 5 {pin u_front/u_classifier/_2778_ Y} 0
  classifier_y_end 6 6 {pin u_front/u_classifier/_2774_ X} 0
  classifier_y_end 7 7 {pin u_front/u_classifier/_2769_ X} 0
  classifier_y_end 8 8 {pin u_front/u_classifier/_4739_ X} 0
  classifier_y_end 9 9 {pin u_front/u_classifier/_2762_ Y} 0
  classifier_y_end 10 10 {pin u_front/u_classifier/_2752_ Y} 0
  classifier_y_end_n 11 11 {pin u_front/u_classifier/_2728_ Y} 0
  classifier_x_end 0 11 {net u_front/classified_north_end\[%d\]} 0
  classifier_east_edge 0 11 {net u_front/classified_east_edge\[%d\]} 0
  classifier_north_edge 0 11 {net u_front/classified_north_edge\[%d\]} 0
  classifier_east_edge_n 2 2 {inverse pin u_front/u_classifier/subfield_east\[%d\]$_DFFE_PN0P_ Q} 0
  classifier_north_edge_n 1 2 {inverse pin u_front/u_classifier/subfield_north\[%d\]$_DFFE_PN0P_ Q} 0
  classifier_cut_east_base 0 0 {net u_front/classified_cut_east} 0
  classifier_cut_north_base 0 0 {net u_front/classified_cut_north} 0
  classifier_north_line_base 0 0 {root u_front/classified_key\[6\]} 0
  splitter_stage4_clk 0 0 {pin u_front/u_splitter/stage4_cut_east$_DFFE_PP_ CLK} 0
  splitter_load 0 0 {pin u_front/u_splitter/stage4_cut_east$_DFFE_PP_ DE} 0
  splitter_stage5_clk 0 0 {pin u_front/u_splitter/stage5_cut_east$_DFFE_PP_ CLK} 0
  splitter_tracker_done 0 0 {pin u_front/u_splitter/stage5_cut_east$_DFFE_PP_ DE} 0
  splitter_x 0 3 {pin u_front/u_splitter/stage5_data\[%d\]$_DFFE_PP_ Q} 0
  splitter_y 0 3 {pin u_front/u_splitter/stage5_data\[%d\]$_DFFE_PP_ Q} 16
  splitter_east_cut 0 3 {pin u_front/u_splitter/east_cut\[%d\]$_DFFE_PP_ Q} 0
  splitter_north_cut 0 3 {pin u_front/u_splitter/north_cut\[%d\]$_DFFE_PP_ Q} 0
  splitter_east_cut_n 1 2 {inverse pin u_front/u_splitter/east_cut\[%d\]$_DFFE_PP_ Q} 0
  splitter_north_cut_n 1 2 {inverse pin u_front/u_splitter/north_cut\[%d\]$_DFFE_PP_ Q} 0
  splitter_overlap 0 3 {pin u_link/settings\[%d\]$_DFFE_PN0P_ Q} 36
  splitter_pe_base 0 0 {pin u_front/u_splitter/pe$_DFFE_PP_ Q} 0
  splitter_pn_base 0 0 {pin u_front/u_splitter/pn$_DFFE_PP_ Q} 0
  splitter_tracker_phase_base 0 0 {net u_front/tracker_phase} 0
  splitter_cut_east_base 0 0 {pin u_front/u_splitter/stage5_cut_east$_DFFE_PP_ Q} 0
  splitter_cut_north_base 0 0 {pin u_front/u_splitter/stage5_cut_north$_DFFE_PP_ Q} 0
  splitter_first_base 0 0 {pin u_front/u_splitter/stage5_first$_DFFE_PN0P_ Q} 0
  splitter_second_base 0 0 {pin u_front/u_splitter/out_corner_present$_DFFE_PN0P_ Q} 0
  splitter_corner_queue 0 1 {net u_front/split_corner_queue\[%d\]} 0
  splitter_live_present_base 0 0 {net u_front/split_live_present} 0
  splitter_far_present_base 0 0 {net u_front/split_far_present} 0
  splitter_far_bits_base 0 3 {net u_front/split_far_word\[%d\]} 44
  splitter_corner_bits_base 0 3 {net u_front/split_corner_word\[%d\]} 44
  merge_lane0_base 0 87 {net lane_record\[%d\]} 88
  merge_lane1_base 0 87 {net lane_record\[%d\]} 0
}

# Each delta output takes over the sinks of a base net that lie in its scope
# (an instance name pattern) and whose fan-out reaches only the endpoints
# given, so that one net can feed the old and the new function. A sink whose
# fan-out reaches both kinds stops the stage.
set outputs [string map {ROUTER ^u_front/u_router/ PIECES ^u_front/split_(live|far_|corner_word|corner_queue)} {
  registers_prdata_next 8 11 {pin u_apb/prdata\[%d\]$_DFFE_PN0P_ D} 0 {^u_apb/prdata\[%d\]\$} {}
  classifier_north_line 0 0 {root u_front/classified_key\[6\]} 0 {^u_front/(u_classifier|u_tracker)/} {^u_front/(classified_(key|start|end)\[|u_tracker/)}
  classifier_cut_east 0 0 {net u_front/classified_cut_east} 0 {^u_front/(_|u_tracker/|u_splitter/)} {}
  classifier_cut_north 0 0 {net u_front/classified_cut_north} 0 {^u_front/(_|u_tracker/|u_splitter/)} {}
  splitter_pe 0 0 {pin u_front/u_splitter/pe$_DFFE_PP_ Q} 0 {^u_front/u_splitter/} PIECES
  splitter_pn 0 0 {pin u_front/u_splitter/pn$_DFFE_PP_ Q} 0 {^u_front/u_splitter/} PIECES
  splitter_tracker_phase 0 0 {net u_front/tracker_phase} 0 {^u_front/u_splitter/} PIECES
  splitter_cut_east 0 0 {pin u_front/u_splitter/stage5_cut_east$_DFFE_PP_ Q} 0 {^u_front/u_splitter/} {}
  splitter_cut_north 0 0 {pin u_front/u_splitter/stage5_cut_north$_DFFE_PP_ Q} 0 {^u_front/u_splitter/} {}
  splitter_first 0 0 {pin u_front/u_splitter/stage5_first$_DFFE_PN0P_ Q} 0 {^u_front/u_splitter/} PIECES
  splitter_second 0 0 {pin u_front/u_splitter/out_corner_present$_DFFE_PN0P_ Q} 0 {^u_front/u_splitter/} PIECES
  splitter_corner_present 0 0 {pin u_front/u_splitter/out_corner_present$_DFFE_PN0P_ Q} 0 ROUTER {}
  splitter_live_present 0 0 {net u_front/split_live_present} 0 ROUTER {}
  splitter_far_present 0 0 {net u_front/split_far_present} 0 ROUTER {}
  splitter_far_bits 0 3 {net u_front/split_far_word\[%d\]} 44 ROUTER {far_word\[%d\]\$}
  splitter_corner_bits 0 3 {net u_front/split_corner_word\[%d\]} 44 ROUTER {corner_word\[%d\]\$}
  merge_lane0_kind 0 0 {net lane_record\[%d\]} 96 {^u_lane0/} {}
  merge_lane0_fields 4 6 {net lane_record\[%d\]} 88 {^u_lane0/} {}
  merge_lane1_kind 0 0 {net lane_record\[%d\]} 8 {^u_lane1/} {}
  merge_lane1_fields 4 6 {net lane_record\[%d\]} 0 {^u_lane1/} {}
}]

# new registers: name in the delta, base name (%d is the bit plus the
# offset), offset, and the register after which it joins the scan chain
set registers {
  u_registers.apb_threshold u_apb/sliver_threshold\[%d\] 0 u_apb/settings_payload\[37\]$_DFFE_PN0P_
  u_registers.captured u_link/u_settings_link/captured\[%d\] 65 u_link/u_settings_link/captured\[64\]$_DFFE_PP_
  threshold u_link/sliver_threshold\[%d\] 0 u_link/settings\[40\]$_DFFE_PN1P_
  u_splitter.stage4_fold_east u_front/u_splitter/stage4_fold_east 0 u_front/u_splitter/stage4_cut_east$_DFFE_PP_
  u_splitter.stage4_fold_north u_front/u_splitter/stage4_fold_north 0 u_front/u_splitter/stage4_cut_north$_DFFE_PP_
  u_splitter.stage5_fold_east u_front/u_splitter/stage5_fold_east 0 u_front/u_splitter/stage5_cut_east$_DFFE_PP_
  u_splitter.stage5_fold_north u_front/u_splitter/stage5_fold_north 0 u_front/u_splitter/stage5_cut_north$_DFFE_PP_
}

proc bit_spec {spec bit offset} {
  return [lmap word $spec {format $word [expr {$bit + $offset}]}]
}

# delta netlist: one flat module of kit cells, written by eco/synth.tcl
set text [read [open $eco/delta.v]]
if {[regexp {\n\s*assign } $text]} {
  error "the delta netlist has assignments"
}
set cells [regexp -all -inline {\n\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text]

# delta port bits become the base nets, other delta nets are created
set nets {}
foreach {port first last spec offset} $inputs {
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set nets "$port\[$bit\]" [base_net [bit_spec $spec $bit $offset]]
    if {$first == $last} {
      dict set nets $port [dict get $nets "$port\[$bit\]"]
    }
  }
}
proc delta_net {name} {
  global nets
  set name [regsub -all {\s} [string trimleft [string trim $name] \\] ""]
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create [ord::get_db_block] "eco_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  return [dict get $nets $name]
}

set added {}
set count 0
foreach {match master name pins} $cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_$count"]
  incr count
  lappend added $inst
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    [$inst findITerm $pin] connect [delta_net $net_name]
  }
}
puts "[llength $added] delta cells created"

# new registers take their base names, scan twins, and the clock tree, scan
# enable and chain position of a register of their stage; their own leaf is
# chosen once they are legalized
set flops 0
foreach inst $added {
  set q [$inst findITerm Q]
  if {$q eq "NULL"} continue
  set q_name [string map {eco_ ""} [[$q getNet] getName]]
  set named 0
  foreach {delta_name base_name offset after} $registers {
    set pattern "^[regsub -all {[^A-Za-z0-9_]} $delta_name _](_(\[0-9\]+)_)?\$"
    if {![regexp $pattern $q_name -> - bit]} continue
    if {$bit eq ""} {
      set bit 0
    }
    set name [string map {[ \\[ ] \\]} [format $base_name [expr {$bit + $offset}]]]
    set master [$db findMaster [regsub {__(e?df)} [[$inst getMaster] getName] {__s\1}]]
    set nets_of {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets_of [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set index [lsearch $added $inst]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    lset added $index $inst
    dict for {pin net} $nets_of {
      [$inst findITerm $pin] connect $net
    }
    set reference [$block findInst [string map {[ \\[ ] \\]} $after]]
    [$inst findITerm SCE] connect [[$reference findITerm SCE] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$reference findITerm CLK] getNet]
    set chain [[$reference findITerm Q] getNet]
    foreach iterm [$chain getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect [[$inst findITerm Q] getNet]
      }
    }
    [$inst findITerm SCD] connect $chain
    set named 1
    incr flops
  }
  if {!$named} {
    error "delta register [$inst getName] ($q_name) has no base name"
  }
}
puts "$flops registers joined the scan chains"

# sinks of a net, looking through its buffers; diodes and scan inputs stay
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}
proc sinks {net} {
  global new_cells
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $new_cells [$inst getName]] || [string match *diode* $master]
        || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[regexp {__(clk)?buf_} $master]} {
      lappend found {*}[sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# registers, macros and the module outputs named here end a fan-out; with
# through set, a module output is passed and the fan-out ends at registers
set boundary {^(u_front/(classified|split)_|lane_record)}
proc endpoints {iterm {through 0}} {
  global boundary
  set ends {}
  set todo [list $iterm]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo iterm]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__s?e?d[fl]|__sdl|clkgate} [$master getName]]} {
      dict set ends [plain_name $inst] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[regexp $boundary [plain_name $net]]} {
        dict set ends [plain_name $net] 1
        if {!$through} continue
      }
      if {[llength [$net getBTerms]]} {
        dict set ends port 1
      }
      foreach next [$net getITerms] {
        if {[$next isInputSignal]} {
          lappend todo $next
        }
      }
    }
  }
  return [dict keys $ends]
}

set new_cells {}
foreach inst $added {
  dict set new_cells [$inst getName] 1
}

# A sink whose fan-out reaches both the endpoints given and others is cloned,
# and the clone takes the new net and the sinks on the given side.
proc take {iterm new_net allow} {
  global added new_cells touched
  set ends [endpoints $iterm]
  set inside [llength [lsearch -all -regexp $ends $allow]]
  if {$inside == 0} {
    return 0
  }
  if {$inside == [llength $ends]} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $new_net
    return 1
  }
  set inst [$iterm getInst]
  set block [$inst getBlock]
  set clone [odb::dbInst_create $block [$inst getMaster] "eco_clone_[llength $added]"]
  lappend added $clone
  dict set new_cells [$clone getName] 1
  set output [odb::dbNet_create $block "[$clone getName]_net"]
  set taken 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set copy [$clone findITerm [[$pin getMTerm] getName]]
    if {[$pin isOutputSignal]} {
      $copy connect $output
      foreach sink [sinks $net] {
        incr taken [take $sink $output $allow]
      }
    } elseif {$pin eq $iterm} {
      $copy connect $new_net
    } else {
      $copy connect $net
    }
  }
  return [expr {$taken + 1}]
}

# A buffer whose whole fan-out is taken moves with its tree, so the delta
# output drives the base's own buffering. Other buffers are looked through.
proc take_from {net new_net scope allow} {
  global new_cells touched
  set taken 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $new_cells [$inst getName]] || [string match *diode* $master]
        || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {![regexp {__(clk)?buf_} $master]} {
      if {[regexp $scope [plain_name $inst]]} {
        incr taken [take $iterm $new_net $allow]
      }
      continue
    }
    set ends [endpoints $iterm]
    set inside [llength [lsearch -all -regexp $ends $allow]]
    if {$inside == 0} continue
    if {$inside == [llength $ends] && [regexp $scope [plain_name $inst]]} {
      dict set touched [$net getName] 1
      $iterm disconnect
      $iterm connect $new_net
      incr taken
      # The tree can drive a module output that its own module also reads.
      # Such a sink that serves none of the ends given goes back to the base
      # net: the classifier's cut flag reads the key's line bit, and on the
      # delta's line it would never be set on a vertical seam with a sliver.
      set module [file dirname [plain_name $inst]]
      foreach sink [sinks [[$inst findITerm X] getNet]] {
        if {[file dirname [plain_name [$sink getInst]]] ne $module} continue
        set sink_ends [endpoints $sink]
        set sink_inside [llength [lsearch -all -regexp $sink_ends $allow]]
        if {$sink_inside == [llength $sink_ends]} continue
        if {$sink_inside > 0} {
          error "[plain_name [$sink getInst]] behind [plain_name $inst] reaches both sides"
        }
        dict set touched [[$sink getNet] getName] 1
        $sink disconnect
        $sink connect $net
        puts "[plain_name [$sink getInst]] stays on [plain_name $net]"
      }
    } else {
      incr taken [take_from [[$inst findITerm X] getNet] $new_net $scope $allow]
    }
  }
  return $taken
}

# substitution of the delta outputs
set moved 0
set touched {}

# The overlap reaches the splitter's vertical-seam and horizontal-seam
# arithmetic through shared cells. A sink belongs to the seam whose phase or
# cut register feeds its other inputs (E, N, or EN for the far word's offset,
# which the netlist forms from both), and the delta gives each seam its own
# overlap. Shared inverters are cloned for each seam they serve.
proc seam_of_net {net} {
  global seam_memo
  set name [$net getName]
  if {[dict exists $seam_memo $name]} {
    return [dict get $seam_memo $name]
  }
  dict set seam_memo $name {}
  set seams {}
  if {[plain_name $net] eq "u_front/tracker_phase"} {
    set seams N
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^u_} [plain_name $inst]] && ![regexp {^u_front/u_splitter/} [plain_name $inst]]} continue
      if {[regexp {__s?e?d[fl]} $master]} {
        if {[regexp {^u_front/u_splitter/(pe|east_cut)[\[$]} [plain_name $inst]]} {
          set seams E
        } elseif {[regexp {^u_front/u_splitter/(pn|north_cut)[\[$]} [plain_name $inst]]} {
          set seams N
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend seams {*}[seam_of_net [$input getNet]]
        }
      }
    }
  }
  set seams [lsort -unique $seams]
  dict set seam_memo $name $seams
  return $seams
}
proc seam_of_sink {iterm} {
  set seams {}
  foreach input [[$iterm getInst] getITerms] {
    if {$input eq $iterm || ![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend seams {*}[seam_of_net [$input getNet]]
  }
  return [join [lsort -unique $seams] ""]
}
proc passes {master} {
  return [regexp {__(clk)?(buf|inv)_} $master]
}
proc seams_below {net} {
  global new_cells
  set seams {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $new_cells [$inst getName]] || [string match *diode* $master]
        || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {![regexp {^u_front/u_splitter/} [plain_name $inst]] && ![regexp {__(clk)?buf_} $master]} continue
    if {[passes $master]} {
      lappend seams {*}[seams_below [[$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]] getNet]]
    } else {
      lappend seams [seam_of_sink $iterm]
    }
  }
  return [lsort -unique $seams]
}
proc take_by_seam {net mapping {inverse {}} {partial 0}} {
  global added new_cells touched
  set taken 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $new_cells [$inst getName]] || [string match *diode* $master]
        || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inside [regexp {^u_front/u_splitter/} [plain_name $inst]]
    if {![passes $master]} {
      if {!$inside} continue
      set seam [seam_of_sink $iterm]
      if {![dict exists $mapping $seam]} {
        if {$partial} continue
        error "[plain_name $inst] takes the overlap with seam '$seam'"
      }
      if {[dict get $mapping $seam] ne $net} {
        dict set touched [$net getName] 1
        $iterm disconnect
        $iterm connect [dict get $mapping $seam]
        incr taken
      }
      continue
    }
    set output [$inst findITerm [expr {[regexp {inv} $master] ? "Y" : "X"}]]
    set seams [seams_below [$output getNet]]
    if {![llength $seams]} continue
    # a search for some seams passes over cells that serve none of them, and
    # goes through a cell that serves others as well
    if {$partial} {
      set wanted [lmap seam $seams {expr {[dict exists $mapping $seam] ? $seam : [continue]}}]
      if {![llength $wanted]} continue
      if {[llength $wanted] < [llength $seams]} {
        incr taken [take_by_seam [$output getNet] $mapping $inverse $partial]
        continue
      }
    }
    if {[regexp {inv} $master]} {
      if {!$inside || $partial} {
        error "[plain_name $inst] inverts the overlap where the delta does not expect it"
      }
      # a seam whose overlap the delta also gives inverted skips the inverter
      set skip [dict filter $inverse script {seam -} {expr {$seam in $seams}}]
      if {[dict size $skip]} {
        incr taken [take_by_seam [$output getNet] $skip {} 1]
        set seams [seams_below [$output getNet]]
        if {![llength $seams]} continue
      }
    }
    if {!$inside || [llength $seams] > 1 && [regexp {__(clk)?buf_} $master]} {
      incr taken [take_by_seam [$output getNet] $mapping $inverse $partial]
      continue
    }
    # the inverter keeps its first seam, and a clone serves each other one
    set below [dict create [lindex $seams 0] [$output getNet]]
    foreach seam [lrange $seams 1 end] {
      set clone [odb::dbInst_create [$inst getBlock] [$inst getMaster] "eco_clone_[llength $added]"]
      lappend added $clone
      dict set new_cells [$clone getName] 1
      set clone_net [odb::dbNet_create [$inst getBlock] "[$clone getName]_net"]
      [$clone findITerm A] connect [dict get $mapping $seam]
      [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
      dict set below $seam $clone_net
    }
    set first [dict get $mapping [lindex $seams 0]]
    if {$first ne $net} {
      dict set touched [$net getName] 1
      $iterm disconnect
      $iterm connect $first
      incr taken
    }
    if {[llength $seams] > 1} {
      incr taken [take_by_seam [$output getNet] $below]
    }
  }
  return $taken
}
set seam_memo {}
for {set bit 0} {$bit < 4} {incr bit} {
  set base [base_net [list pin "u_link/settings\[[expr {36 + $bit}]\]\$_DFFE_PN0P_" Q]]
  set mapping [dict create E [delta_net "splitter_east_overlap\[$bit\]"] N [delta_net "splitter_north_overlap\[$bit\]"]]
  set inverse {}
  if {$bit < 3} {
    set inverse [dict create EN [delta_net "splitter_far_overlap_n\[$bit\]"]]
  }
  set taken [take_by_seam $base $mapping $inverse]
  if {$taken == 0} {
    error "the overlap bit $bit takes no sink in the splitter"
  }
  incr moved $taken
}

foreach {port first last spec offset scope allow} $outputs {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set key [expr {$first == $last ? $port : "$port\[$bit\]"}]
    set new_net [delta_net $key]
    set base [base_net [bit_spec $spec $bit $offset]]
    set scope_bit [lindex [bit_spec [list $scope] $bit $offset] 0]
    set allow_bit [lindex [bit_spec [list $allow] $bit $offset] 0]
    if {$allow_bit eq ""} {
      set allow_bit .
    }
    set taken [take_from $base $new_net $scope_bit $allow_bit]
    if {$taken == 0} {
      error "$key takes no sink of [$base getName]"
    }
    incr moved $taken
  }
}
# The base's key, start and end multiplexers also take the east crossing
# uninverted, from the inputs of the gate that drives the line select's root.
# Those sinks take the delta's east line, or the multiplexers would mix the
# two lines on a vertical seam with a sliver.
set line_root [dict get $nets classifier_north_line_base]
set root_driver {}
foreach iterm [$line_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
if {![regexp {__nand2_} [[$root_driver getMaster] getName]]} {
  error "the line select's root is driven by [[$root_driver getMaster] getName], not a nand2"
}
set line_ends {^u_front/(classified_(key|start|end)\[|u_tracker/)}
set line_scope "^(?![regsub -all {[][\\.$^*+?(){}|]} [plain_name $root_driver] {\\&}]\$)u_front/(u_classifier|u_tracker)/"
foreach pin {A B} {
  set crossing [[$root_driver findITerm $pin] getNet]
  incr moved [take_from $crossing [delta_net classifier_east_line] $line_scope $line_ends]
  foreach iterm [$crossing getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $root_driver} continue
    if {[lsearch -regexp [endpoints $iterm] $line_ends] >= 0} {
      error "[plain_name [$iterm getInst]] still takes the base's east crossing"
    }
  }
}

# The line select is the root of the base's own key, start and end
# multiplexers, so it must reach every bit of all three.
set reached {}
foreach iterm [sinks [delta_net classifier_north_line]] {
  foreach end [endpoints $iterm] {
    dict set reached $end 1
  }
}
foreach {name width} {key 6 start 16 end 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $reached "u_front/classified_$name\[$bit\]"]} {
      error "the line select does not reach u_front/classified_$name\[$bit\]"
    }
  }
}

# Past the module outputs, both lines may reach only the key, the start, the
# end and the tracker.
foreach line {classifier_north_line classifier_east_line} {
  foreach iterm [sinks [delta_net $line]] {
    foreach end [endpoints $iterm 1] {
      if {![regexp $line_ends $end]} {
        error "$line reaches $end through [plain_name [$iterm getInst]]"
      }
    }
  }
}

puts "$moved sinks moved to the delta outputs, [llength [lsearch -all [lmap inst $added {$inst getName}] eco_clone_*]] cells cloned"

# cells whose outputs no longer reach anything are removed, buffers of the
# moved sinks among them
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    if {[llength [lsearch -all -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]} continue
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[lsearch -regexp [lmap inst $drivers {[$inst getMaster] getName}] {__s?e?d[fl]|conb}] >= 0} continue
    foreach inst $drivers {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set touched [[$input getNet] getName] 1
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    set sweep 1
  }
}
puts "[llength $removed] dead cells removed: $removed"

# New cells start at the centre of the cells that they connect, taken over
# three passes so that chains of new cells follow their neighbours. An input
# of a logic cell counts only its driver, so a wide base net (an edge
# register, a select) does not draw the cell towards its other sinks. A new
# register launches early in the cycle and can drive the long wire, so the
# logic between base nets is placed by those nets, and new registers count
# only for a cell that has nothing else.
#
# A new flop counts every cell on its nets except its clock leaf, scan enable
# and scan chain, so that its enable and reset keep it in its own unit. Placed
# by its data and outputs alone, the core's threshold copy moved from u_link
# into the splitter and the APB field about 110 um north, and on the base of
# 854d626 the detailed route stopped on a base reset pin without access
# (DRT-1231) and stalled at 973 violations after the retry.
#
# An input that a port's input buffer drives counts the base sinks of its net
# in place of the buffer. The APB buffers stand in the corner under the NF
# queue macro, where the base's global route leaves less than a tenth of the
# tracks free, and the delta's decode placed beside them sent ten nets of the
# stage's global route around that macro.
proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc from_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set input [[$iterm getInst] findITerm A]
    return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]}]
  }
  return 0
}
set placed {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $added {
    set flop [is_flop $inst]
    set near {}
    set early {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
      set input [$iterm isInputSignal]
      set port_sinks [expr {!$flop && $input && [from_port $net]}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set new [dict exists $new_cells [$neighbour getName]]
        if {$port_sinks} {
          if {$new || [$other isOutputSignal] || [[$other getMTerm] getName] eq "SCD"} continue
        } elseif {!$flop && (($input && ![$other isOutputSignal]) || [[$other getMTerm] getName] eq "SCD")} continue
        if {$new && ![dict exists $placed [$neighbour getName]]} continue
        if {!$flop && $new && [is_flop $neighbour]} {
          lappend early [$neighbour getLocation]
        } else {
          lappend near [$neighbour getLocation]
        }
      }
    }
    if {![llength $near]} {
      set near $early
    }
    if {[llength $near]} {
      set x [tcl::mathop::+ {*}[lmap point $near {lindex $point 0}]]
      set y [tcl::mathop::+ {*}[lmap point $near {lindex $point 1}]]
      $inst setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setPlacementStatus PLACED
}
global_connect

# new cells that start inside the tracker's fence join its group, as the
# flow's own repairs do, since the legalizer keeps every other cell out of it
join_regions

# New cells drive base fan-out that the base buffered for its own drivers, so
# each new cell whose net breaks a slew or capacitance limit at placement
# estimates takes the next drive strength of its function. Sizing adds no cell.
read_constraints constraints/shrew_sbc_flow.sdc
proc next_size {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> function size]} {
    return ""
  }
  foreach larger {1 2 4 6 8 12 16} {
    if {$larger <= $size} continue
    set next [[ord::get_db] findMaster "${function}_$larger"]
    if {$next ne "NULL"} {
      return $next
    }
  }
  return ""
}
# A base cell whose net gained new sinks takes its next drive strength in the
# same way, but only where the larger cell fits into free sites beside it, so
# that it moves no cell and adds none; its nets are then routed again.
proc gained_pins {net} {
  global base_pins
  if {![dict exists $base_pins [$net getName]]} {
    return 0
  }
  set before [dict get $base_pins [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm getName] ni $before} {
      return 1
    }
  }
  return 0
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $inst]
}
proc fits_in_place {inst master} {
  global row_cells
  set box [$inst getBBox]
  set x_max [expr {[$box xMin] + [$master getWidth]}]
  set y_max [expr {[$box yMin] + [$master getHeight]}]
  foreach {y cells} $row_cells {
    if {$y >= $y_max} continue
    foreach cell $cells {
      lassign $cell other_min other_max other_top other
      if {$other eq $inst || $other_top <= [$box yMin]} continue
      if {$other_min < $x_max && $other_max > [$box xMin]} {
        return 0
      }
    }
  }
  return 1
}
set resized {}
set resized_base {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set weak {}
  set weak_base {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[dict exists $new_cells [$inst getName]]} {
        dict set weak [$inst getName] $inst
      } elseif {[gained_pins [[sta::sta_to_db_pin $driver] getNet]]} {
        dict set weak_base [$inst getName] $inst
      }
    }
  }
  set changed 0
  dict for {name inst} $weak {
    set next [next_size [[$inst getMaster] getName]]
    if {$next eq ""} continue
    $inst swapMaster $next
    dict set resized $name [$next getName]
    incr changed
  }
  dict for {name inst} $weak_base {
    set next [next_size [[$inst getMaster] getName]]
    if {$next eq "" || ![fits_in_place $inst $next]} continue
    $inst swapMaster $next
    dict set resized_base $name [$next getName]
    incr changed
  }
  puts "sizing round $round: [dict size $weak] new and [dict size $weak_base] base drivers over a limit, $changed resized"
  if {$changed == 0} break
}
puts "[dict size $resized] new cells and [dict size $resized_base] base cells resized"
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
puts "[llength [regexp -all -inline {\(VIOLATED\)} $text]] pins over a slew or capacitance limit at placement estimates"

# The delta is mapped for cell count, and on the base of 9d98a87 its
# arithmetic on the line-select path into the tracker took about 6.2 ns at ss
# in small cells (three fa_1 and three maj3_1 in a row). A new cell on a path
# that misses setup at ss takes the next drive strength of its function when
# the slack at its output gains and the worst slack of the design does not
# fall; otherwise it keeps its cell. Sizing adds no cell and moves no base
# cell. Timed at placement estimates with the propagated tree.
set ::clock_tree_built 1
read_constraints constraints/shrew_sbc_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc eco_worst {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
}
proc eco_cell {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}
proc eco_output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects [eco_cell [$inst getName]] -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
set setup_before [eco_worst]
set upsized {}
for {set round 0} {$round < 8 && [eco_worst] < 0} {incr round} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || ![$db_pin isOutputSignal]} continue
      set name [[$db_pin getInst] getName]
      if {[dict exists $new_cells $name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }
  set gained 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set next [next_size $old]
    if {$next eq ""} continue
    set worst [eco_worst]
    set slack [eco_output_slack $inst]
    replace_cell [eco_cell $name] [$next getName]
    if {[eco_output_slack $inst] > $slack + 0.005 && [eco_worst] >= $worst} {
      dict set upsized $name [$next getName]
      incr gained
    } else {
      replace_cell [eco_cell $name] $old
    }
  }
  puts [format "setup sizing round %d: %d new cells on failing paths, %d take a larger cell, worst %.3f ns" \
    $round [llength $candidates] $gained [eco_worst]]
  if {!$gained} break
}
puts [format "setup at ss at placement estimates: %.3f ns before sizing, %.3f ns after, %d new cells larger" \
  $setup_before [eco_worst] [dict size $upsized]]

# A driver still over its capacitance limit has no larger cell that fits: a
# base gate with no free site beside it (u_merge/_4997_, an o21ai_1, drove the
# delta's sinks 430 um away at 165 fF on the base of 2850f8a) or a threshold
# flop, whose loads lie in the classifier 1.5 mm away. Its loads move behind a
# buffer placed beside it, worst first, while the cells added stay within the
# revision's limit of 250.
set cell_limit 250
estimate_parasitics -placement
tee -quiet -variable text {report_check_types -max_capacitance -violators}
set overloaded [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name slack]
      && (![dict exists $overloaded $name] || $slack < [dict get $overloaded $name])} {
    dict set overloaded $name $slack
  }
}
set buffered 0
foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $overloaded]] {
  if {[llength $added] >= $cell_limit} {
    puts "cell limit reached, $name left over its capacitance limit"
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] != 1} {
    set driver [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_buffer_$buffered -net_name eco_buffer_net_$buffered
  # insert_buffer numbers the name that it is given, so the buffer is found
  # as the loads' new driver
  set inst [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
  if {$inst eq "NULL" || [[[$inst getInst] getMaster] getName] ne "sky130_fd_sc_hd__buf_8"} {
    error "no buffer inserted for $name"
  }
  set inst [$inst getInst]
  lappend added $inst
  dict set new_cells [$inst getName] 1
  puts [format "%s (%.1f fF over its limit) drives %s" $name [expr {-1000 * $slack}] [$inst getName]]
  incr buffered
}
estimate_parasitics -placement
tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
puts "$buffered buffers inserted, [llength [regexp -all -inline {\(VIOLATED\)} $text]] pins over a slew or capacitance limit at placement estimates"

# only the new cells move: every other placed cell is locked while they are
# legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# conb_1 needs a site of padding against npc.2, here only on new tie cells:
# the base keeps its own tie cells where they stand
set ties [lmap inst $added {expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? [$inst getName] : [continue]}}]
if {[llength $ties]} {
  set_placement_padding -instances $ties -left 1 -right 1
}
detailed_placement -max_displacement {200 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New flops move from the leaf of the register they follow in the chain to
# the nearest free-running leaf of the same tree, taken from their legalized
# sites. That register can stand far away: on the base of f5e3d22 the core's
# threshold copy stood 540 to 660 um from the leaf of u_link/settings[40],
# and every clock pin on that leaf went over the slew limit.
proc clock_leaves {root} {
  global new_cells
  set leaves {}
  set todo [list $root]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set registers 0
    set buffered 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clkbuf_} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
          set buffered 1
        }
      } elseif {[regexp {__s?e?df} $master] && ![dict exists $new_cells [$inst getName]]} {
        incr registers
      }
    }
    if {$registers && !$buffered} {
      dict set leaves [$net getName] $registers
    }
  }
  return $leaves
}
set trees {}
foreach inst $added {
  if {![is_flop $inst]} continue
  set clock [[$inst findITerm CLK] getNet]
  set root $clock
  while {[set driver [$root getFirstOutput]] ne "NULL" && [regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {![dict exists $trees [$root getName]]} {
    dict set trees [$root getName] [clock_leaves $root]
  }

  # a leaf has room while it clocks fewer registers than the largest leaf
  # of the base tree
  set leaves [dict get $trees [$root getName]]
  set room [tcl::mathfunc::max {*}[dict values $leaves]]
  lassign [$inst getLocation] x y
  set best ""
  dict for {name count} $leaves {
    if {$count >= $room} continue
    lassign [[[[$block findNet $name] getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $name
    }
  }
  dict set trees [$root getName] $nearest [expr {[dict get $leaves $nearest] + 1}]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [$block findNet $nearest]
  puts [format "%s joins %s, %.1f um away, from %s" [$inst getName] $nearest [ord::dbu_to_microns $best] [$clock getName]]
}

# nets that lost or gained a pin are routed again
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  dict set rerouted $name 1
}
# a base cell that took a larger size has new pin shapes
set reshaped [dict create]
foreach name [dict keys $resized_base] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
      dict set reshaped [$net getName] 1
    }
  }
}

# The base's repair stage left clock trunk nets open under their non-default
# rule, and the detailed route stopped on them after its fourth pass
# (DRT-0206, pins not visited). Every net with the rule loses it and its
# wires, and is routed again with the others.
set trunk 0
set without_rule [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set rerouted [$net getName] 1
    dict set without_rule [$net getName] 1
    incr trunk
  }
}
puts "$trunk nets lose their non-default rule"
# A base net that only gains pins keeps its wire, and the router adds the
# branches to the new pins. Routed again from nothing, the APB nets that the
# delta's decode taps left the corner under the NF macro, whose channel the
# rest of the base fills, and came back round the macro: net8 took 2.6 mm of
# wire for 0.2 mm of half-perimeter on the base of ced934d, and those nets
# broke the slew limit by up to 3.6 ns. A net that lost a pin is routed again,
# since its wire still reaches that pin.
set kept 0
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  if {![dict exists $without_rule $name] && ![dict exists $reshaped $name] && [dict exists $base_pins $name] && ![llength [lmap pin [dict get $base_pins $name] {expr {$pin in $pins ? [continue] : $pin}}]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -allow_congestion
puts "[dict size $rerouted] nets routed again, $kept of them from the wires that they keep"

# The base database still has routing violations at the turned queue macros,
# so the router cannot end clean on it. In the repair stage that builds it the
# count stood within 1% of its last value from the sixth pass on, and the ECO
# keeps that stage's cap of nine passes (end iteration 8) over overflow.
# ECO_ROUTE_ITERATIONS overrides the end iteration, and 0 leaves out the route.
set iterations 8
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
  set iterations $::env(ECO_ROUTE_ITERATIONS)
}

# A route on the routed base can stop on a pin of an untouched net that finds
# no access point (DRT-1231), or on a net that it leaves open (DRT-0206). That
# net loses its wire too, is routed globally, and the route starts again.
proc route_eco {args} {
  global eco
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {tee -variable text [list detailed_route {*}$args]} message]} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    set opens [regexp -all -inline {Error: (\S+) \d+ pin not visited} $text]
    if {$pins eq "" && $opens eq ""} {
      error $message
    }
    foreach {line name} $opens {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "$name routed again, open after the route"
    }
    foreach {line pin} $pins {
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      set net [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "[$net getName] routed again for $pin"
    }
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $eco/reports/congestion_eco.rpt
  }
  error "detailed routing stopped on pin access $attempt times"
}

file mkdir $eco/reports
if {$iterations > 0} {
  route_eco -output_drc $eco/reports/5_8_eco_drc.rpt -or_seed 7 -verbose 1 -droute_end_iter $iterations
  check_antennas -report_file $eco/reports/5_8_eco_antennas.log
}

global_connect
check_supplies
write_db $eco/5_8_eco.odb

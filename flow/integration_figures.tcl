# Figures of the integration notes that the final database and the hand-off
# views give: pin spans, supply straps, macro boxes, the mean clock arrival at
# the registers by corner, and the drivers that the hand-off netlist and SPEF
# leave without parasitics. Each corner's arrivals are read in a session with
# that corner's parasitics only, as the hand-off models are written. Every
# figure is one line "figure name: value"; a missing view stops the script.
set source $::env(HANDOFF_SOURCE)
set handoff $::env(HANDOFF)
set corner $::env(FIGURES_CORNER)
set extraction [dict get {ss slow tt typical ff fast} $corner]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
foreach file [list $source/6_final.odb $source/6_final_$extraction.spef $handoff/shrew_sbc_func.sdc] {
  if {![file exists $file]} {
    error "no $file"
  }
}

read_liberty $cells/$library.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $source/views/$sram.lib
}
read_db $source/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value {digits 2}} {
  return [format %.${digits}f [expr {$value / double($::dbu)}]]
}

# the outline and the layout figures, once, with the ss corner
if {$corner eq "ss"} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "figure die: [um [$die xMin] 3] to [um [$die xMax] 3], [um [$die yMin] 3] to [um [$die yMax] 3]"
  puts "figure core: [um [$core xMin] 3] to [um [$core xMax] 3], [um [$core yMin] 3] to [um [$core yMax] 3]"

  # pin centres by port group and edge
  set groups {
    shot {^shot_}
    clk_core {^clk_core$}
    lane0 {^lane0_}
    lane1 {^lane1_}
    apb {^apb_}
    clk_apb {^clk_apb$}
    rst_apb_n {^rst_apb_n$}
    rst_core_n {^rst_core_n$}
    test {^(scan_en|test_mode|scan_in|scan_out)}
  }
  foreach {group pattern} $groups {
    set xs {}
    set ys {}
    set layers {}
    set edges {}
    foreach bterm [$block getBTerms] {
      if {![regexp $pattern [$bterm getName]]} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend xs $x
          lappend ys $y
          dict set layers [[$box getTechLayer] getName] 1
          if {[$box yMax] >= [$die yMax]} {
            dict set edges north 1
          } elseif {[$box yMin] <= [$die yMin]} {
            dict set edges south 1
          } elseif {[$box xMin] <= [$die xMin]} {
            dict set edges west 1
          } else {
            dict set edges east 1
          }
        }
      }
    }
    if {![llength $xs]} {
      error "no pin in group $group"
    }
    set edge [join [dict keys $edges] ,]
    if {$edge in {north south}} {
      set span "x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]]"
    } else {
      set span "y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"
    }
    puts "figure pins $group: $edge, [join [dict keys $layers] ,], $span"
  }

  # met5 straps of each supply net, by the y of their centres
  foreach name {vccd1 vssd1} {
    set centres {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
        lappend centres [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set centres [lsort -real -unique $centres]
    puts "figure straps $name: [llength $centres] at y $centres"
  }

  # macros
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] {
    set box [$inst getBBox]
    puts "figure macro [$inst getName]: [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]], [um [$box yMin]] to [um [$box xMax]], [um [$box yMax]]"
  }
}

# mean rising arrival of each clock at its registers' clock pins, without
# derates, on the final database with this corner's extraction
read_spef $source/6_final_$extraction.spef
read_sdc $handoff/shrew_sbc_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
foreach clock {core_clk apb_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register clock pin of $clock"
  }
  puts [format "figure mean arrival %s %s: %.3f ns over %d clock pins" $clock $corner [expr {$total / $count}] $count]
}

# drivers of the hand-off netlist that its SPEF leaves without parasitics
if {$corner eq "ss"} {
  tee -quiet -variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "no count of unannotated drivers in: $text"
  }
  puts "figure unannotated drivers: $unannotated"
}

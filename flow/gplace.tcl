source flow/open.tcl
read_db $build/2_6_scan.odb
read_constraints constraints/shrew_sbc_flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

proc make_region {name type x0 y0 x1 y1 insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s: %d cells, %.0f um2 in %.0f x %.0f um at (%.0f %.0f)" $name [llength $insts] [cell_area $insts] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}

# tracker cells
set tracker {}
foreach inst [$block getInsts] {
  if {[regexp {(^|[./])u_tracker[./]} [$inst getName]]} {
    lappend tracker $inst
  }
}
if {[llength $tracker] == 0} {
  error "no cells of u_tracker"
}

# backing array cone
# The backing array is read only by the restore of an operation's own line
# and written one cycle after a replacement, so it is not part of the loop.
# Its flops, the gates that feed only them and the gates fed only by them and
# the op_line select are placed beside the loop instead of inside it, where
# their wiring overflowed the routing. The cone stops at registers, so the victim select
# stays with the records.
set backing [dict create]
foreach inst $tracker {
  if {[regexp {backing_(end|phase)} [$inst getName]]} {
    dict set backing $inst 1
  }
}
set flops [dict size $backing]

# op_line and the buffers and inverters that synthesis put on it
set select [dict create]
foreach inst $tracker {
  if {[regexp {op_line} [$inst getName]]} {
    dict set select $inst 1
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $tracker {
    if {[dict exists $select $inst] || ![regexp {__(buf|inv|clkbuf)_} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict exists $select [$driver getInst]]} {
          dict set select $inst 1
          set changed 1
        }
      }
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $tracker {
    if {[dict exists $backing $inst] || [[$inst getMaster] isSequential]} continue
    set loads 0
    set outside 0
    set drivers 0
    set foreign 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          if {[[$load getMTerm] getName] in {SCD SCE}} continue
          incr loads
          if {![dict exists $backing [$load getInst]]} {
            incr outside
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          incr outside
        }
      } elseif {[$iterm isInputSignal]} {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {CLK SCE SCD}} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $backing $source]} {
            incr drivers
          } elseif {![dict exists $select $source]} {
            incr foreign
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          incr foreign
        }
      }
    }
    if {($loads > 0 && $outside == 0) || ($drivers > 0 && $foreign == 0)} {
      dict set backing $inst 1
      set changed 1
    }
  }
}
set loop {}
foreach inst $tracker {
  if {![dict exists $backing $inst]} {
    lappend loop $inst
  }
}
# The calibration grid's port 1 capture flops join them, because the region
# covers every dout1 pin on the grid's north face.
foreach inst [$block getInsts] {
  if {[regexp {^u_front[./]u_input[./]} [$inst getName]] || [regexp {^u_calib[./]u_ram[./]port1_read_data} [$inst getName]]} {
    lappend loop $inst
  }
}
set backing [dict keys $backing]
puts "backing array: $flops flops, [llength $backing] cells, [dict size $select] select cells"

# tracker region
# The loop is kept over the calibration grid, from the grid's halo to the
# north edge and across the grid's full width. Its global routes overflowed
# by one track in about 300 routing cells at 32% over 633 um, where the
# band's horizontal capacity is only met1 and met3.
set calib [[sta::sta_to_db_inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" u_calib*]] getBBox]
set centre [expr {([$calib xMin] + [$calib xMax]) / 2}]
set small_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *32x256* [[$inst getMaster] getName]]} {
    set small_top [expr {max($small_top, [[$inst getBBox] yMax])}]
  }
}
set bottom [expr {[$calib yMax] + 10 * $dbu}]
set loop_west [$calib xMin]
set loop_east [$calib xMax]
make_region tracker INCLUSIVE $loop_west $bottom $loop_east [$core yMax] $loop

# front region
# The classifier, splitter and router lie west of the loop at 35%, over the
# NS macros, with the front's event registers. Left free, those sat 2 mm west
# beside the status counters at the end of paths from the tracker and the
# shot pins. Left free they were pushed into both central channels by the
# tracker's region, and their wiring then crossed the calibration grid. The
# input buffer stays with the loop, under the shot pins.
set front {}
foreach inst [$block getInsts] {
  if {[regexp {^u_front[./](u_(classifier|splitter|router)[./]|events)} [$inst getName]]} {
    lappend front $inst
  }
}
set front_bottom [expr {$small_top + 10 * $dbu}]
set width [expr {round([cell_area $front] / 0.35 / [ord::dbu_to_microns [expr {[$core yMax] - $front_bottom}]] * $dbu)}]
make_region front INCLUSIVE [expr {$loop_west - $width}] $front_bottom $loop_west [$core yMax] $front

# backing array region
# It lies east of the loop over the ES macros, whose band is taller than the
# calibration grid's, at 30%.
set backing_bottom [expr {$small_top + 10 * $dbu}]
set width [expr {round([cell_area $backing] / 0.30 / [ord::dbu_to_microns [expr {[$core yMax] - $backing_bottom}]] * $dbu)}]
make_region tracker_backing INCLUSIVE $loop_east $backing_bottom [expr {$loop_east + $width}] [$core yMax] $backing

# APB block at the west end, under the west pins
# Placed freely it settled between the NS macros, and its wiring to the west
# pins crossed the NF and NS macros.
set apb {}
foreach inst [$block getInsts] {
  if {[regexp {^u_apb[./_]} [$inst getName]]} {
    lappend apb $inst
  }
}
set lowest [$core yMax]
set westmost [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $westmost} {
    set westmost [[$inst getBBox] xMin]
    set lowest [[$inst getBBox] yMin]
  }
}
set top [expr {$lowest - 10 * $dbu}]
set width [expr {round([cell_area $apb] / 0.40 / (double($top - [$core yMin]) / $dbu) * $dbu)}]
make_region apb INCLUSIVE [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] $top $apb

# The placer spreads cells where the global router overflows, with the
# routing stage's layer adjustments. On wire length alone it packed the band
# under the calibration grid, where the merge, lane 0, the output rings and the
# lane records to lane 1 meet, and global routing overflowed there.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.45 -pad_left 1 -pad_right 1 -routability_driven -routability_use_grt

# queue capture flops at their macro pins
# The placer drew each queue's read capture flop towards the transport
# registers, up to 1.6 mm from the dout pin that has half a cycle to reach it.
# Each now stands just outside the macro's halo, facing its pin, and detailed
# placement legalizes it there. The calibration grid's capture flops are left
# to the placer and the tracker region: a row of them under the grid's south
# face crowded the merge's corner of the west channel.
set halo [expr {10 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*)[./]port([01])_read_data\\?\[([0-9]+)\\?\]} [$inst getName] -> wrapper port bit]} continue
  if {![[$inst getMaster] isSequential] || [string match u_calib* $wrapper]} continue
  set macro [$block findInst "$wrapper/u_macro"]
  if {$macro eq "NULL"} {
    error "no macro for [$inst getName]"
  }
  set pin [$macro findITerm "dout$port\[$bit\]"]
  if {$pin eq "NULL"} {
    error "no pin dout$port\[$bit\] on [$macro getName]"
  }
  set box [$macro getBBox]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  # the pin lies inside the outline, on the face that it is nearest
  set faces [list \
    [list [expr {[$pin_box xMin] - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] $pin_y] \
    [list [expr {[$box xMax] - [$pin_box xMax]}] [expr {[$box xMax] + $halo}] $pin_y] \
    [list [expr {[$pin_box yMin] - [$box yMin]}] [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
    [list [expr {[$box yMax] - [$pin_box yMax]}] [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $halo}]]]
  set location [lrange [lindex [lsort -integer -index 0 $faces] 0] 1 2]
  $inst setLocation {*}$location
  incr moved
}
puts "queue capture flops at their pins: $moved"
if {$moved == 0} {
  error "no capture flops found"
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $build/3_1_gplace.odb

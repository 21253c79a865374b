set out $::env(HANDOFF)
read_db $::env(HANDOFF_SOURCE)/6_final.odb

write_verilog $out/shrew_sbc.v
write_verilog -include_pwr_gnd $out/shrew_sbc_pg.v

# Each layer that the block uses is obstructed over its whole outline, because
# met1 to met4 carry its wiring and met5 its straps and fill. The met5 straps
# are the vccd1 and vssd1 pins.
write_abstract_lef -bloat_occupied_layers $out/shrew_sbc.lef.raw

# antenna areas of the kit's cell pins
set areas {}
set lef [open $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
while {[gets $lef line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> master]} continue
  if {[regexp {^  PIN (\S+)} $line -> pin]} continue
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
    dict set areas $master $pin $kind $area
  }
}
close $lef

# The abstract carries no antenna data, so the chip's router would see every
# pin unprotected. Each signal pin gets the gate and diffusion area of the
# cells on its net inside the block (port buffers, drivers and diodes).
set block [ord::get_db_block]
set antenna {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![dict exists $areas [$master getName] [[$iterm getMTerm] getName]]} continue
    set pin [dict get $areas [$master getName] [[$iterm getMTerm] getName]]
    if {[dict exists $pin GATE]} { set gate [expr {$gate + [dict get $pin GATE]}] }
    if {[dict exists $pin DIFF]} { set diff [expr {$diff + [dict get $pin DIFF]}] }
  }
  dict set antenna [$bterm getName] [list $gate $diff]
}

set raw [open $out/shrew_sbc.lef.raw]
set lef [open $out/shrew_sbc.lef w]
while {[gets $raw line] >= 0} {
  puts $lef $line
  regexp {^  PIN (\S+)} $line -> pin
  if {[string trim $line] eq "USE SIGNAL ;" && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diff
    if {$gate > 0} { puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate] }
    if {$diff > 0} { puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diff] }
  }
}
close $raw
close $lef
file delete $out/shrew_sbc.lef.raw

set corner $::env(HANDOFF_CORNER)
read_db $::env(HANDOFF_SOURCE)/6_final.odb

# one corner a session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level
set conditions [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$conditions.lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(SBC_VIEWS)/$sram.lib
}
set sta_gated_clock_checks_enabled 1

read_sdc $::env(FLOW_BUILD)/timing_model.sdc
read_spef $::env(HANDOFF)/shrew_sbc_$corner.spef

set out $::env(HANDOFF)/shrew_sbc_$corner.lib
write_timing_model -library_name shrew_sbc_$conditions -cell_name shrew_sbc $out.raw

# The model lists vccd1 and vssd1 as signal inputs. They are rewritten as
# supply pins, so that the chip's tools do not take them for signals.
set file [open $out.raw]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (vccd1, $voltage);\n  voltage_map (vssd1, 0.0);\n" text
foreach {net type} {vccd1 primary_power vssd1 primary_ground} {
  set pattern [string map [list NET $net] {pin\("NET"\) \{[^\}]*\}}]
  set supply [string map [list NET $net TYPE $type] "pg_pin(\"NET\") {\n      pg_type : TYPE;\n      voltage_name : NET;\n    }"]
  if {[regsub $pattern $text $supply text] != 1} {
    error "timing model: no single pin $net"
  }
}
set file [open $out w]
puts -nonewline $file $text
close $file
file delete $out.raw

set platform $::env(FLOW_HOME)/platforms/sky130hd
set lib $platform/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

yosys read_liberty -lib $lib
yosys read_slang {*}$::env(ECO_DELTA_FILES)
yosys hierarchy -check -top sbc_eco
yosys synth -flatten -top sbc_eco
yosys opt -purge

# Every delta register has a scan twin with the same reset and enable.
yosys dfflibmap -liberty $lib {*}$dont_use
yosys opt

# The stock area script maps for delay first and gave 547 cells for the
# classifier's delta, against 298 with the cut-based area mapper.
set script $::env(ECO_BUILD)/abc_area.script
set out [open $script w]
puts $out "strash\ndch -f\n&get -n\n&nf -a\n&put\ntopo"
close $out
# Yosys takes back single-output cells only, so the adder cells stay out of
# the mapping.
yosys abc -script $script -liberty $lib {*}$dont_use -dont_use sky130_fd_sc_hd__fa* -dont_use sky130_fd_sc_hd__ha*
yosys setundef -zero
yosys opt_clean -purge
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys check -assert
yosys tee -o $::env(ECO_BUILD)/delta_stat.txt stat -liberty $lib
yosys write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_BUILD)/delta.v

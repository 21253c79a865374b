create_clock -name core_clk -period $core_period [get_ports clk_core]
create_clock -name apb_clk -period $apb_period [get_ports clk_apb]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation at every corner, after Multi-Corner Timing Analysis
# (Advanced Multi-Corner Techniques, On-Chip Variation)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the srams have a typical view only, so their own delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# also the limit for the sram address and mask pins in place of the 0.04 ns of
# their view
set_max_transition 0.75 [current_design]

# Paths between the clocks are bounded by one core_clk period of the mode:
# 12.195 ns in functional mode, 50 ns in shift mode, where scan_en and
# test_mode have an input delay against each clock and their arrival against
# one clock reaches the other clock's registers.
# Settings cross from apb_clk by a request and acknowledge handshake, and the
# payload is held while the request is high.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# the held payload needs no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# status crosses back from core_clk by the same handshake
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the held status needs no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# the resets are asserted asynchronously and released through synchronizers,
# so the pins are bounded like a crossing
set_max_delay 12.195 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# and have no hold check
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

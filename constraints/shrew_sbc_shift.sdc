set core_period 50.0
set apb_period 50.0
source constraints/shrew_sbc_clocks.sdc

# shift mode holds test mode on and leaves scan enable free, so the chains,
# the capture paths, the reset bypass and the scan-enable tree are all timed
set_case_analysis 1 [get_ports test_mode]

set shot_budget [expr {0.45 * $core_period}]
set lane_budget [expr {0.45 * $core_period}]
set apb_budget [expr {0.45 * $apb_period}]
source constraints/shrew_sbc_ports.sdc

# The tester drives scan_en against each clock, so it has an input delay for
# both. Its arrival against one clock is not a crossing into the other domain,
# which the crossing bound of 12.195 ns between the clocks would otherwise take
# with the 22.5 ns budget in it.
set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]

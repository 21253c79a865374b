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


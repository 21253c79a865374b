set core_period 50.0
set apb_period 50.0
source constraints/shrew_sbc_clocks.sdc

# shift mode holds scan enable and test mode on, so the chains and the reset
# bypass are timed and the capture paths are not
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set shot_budget [expr {0.45 * $core_period}]
set lane_budget [expr {0.45 * $core_period}]
set apb_budget [expr {0.45 * $apb_period}]
source constraints/shrew_sbc_ports.sdc

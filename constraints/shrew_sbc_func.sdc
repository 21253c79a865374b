set core_period 12.195
set apb_period 20.0
source constraints/shrew_sbc_clocks.sdc

# functional mode holds scan and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set shot_budget 4.9
set lane_budget 5.5
set apb_budget 9.0
source constraints/shrew_sbc_ports.sdc

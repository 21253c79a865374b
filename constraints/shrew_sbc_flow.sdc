set core_period 12.195
set apb_period 20.0
source constraints/shrew_sbc_clocks.sdc

set shot_budget 4.9
set lane_budget 5.5
set apb_budget 9.0
source constraints/shrew_sbc_ports.sdc

# scan_en and test_mode stay free, so that repair sees the shift paths and the
# reset bypass. Neither changes within a functional cycle, so only their hold
# is checked here. Shift mode times the setup of scan_en at 50 ns, and test_mode
# is a static pin that both sign-off modes hold.
set_false_path -setup -from [get_ports {scan_en test_mode}]

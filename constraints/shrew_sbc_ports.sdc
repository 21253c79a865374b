set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# shot input
set shot_in [get_ports {shot_valid shot_data[*]}]
set_input_delay {*}$core_outside -max $shot_budget $shot_in
set_input_delay {*}$core_outside -min 0.0 $shot_in
set_output_delay {*}$core_outside -max $shot_budget [get_ports shot_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports shot_ready]

# output lanes
set lane_in [get_ports {lane0_ready lane1_ready}]
set lane_out [get_ports {lane0_valid lane0_data[*] lane0_tag[*] lane1_valid lane1_data[*] lane1_tag[*]}]
set_input_delay {*}$core_outside -max $lane_budget $lane_in
set_input_delay {*}$core_outside -min 0.0 $lane_in
set_output_delay {*}$core_outside -max $lane_budget $lane_out
set_output_delay {*}$core_outside -min 0.0 $lane_out

# apb
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max $apb_budget $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# scan chains 0 to 7 run on core_clk, chain 8 on apb_clk
set core_test [expr {0.45 * $core_period}]
set apb_test [expr {0.45 * $apb_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_test $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_test $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$apb_outside -max $apb_test [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_test [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# scan enable and test mode reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls
set_input_delay {*}$apb_outside -max $apb_test -add_delay $test_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $test_controls

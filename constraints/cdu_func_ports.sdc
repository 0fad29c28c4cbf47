source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# FETCH
set fetch_inputs [get_ports {fetch_req_valid fetch_req_addr[*]}]
set fetch_outputs [get_ports {fetch_req_ready fetch_rsp_valid fetch_rsp_error fetch_rsp_data[*]}]
set_input_delay {*}$outside -max 2.5 $fetch_inputs
set_input_delay {*}$outside -min 0.0 $fetch_inputs
set_output_delay {*}$outside -max 2.5 $fetch_outputs
set_output_delay {*}$outside -min 0.0 $fetch_outputs

# FILL
set fill_inputs [get_ports {fill_arready fill_rvalid fill_rdata[*] fill_rresp[*] fill_rlast}]
set fill_outputs [get_ports {fill_arvalid fill_araddr[*] fill_arlen[*] fill_rready}]
set_input_delay {*}$outside -max 3.3 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
set_output_delay {*}$outside -max 3.3 $fill_outputs
set_output_delay {*}$outside -min 0.0 $fill_outputs

# CONFIGURATION
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
set_input_delay {*}$outside -max 3.1 $cfg_inputs
set_input_delay {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 3.1 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# RESET AND SCAN
set test_inputs [get_ports {rst_n scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.1 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.1 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

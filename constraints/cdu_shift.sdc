# CLOCK
create_clock -name core_clk -period 25.0 [get_ports clk]

source constraints/cdu_environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {fetch_* fill_* cfg_* rst_n scan_*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

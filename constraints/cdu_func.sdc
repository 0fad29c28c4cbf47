# CLOCK
create_clock -name core_clk -period 6.25 [get_ports clk]

# Capture is timed at speed with every scan multiplexer and clock gate test enable on its functional setting.
set_case_analysis 0 [get_ports scan_en]

source constraints/cdu_environment.sdc
source constraints/cdu_func_ports.sdc

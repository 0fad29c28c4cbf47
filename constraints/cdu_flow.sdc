# CLOCK
create_clock -name core_clk -period 6.25 [get_ports clk]

# scan_en is left free here, so that placement and repair also see the shift paths and the scan_en tree.
source constraints/cdu_environment.sdc
source constraints/cdu_func_ports.sdc

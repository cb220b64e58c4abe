# Clocks alone, so every port and the crossings are left unconstrained.
create_clock -name clk_core -period 1149 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_case_analysis 0 [get_ports scan_en]

# Bad input for flow/eco_sdc.tcl: constraints whose core clock keeps 1,149 ps whatever period the
# round asks for. The script must fail on it.
create_clock -name clk_core -period 1149 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

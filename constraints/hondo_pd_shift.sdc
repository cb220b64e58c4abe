# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# MODE
# Shift selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/hondo_pd_common.sdc

# PORT BUDGETS
# Every port gets 40% of the shift period against its own clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

set core_inputs [get_ports [concat {prim_in_valid prim_in_data[*] eng*_ready l2_in_* scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {prim_in_ready eng*_valid eng*_data[*] l2_out_*} $core_scan_out]]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]

set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

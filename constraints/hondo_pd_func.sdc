# CORE CLOCK
# The period stays a variable so that the 900 MHz configuration can set it before this file is read.
if {![info exists core_period]} {
  set core_period 1149
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# REGISTER CLOCK
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# MODE
# Scan shift is off in functional use, so the test pins of clock gates and scan flops hold still.
set_case_analysis 0 [get_ports scan_en]

source constraints/hondo_pd_common.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# primitive input
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports {prim_in_valid prim_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {prim_in_valid prim_in_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports prim_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports prim_in_ready]

# engine outputs
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports eng*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports eng*_ready]
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] [get_ports {eng*_valid eng*_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {eng*_valid eng*_data[*]}]

# L2 return bus
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {l2_in_valid l2_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {l2_in_valid l2_in_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports {l2_out_valid l2_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {l2_out_valid l2_out_data[*]}]

# register port
set_input_delay {*}$reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

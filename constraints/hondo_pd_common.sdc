# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {eng*_valid eng*_data[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its arcs carry 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# RESETS
# Both resets are asynchronous at the pins and only feed their two-flop synchronizers, so they are
# bounded like a crossing and carry no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# REGISTER PORT CROSSINGS
# The request goes to clk_core and the completion back to clk_reg through two-flop synchronizers.
# Both are bounded at 1 ns from register to register and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins {bridge.request_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {bridge.request_sync.first_stage*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {bridge.completion_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {bridge.completion_sync.first_stage*/D}]

# Write flag, address and write data stay still while the request is high, and clk_core copies
# them only once the synchronized request is seen. They are bounded like the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_pins {bridge.copy_*/D}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_pins {bridge.copy_*/D}]

# The read value is held in clk_core from the access until the completion has been synchronized
# into clk_reg, which is when the port register loads it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {bridge.port_rdata*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {bridge.port_rdata*/D}]

# SCAN CHAINS
# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

source constraints/hondo_pd_func.sdc

# A misspelt port, which the flow check must refuse.
set_input_delay -clock clk_core 100 [get_ports prim_in_dta*]

# CORE CLOCK AT 900 MHZ
# Read after hondo_pd_func.sdc. The limits ask at least 34.5 ps of clk_core setup uncertainty at
# either period, more than 3% of 1,111 ps (33.4 ps), so the 900 MHz revision keeps 34.5 ps.
set_clock_uncertainty -setup 34.5 [get_clocks clk_core]

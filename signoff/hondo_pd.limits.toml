kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.149
uncertainty_ns = [0.008, 0.0345]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["clk_reg"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["prim_in_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["eng*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
load_ff = 10.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_prims_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Die outline of 183.600 x 122.580 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 22505
max = 22506

kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_64x64 = 3.0
fakeram7_256x32 = 1.0

[timing]
max_delay_ns = 0.888

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_min_cycles"
min = 28

[[goal]]
figure = "bench_latency_max_cycles"
max = 28

# Outline of release 1.0 (354.24 by 177.12 um): two rows of four tiles at 58% utilization,
# channels of at most 12 um, the bands and strips, 2:1. Neighbours abut it, so it stays.
# The bound is 0.5% above it.
[[goal]]
figure = "die_area_um2"
max = 63057

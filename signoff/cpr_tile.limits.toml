kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline of release 1.0 (63.67 by 76.14 um), whose core holds 58% final standard-cell utilization;
# neighbours abut it, so it stays. The bound is 0.5% above it.
[[goal]]
figure = "die_area_um2"
max = 4872

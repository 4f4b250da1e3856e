kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[goal]]
figure = "bench_router_gbps"
min = 855.0

[[goal]]
figure = "bench_congestion_react_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 10527

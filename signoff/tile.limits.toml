kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_words_per_cycle"
min = 5.0

# outline at RTL freeze: square tile at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 7350

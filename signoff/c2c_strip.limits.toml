# c2c_strip: the strip partition, placed four times in pienzara_c2c
kind = "block"
kit = "ihp-sg13g2"

# planned 29,000 cells; ceiling at twice that
cells = 58000

# static drop: 3% per rail in all, 1.5% of it in the partition
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# flag latency after the last pixel it depends on enters
[[goal]]
figure = "bench_flag_latency_cycles"
max = 12

# outline fixed at RTL freeze: 1,203.84 x 1,156.68 um (1.39 mm2)
[[goal]]
figure = "die_area_um2"
min = 1392000
max = 1393000

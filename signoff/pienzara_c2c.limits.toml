# pienzara_c2c: the top, with c2c_strip placed four times
kind = "block"
kit = "ihp-sg13g2"

# planned 18,000 cells of its own; ceiling at twice that
cells = 36000

# axi_clk is divided from clk outside the block, with aligned edges
related_clocks = [["clk", "axi_clk"]]

# static drop: 3% per rail in all, 1.5% of it in the top
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, TopMetal2 added for power
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# AXI4-Lite clock, 75 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 13.3333
uncertainty_ns = [0.05, 0.2]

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

# pixel taps
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# records out, stream ready in
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# AXI4-Lite, from the control hub across the die
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

# throughput: 8 pixels per cycle, lines up to 280 kHz
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_line_rate_khz"
min = 280.0

# outline fixed at RTL freeze: 4,956.96 x 1,417.50 um (7.03 mm2), 3.5:1
[[goal]]
figure = "die_area_um2"
min = 7026000
max = 7027000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.45
max = 3.55

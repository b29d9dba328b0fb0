# Bad case for flat timing

# Take 4 ns of every clk period as uncertainty, which no register path meets
set_clock_uncertainty -setup 4.0 [get_clocks clk]

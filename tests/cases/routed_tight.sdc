# Tight clock fault case

# Take 200 ps more of the core period and add 92 ps to hold
source constraints/blend_tile.func.sdc
set_clock_uncertainty -setup 225 [get_clocks clk]
set_clock_uncertainty -hold 100 [get_clocks clk]

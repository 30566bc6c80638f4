# Flat timing fault case
# The functional constraints with a quarter period of setup uncertainty and 300 ps of hold
# uncertainty on the core clock, which no layout meets.

source constraints/sajama_fsc.func.sdc
set_clock_uncertainty -setup 185 [get_clocks clk]
set_clock_uncertainty -hold 300 [get_clocks clk]

# Flat timing reference fault case
# The top's effective constraints with the port delays counted from the clock alone, so that no
# reference pin can be taken into the flat design.

set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {splat_in_valid}]
set_input_delay 0.300000 -clock [get_clocks {clk}] -max -add_delay [get_ports {splat_in_valid}]

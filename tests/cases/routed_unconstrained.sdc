# Unconstrained output fault case

source constraints/blend_tile.func.sdc
unset_output_delay -clock clk [get_ports feed_credit]

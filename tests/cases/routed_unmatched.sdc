# Unmatched port fault case

source constraints/blend_tile.func.sdc
set_input_delay -clock clk -max 480 [get_ports feed_vaild]

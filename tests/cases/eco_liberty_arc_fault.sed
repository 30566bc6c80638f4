# Hang pix_out_data[63]'s output arcs on ring_clk
/pin("pix_out_data\[63\]")/,/pin("pix_out_data\[62\]")/s/related_pin : "clk"/related_pin : "ring_clk"/

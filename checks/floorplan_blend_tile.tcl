# Blend tile floorplan rules

# Utilization at placement
# The routed target is 62%; placement sits below it by the growth still to come.
set utilization_pct {45 62}

set keepouts {}

# Every signal pin on the south edge, which faces the spine
set pin_edges {* {0 0 1 0}}

set macro_orientations {}
set macro_channels {}
set pin_edge_clearance {}
set scan_links {}

# Four chains on clk
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set synchronizer_first_stages {}

set top_signal_layer M6

# Accumulator file at the centre
set unit_centres {u_accum_file.* {0.4 0.4 0.6 0.6}}

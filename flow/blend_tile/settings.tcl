# Blend tile settings

# Floorplan
# The die comes from a trial layout of the full-size tile. Its placed cell area, taps included,
# was 8629 um2, 3.4% over the 8343 um2 of the scanned netlist. Cell area grows 8 to 24% from the
# scanned netlist to routing; taking the middle, routing adds 1.16 / 1.034 to the placed area, so
# the routed cell area is 8629 x 1.122 = 9678 um2, and 62% routed utilization needs a core of
# 9678 / 0.62 = 15610 um2. The pinwheel of file and lanes sets the core's width near 105 um, so
# the core is 112.0 x 139.4 um, and the die adds the core margin on each side. The core is then
# cut to whole sites (2074 of 0.054 um) and rows (516 of 0.27 um), which the rows fill anyway and
# which keeps the top's outline from growing by a row step for a sliver. Placement reports the
# outline that its own netlist needs.
set die_width 114.16
set die_height 141.48
set core_margin 1.08
set routed_growth 1.16
set routed_utilization 0.62
set tap_distance 25

# Unit regions
# The accumulator file is a square at the core's centre, and the lanes wrap it as a pinwheel,
# one strip a side. FIFO, control and drain share the band between the lanes and the pins.
# A cell's unit is the instance path at the start of its name, whose brackets the database escapes.
set unit_pattern {^(g_lane\\?\[[0-9]+\\?\]\.u_lane|u_[a-z_]+)\.}
set file_unit u_accum_file
set lane_units g_lane*
set band_units {u_feed_fifo u_control u_drain}
set lane_sides {west north east south}
set region_density 0.62

# Power grid
set rail_width 0.018
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 0.096}
set strap_pitch 5.4
set strap_offsets {0.300 0.513}

# Pins
# Every signal pin is on the south edge, which faces the spine.
set pin_layers {M4 M5}
set pin_gap 2.0

# Placement
set place_density 0.65

# Scan
set scan_chains {clk {0 1 2 3}}
set synchronizer_first_stages {}

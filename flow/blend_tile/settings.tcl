# Blend tile settings

# Floorplan
# The die comes from a routed trial of the tile at high repair effort. Its scanned netlist with
# taps had 8340 um2 of cells, and the routed tile 9353 um2, 12% more, so routing is taken to add
# 12% to the scanned area: 8340 x 1.12 = 9341 um2 routed, and 62% routed utilization needs a
# core of 9341 / 0.62 = 15066 um2. The pinwheel of file and lanes sets the core's width near
# 106 um, so the core stays 2074 sites (111.996 um) wide, and its height is 15066 / 111.996 =
# 134.52 um, rounded up to 499 rows of 0.27 um (134.73 um). The die adds the core margin on each
# side. Placement reports the outline that its own netlist needs.
set die_width 114.156
set die_height 136.89
set core_margin 1.08
set routed_growth 1.12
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
set region_density 0.60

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

# Clock tree
# Buffers and gates are LVT, and no buffer is weaker than BUFx6f, which keeps weak cells off the
# trunk. Trunks route on M5 and M6, leaf nets on the signal layers.
set clock_layers M5-M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_small ICGx1_ASAP7_75t_L
set clock_gate_large ICGx8DC_ASAP7_75t_L

# Scan
set scan_chains {clk {0 1 2 3}}
set synchronizer_first_stages {}

# Blend tile settings

# Floorplan
# The die comes from the routed tile. Releases 1.0 and 1.1 sized it from the scanned netlist's
# 8340 um2 of cells and the 12% that routing added in a trial, at 499 rows. Once the chains were
# stitched by leaf and hold was repaired on extracted wires, the routed tile in that outline had
# 9082 um2 of cells, 60.2%. At 62% routed that needs a core of 9082 / 0.62 = 14648 um2. The
# pinwheel of file and lanes sets the core's width near 106 um, so the core stays 2074 sites
# (111.996 um) wide, and its height is 14648 / 111.996 = 130.80 um, rounded up to 485 rows of
# 0.27 um (130.95 um). The die adds the core margin on each side. Placement reports the outline
# that its own netlist needs.
set die_width 114.156
set die_height 133.11
set core_margin 1.08
set routed_growth 1.09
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
# Every signal pin is on the south edge, which faces the spine, on M5 tracks 0.096 um apart. The
# groups start where the pin placer put them in releases 1.0 and 1.1 (the left edges of their
# first pins), and keep those places when the outline changes, since the top is built on them.
# Each group takes its pins in dictionary order: the feed west of the clock, then the scan pins,
# the reset and the drain east of it.
set pin_layer M5
set pin_pitch 0.096
set pin_groups {
    {feed_valid feed_data[*] feed_credit} 42.624
    {scan_en scan_in[*] scan_out[*]} 59.712
    rst_n 83.424
    {drain_valid drain_data[*] drain_credit} 104.256
}
set clock_pin_left 57.072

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

# Timing repair
# Each hold margin comes from measurement (physical plan, Hold margins; runs/14_hold_recovery.rst).
# A stage repairs hold to the target that sign-off is to show plus the error of its own view
# against sign-off's timing of the final layout. The tile's target is the 5 ps that sign-off is to
# show and what flat timing takes from a tile-internal path, which the tile's own sign-off cannot
# see: 3.2 ps at most in release 1.1, over every endpoint. On release 1.1's layout, at FF, the
# error of the endpoints that no later repair moved ran from -10.7 to +9.4 ps at the tree stage
# and from -10.9 to +7.7 ps at global route, so a margin there that covers the pessimistic end,
# 8.2 - 10.7 or 8.2 - 10.9 ps, repairs nothing, and those stages repair setup alone (an empty
# margin). On extracted wires the error ran from -6.3 to +3.3 ps, so the routed stage and the ECO
# repair hold to 8.2 + 3.3 = 11.5 ps. Measured again on the first layouts of release 1.2, the
# error on extracted wires was +2.7 ps at most, and the flat top took 0.0 ps from every endpoint
# under 25 ps (5.0 ps from one path with 67.3 ps of slack), so nothing raised the margin.
# Measured again on the first layouts of release 1.4, the routed stage's error was +2.4 ps at most
# and the flat top took 0.0 ps, so the routed stage repairs to 5 + 2.4 ps, rounded up.
set estimated_hold_margin {}
set routed_hold_margin 7.5

# The ECO stage times hold on sign-off's extraction, where the same timer read sign-off's slack
# to within 0.1 ps, so it mends every endpoint under the 5 ps that sign-off is to show and half a
# picosecond more.
set eco_hold_margin 5.5

# SLVT share
# Cells with slack go back to LVT after the tree stage's setup repair until the share is under
# this. Release 1.1 ended at 22.0%, release 1.3 at 19.0% (12,257 of 64,459 cells). The first
# layout with spares left the tree stage at the former 21% bound (12,946 of 61,653 cells) and
# ended at 20.3%, so the bound is 19.5% of the tree stage's cells, about 18.8% once the hold
# buffers are in.
set slvt_return_share 0.195

# Spare cells
# Clusters for metal-only changes (physical plan, Spare cells). Each region is cut into boxes of
# at most spare_pitch um a side with a cluster at the centre of each, so clusters stand in the
# accumulator file, along each lane's strip and in the feed and drain band; registers still
# farther than spare_aim um from a cluster get one of their own. The check allows spare_reach.
set spare_mix {
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2 NOR2x1_ASAP7_75t_L 3
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 3
    flop SDFHx1_ASAP7_75t_L 1
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_high_functions {nand2 aoi21}
set spare_pitch 30
set spare_aim 30
set spare_reach 35
set spare_spread 10
set spare_groups {}
set spare_clocks {clk}

# Scan
set scan_chains {clk {0 1 2 3}}
set synchronizer_first_stages {}

# Scan reorder
# Chains are stitched again by clock leaf once the tree stands. Leaving a leaf, the walk takes
# the nearest leaf of all (no reach).
set scan_reorder_corner FF
set scan_reorder_reach {}

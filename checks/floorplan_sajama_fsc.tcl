# Sajama-FSC top floorplan rules

# Utilization
# The top's own logic and SRAMs have no utilization target; the bound only catches a collapsed core.
set utilization_pct {1 70}

# Notch for the display-link controller, the east third by the south half
set keepouts {notch {0.667 0 1 0.5}}

# Pin edges
# Splat port, core clock and reset on the west edge, pixels on the notch's top edge, the ring on
# the north edge over the northeast region (which starts where the tile rows end, just west of the
# notch's edge), scan on the south edge west of the notch.
set pin_edges {
    splat_in_* {0 0 0 1}
    clk {0 0 0 1}
    rst_n {0 0 0 1}
    pix_out_* {0.667 0.5 1 0.5}
    ring_* {0.66 1 1 1}
    scan_* {0 0 0.667 0}
}

# Tiles face the spine, SRAM pins face a channel
set macro_orientations {
    u_tile0 R0 u_tile1 R0 u_tile2 R0 u_tile3 R0
    u_tile4 MX u_tile5 MX u_tile6 MX u_tile7 MX
    *u_sram* {R0 MY}
}
set macro_channels {u_tile? 12.0}
set pin_edge_clearance {fakeram_256x64 10.0}

# Top chains: three on clk, one on ring_clk
set scan_chains {32 clk 33 clk 34 clk 35 ring_clk}
set synchronizer_first_stages {*u_sync_*stage1* *u_core_reset.stage1* *u_ring_reset.stage1*}

# Tile chains pass straight through
set scan_links {}
foreach tile {0 1 2 3 4 5 6 7} {
    foreach chain {0 1 2 3} {
        lappend scan_links "scan_in\[[expr {4 * $tile + $chain}]\]" "u_tile$tile/scan_in\[$chain\]"
    }
}

set top_signal_layer M7

# Filter in the northeast region, feeder on the spine
set unit_centres {
    u_recon_filter.* {0.667 0.5 1 1}
    u_splat_feeder.* {0 0.35 0.7 0.65}
}

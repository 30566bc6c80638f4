# Sajama-FSC top settings

# Macros
set tile_master blend_tile
set sram_master fakeram_256x64
set sram_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan grid
# Tile origins step by 0.432 um, the least common multiple of the site width (0.054) and the
# M5 pitch (0.048), so that each tile is on the placement grid and its M5 pins on track.
# SRAM origins step by 2.16 um in y, where the 0.27 um rows meet the M4 pitch of 0.048 um.
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set macro_step_x 0.432
set macro_step_y 2.16
set core_margin 2.16

# Tile rows
# The channel between tiles is the least width over 6 um that keeps the tile pitch on the step.
# It carries the scan wires from the south edge to the spine and no cells.
set tile_channel_least 6.0

# Outline
# The outline was frozen at RTL freeze from the first tile: two tile rows of 136.89 um, the spine
# and the core margins, rounded up to the SRAM step, 311.04 um high, which left the spine
# 32.94 um. A later tile outline keeps both: the tile rows stand on the spine, and rows that a
# shorter tile leaves go to the die's north and south edges.
set die_height_frozen 311.04
set spine_height_frozen 32.94

# Spine
# About 400 wires of the feed bus and the drain links cross the spine's east end. At some 30 free
# tracks per um on M2, M4 and M6 they need 13 um. The spine's own logic (1,370 um2 as synthesized,
# 1,700 um2 placed) needs another 9 um at 40% density over the row, and half as much again is
# left for the tile pins' wires to turn along the spine.
set spine_least 32.4

# Northeast region
# Its height is half the outline's: two SRAM tiers (84 um) above the filter band. The region holds
# the filter, the tile-buffer and row-buffer control, the block and frame queues, the ring node and
# the configuration registers, 3,350 um2 as synthesized, 4,200 um2 with scan, repair and the clock
# tree. A band of 48.6 um over a region of 180 um or more, with the strip between the tile rows
# and the SRAMs, holds that at 35% and leaves room for the SRAMs' hold buffers and the 512
# read-data wires. Where the tile rows make the outline taller, the band grows with it.
set sram_tiers 2
set filter_band_least 48.6
# A channel between facing SRAM columns carries the 2 x 139 signal wires of its two columns out
# of its mouth. At 48 tracks per um on M3 and M5, 40% of them free for these wires, that takes
# 14.3 um, and the 2 x 74 input pins' five hold buffers each (about 60 um2) fit along its length.
set sram_channel 15.12

# Unit regions
# The ring node with the configuration registers, the feeder and the block and frame queues are
# held where the data flow puts them for the first placement pass, at a density that leaves room
# for scan, repair and hold buffers. The ring region is at least 10.8 um (40 rows) deep.
set region_density 0.45
set ring_depth_least 10.8

# Notch
# The display-link controller takes the east third of the width and the south half of the height.
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.5

# Rows and taps
# Rows stop 1.08 um short of a macro, so that no cell abuts its obstructions. Row pieces under
# 10 um are dropped: the tile channels (6.1 um) lose theirs, the SRAM channels (12.96 um of rows)
# keep theirs. Taps every 25 um keep every cell within the kit's 30 um.
set macro_halo 1.08
set row_min_width 10.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Layers
# Signals use M2 to M7, M1 holds only the cells' pins and rails, and M8 and M9 carry power alone.
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# M5's end-of-line keep-out (0.025 um, extended by 0.048 um) from the notch's edge, rounded up
set notch_setback 0.1

# Power grid
# Rails and M5/M6 straps repeat the tile's grid. M7 joins the tiles' M6 pins at twice the M6
# pitch. M8 and M9 carry power alone, and their straps may be no wider than 2 um, so the drop
# across them is set by their pitch. With a pair every 25 um on M8 and each rail's M9 straps
# only under its bumps, the SRAM corner dropped 4.6% on VDD and 9.0% on VSS at sign-off, so M8
# runs a pair every 6.25 um and M9 a strap of each rail every 25 um, the bumps on every other
# one. Each rail keeps a 50 um pitch of 16 um pads. The M7, M8 and M9 widths are ones that the
# kit's deck is known to pass.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 6.25
set m9_width 1.6
# Core straps stop 0.1 um short of a tile, over the 72 nm that wide metal needs
set tile_grid_halo 0.1
# SRAM grid: M5 pairs every 2.7 um, six across each macro's 16.72 um width and inside its
# M4 rails, which stop 48 nm short of either side
set sram_m5_pitch 2.7
set sram_m5_offset 1.0
set bump_pitch 50.0
set m9_pitch 25.0
set bump_size 16.0
# The deck wants 45 nm between V6 and V8 cuts, where pdngen's default arrays stand closer.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# Placement
# The top's cells fill about a tenth of the free rows, but they gather where the data flows:
# in the filter band, at the spine's east end and behind the splat pins. The target bounds how
# tightly those clusters pack; at 0.55 global routing overflows nowhere.
set place_density 0.55

# Spare cells
# Clusters for metal-only changes (physical plan, Spare cells). The ring, feeder and queue regions
# are cut into boxes of at most spare_pitch um a side with a cluster at the centre of each, the
# pixel-output registers get a cluster at their centroid, and registers still farther than
# spare_aim um from a cluster get one of their own. A cluster's flops take the clock of most
# registers within reach, and a second clock gets the second flop where its registers are in reach
# too. The check allows spare_reach.
set spare_mix {
    inv INVx1_ASAP7_75t_L 4
    buf BUFx2_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2 NOR2x1_ASAP7_75t_L 3
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 4
    flop SDFHx1_ASAP7_75t_L 2
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L}
set spare_high_functions {nand2 aoi21}
set spare_pitch 40
set spare_aim 40
set spare_reach 45
set spare_spread 10
set spare_groups {pixel_output {u_recon_filter.output_data* u_recon_filter.pix_out_valid*}}
set spare_clocks {clk ring_clk}

# SLVT share
# Cells with slack go back to LVT after the tree stage's setup repair until the share is under
# this, and later repairs keep each cell's Vt. Release 1.3 ended at 7.39% (2,755 of 37,301 cells)
# with no bound; the first layout with spares ended at 7.7%, and one trial at 10.6%. At 8% of the
# tree stage's cells, about 7% remain once hold buffers and spares are counted.
set slvt_return_share 0.08

# Scan
# Three chains on clk and one on ring_clk, after the tiles' 32. No chain ends on the first
# stage of a synchronizer or reset synchronizer.
set scan_chains {clk {32 33 34} ring_clk {35}}
set synchronizer_first_stages {u_config_sync.u_sync_*.stage1* u_core_reset.stage1* u_ring_reset.stage1*}

# Scan reorder
# Chains are stitched again by clock leaf once the tree stands. Leaving a leaf, the walk
# prefers the nearest leaf that the clock reaches no later at FF, if it lies within
# scan_reorder_reach um of the nearest leaf of all.
set scan_reorder_corner FF
set scan_reorder_reach 20

# Clock tree
# Trunks route on M6 and M7, whose resistance is about 60% of M4's and M5's, and the builder
# estimates clock wires on M7. Leaf nets, which reach register and macro pins, take the signal
# layers. Clock buffers and gates are LVT, like the flops, and no buffer is weaker than BUFx6f,
# which keeps weak cells off the long trunk nets. The skew bound is the 30 ps that
# sign-off allows between port registers, and the 60 ps slew aim at the slow corner stays under
# sign-off's 60 ps at the typical one. Buffers on the trunk may stand 150 um apart.
set clock_layers M6-M7
set clock_estimate_layer M7
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_skew_limit 30
set clock_slew_aim 60
set clock_buffer_distance 150
set clock_gate_small ICGx1_ASAP7_75t_L
set clock_gate_large ICGx5_ASAP7_75t_L

# Tile columns
# Each column buffer drives two tile clock pins, and delay buffers make up the rest of the tiles'
# arrival.
set tile_column_buffer BUFx12f_ASAP7_75t_L
set tile_delay_buffer BUFx4_ASAP7_75t_L

# SRAM clock pins
# An SRAM is clocked ahead of the registers' mean, which its input hold needs more than its write
# setup.
set sram_clock_advance 20

# Timing repair
# Each hold margin comes from measurement (physical plan, Hold margins; runs/14_hold_recovery.rst).
# A stage repairs hold to the target that sign-off is to show, 5 ps here, plus the error of its
# own view against sign-off's timing of the final layout. On release 1.1's layout, at FF, the
# error of the endpoints that no later repair moved ran from -25.4 to +64.1 ps at the tree stage
# and from -17.6 to +21.2 ps at global route, so a margin there that covers the pessimistic end,
# 5 - 25.4 or 5 - 17.6 ps, repairs nothing, and those stages repair setup alone (an empty
# margin). On extracted wires the error ran from -16.4 to +7.2 ps, which gave 12.5 ps; measured
# again on the first layout of release 1.2 it reached +8.8 ps, on input paths from pix_out_ready,
# so the routed stage and the ECO repair hold to 5 + 8.8 ps, rounded up to 14 ps. Measured again
# on the first layouts of release 1.4, the routed stage's error reached +18.6 ps on paths from the
# tiles' outputs and +14.7 ps from splat_in_valid, both from the layout tool's own extraction
# (99% of endpoints within +8.9 ps). The ECO stage, on sign-off's extraction, mends those, so the
# routed stage keeps 14 ps rather than pad every endpoint to 23.6 ps.
set estimated_hold_margin {}
set routed_hold_margin 14.0

# The ECO stage times hold on sign-off's extraction, where the same timer read sign-off's slack
# to within 0.1 ps, so it mends every endpoint under the 5 ps that sign-off is to show and half a
# picosecond more.
set eco_hold_margin 5.5

# Sajama-FSC top macro placement

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_1_floorplan.odb
source flow/common/setup.tcl

set block [ord::get_db_block]

# Convert between microns and database units
proc microns {value} {
    ord::dbu_to_microns $value
}
proc dbu {value} {
    ord::microns_to_dbu $value
}

# Read the outline
# The die polygon's one vertex inside its bounding box is the notch's inner corner.
set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [microns $x]
        set notch_y [microns $y]
    }
}
if {![info exists notch_x]} {
    error "the die has no notch"
}
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
puts [format "notch: %.3f %.3f %.3f %.3f um" $notch_x $die_y0 $die_x1 $notch_y]

# Find a master's instances in name order
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Place a macro and fix it
proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Place the tiles
# u_tile0 to u_tile3 lie above the spine with their pins down, and u_tile4 to u_tile7 below it
# mirrored, so that every tile's pins face the spine, whose height the outline froze. Rows that the
# tiles leave over go to the die's north and south edges, as many to each. The north row stands
# on the highest row that it fits under, less those rows.
set tiles [instances_of $block $tile_master]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set tile_pitch [expr {ceil(($tile_width + $tile_channel_least) / $macro_step_x - 1e-6) * $macro_step_x}]
set edge_rows [expr {floor(($core_y1 - $core_y0 - 2 * $tile_height - $spine_height_frozen) / 2 / $row_height + 1e-6)}]
if {$edge_rows < 0} {
    error "the tile rows and the spine do not fit the core"
}
set south_y [expr {$core_y0 + $edge_rows * $row_height}]
set north_y [expr {$core_y0 + (floor(($core_y1 - $tile_height - $core_y0) / $row_height + 1e-6) - $edge_rows) * $row_height}]
puts [format "tiles: %d rows left free at each of the die's north and south edges" [expr {int($edge_rows)}]]
foreach inst $tiles index {0 1 2 3 4 5 6 7} {
    set x [expr {$core_x0 + ($index % 4) * $tile_pitch}]
    if {$index < 4} {
        place_fixed $inst $x $north_y R0
    } else {
        place_fixed $inst $x $south_y MX
    }
}

# Place the SRAMs
# Three pairs of columns, two tiers high, stand in the northeast corner. In each pair the west
# column is mirrored, so that both columns' pins face the channel between them, whose mouth opens
# south onto the filter band. The row buffer takes the east pair, next to the pixel pins, and
# the tile buffer the two pairs nearer the spine. Pairs stand back to back at least a site apart,
# because an SRAM's M4 supply rails end 48 nm inside its edge and wide M4 needs 72 nm.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set tier_y {}
set top [expr {$core_y1 - $sram_height}]
for {set tier 0} {$tier < $sram_tiers} {incr tier} {
    set y [expr {floor($top / $macro_step_y + 1e-6) * $macro_step_y}]
    lappend tier_y $y
    set top [expr {$y - $sram_height}]
}
set sram_y0 [lindex $tier_y end]
set slots {}
set channels {}
set right $core_x1
for {set pair 0} {$pair < 3} {incr pair} {
    set east_x [expr {$right - $sram_width - ($pair > 0 ? $site_width : 0)}]
    set east_x [expr {$core_x0 + floor(($east_x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set west_x [expr {$east_x - $sram_channel - $sram_width}]
    set west_x [expr {$core_x0 + floor(($west_x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set right $west_x
    lappend channels [expr {$west_x + $sram_width}] $east_x
    foreach x [list $west_x $east_x] orientation {MY R0} {
        foreach y $tier_y {
            lappend slots [list $x $y $orientation]
        }
    }
}
set tile_banks {}
set row_buffer {}
foreach inst [instances_of $block $sram_master] {
    if {[string match *u_tile_buffer* [$inst getName]]} {
        lappend tile_banks $inst
    } elseif {[string match *u_row_buffer* [$inst getName]]} {
        lappend row_buffer $inst
    }
}
if {[llength $tile_banks] != 8 || [llength $row_buffer] != 4} {
    error "expected 8 tile-buffer and 4 row-buffer SRAMs"
}
set order [concat $row_buffer [lrange $tile_banks 4 7] [lrange $tile_banks 0 3]]
foreach inst $order slot $slots {
    place_fixed $inst {*}$slot
}

# Keep the placer out of the SRAM channels
# Global placement would fill them and crowd their mouths; repair may still put hold buffers there.
foreach {x0 x1} $channels {
    create_blockage -region [list $x0 $sram_y0 $x1 $core_y1] -soft
}

# Collect a group of units' cells and their area
proc unit_cells {block pattern} {
    set cells {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend cells $inst
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    list $cells $area
}

# Hold cells in a box
# Regions are inclusive: the cells stay inside, and other cells may join them. Placement releases
# them after its first pass.
proc create_region {block name box cells area} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    foreach inst $cells {
        $region addInst $inst
    }
    puts [format "region %-7s %7.1f %7.1f %7.1f %7.1f um, %5d cells, %3.0f%% full" $name {*}$box \
        [llength $cells] [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

set row_x1 [expr {$core_x0 + 3 * $tile_pitch + $tile_width}]
set spine_y0 [expr {$south_y + $tile_height}]
set spine_y1 $north_y
set spine_height [expr {$spine_y1 - $spine_y0}]
set sram_x0 [tcl::mathfunc::min {*}[lmap slot $slots { lindex $slot 0 }]]

# Place the ring node and configuration
# They take the north edge of the northeast region, under the ring pins, between the tile rows
# and the SRAMs.
lassign [unit_cells $block {^u_(ring_node|config_regs)\.}] cells area
set x0 [expr {$row_x1 + $macro_halo}]
set x1 [expr {$sram_x0 - $macro_halo}]
set depth [expr {max($area / $region_density / ($x1 - $x0), $ring_depth_least)}]
create_region $block ring [list $x0 [expr {$core_y1 - $depth}] $x1 $core_y1] $cells $area

# Place the feeder
# The feeder sits halfway between the middle of the tile rows, where the feed bus leaves for every
# tile, and the spine's east end, where the queues and the configuration arrive. Left free, it was
# stretched over 250 um between those ends, and its block walker missed by 220 ps.
lassign [unit_cells $block {^u_splat_feeder\.}] cells area
set length [expr {$area / $region_density / $spine_height}]
set middle [expr {(($core_x0 + $row_x1) / 2 + $row_x1) / 2}]
create_region $block feeder [list [expr {$middle - $length / 2}] $spine_y0 [expr {$middle + $length / 2}] \
    $spine_y1] $cells $area

# Place the queues at the filter
# A queue's read side is combinational into the filter's walker, so the queues stand at the
# spine's east end beside the filter, and only their write data crosses from the feeder.
lassign [unit_cells $block {^u_(block|frame)_queue\.}] cells area
set x0 [expr {$row_x1 + $macro_halo}]
set y0 [expr {$notch_y + $core_margin}]
set y1 [expr {$y0 + $spine_height}]
create_region $block queues [list $x0 $y0 [expr {$x0 + $area / $region_density / $spine_height}] $y1] \
    $cells $area

# Close the notch to wires
# The die polygon leaves the notch without rows; obstructions keep the router out of it too.
# They stand back from the notch's edges by a wire spacing, so that the pixel pins on its top
# edge keep their spacing to them.
set clearance 0.2
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu [expr {$notch_x + $clearance}]] [dbu $die_y0] [dbu $die_x1] [dbu [expr {$notch_y - $clearance}]]
}

# Insert taps
# Row pieces narrower than the least row width are dropped, so that the tile channels, which are
# too narrow for taps, keep no rows and carry only wires.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db $::env(RESULTS_DIR)/2_2_macros.odb
write_def $::env(RESULTS_DIR)/2_2_macros.def

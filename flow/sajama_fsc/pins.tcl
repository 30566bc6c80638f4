# Sajama-FSC top pins

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_2_macros.odb
source flow/common/setup.tcl

set block [ord::get_db_block]

# Read the outline and the macro places
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [ord::dbu_to_microns $x]
        set notch_y [ord::dbu_to_microns $y]
    }
}
set tile_boxes {}
set sram_x0 $die_x1
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master} {
        dict set tile_boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            ord::dbu_to_microns $value
        }]
    } elseif {$master_name eq $sram_master} {
        set sram_x0 [expr {min($sram_x0, [ord::dbu_to_microns [$box xMin]])}]
    }
}
lassign [dict get $tile_boxes u_tile4] - - - spine_y0
lassign [dict get $tile_boxes u_tile0] - spine_y1
lassign [dict get $tile_boxes u_tile3] - - row_x1

# Spread ports evenly along a stretch of one edge
# Each pin is a short bar of minimum width from the edge inwards, centred on a track of its layer.
# The router's checker takes everything outside the die polygon for an obstruction, so pins on
# the notch's edge stand back from it by the end-of-line keep-out.
proc place_row {ports layer edge from to} {
    global die_x1 die_y1 notch_y notch_setback
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set depth 0.24
    set tracks [$block findTrackGrid $tech_layer]
    if {$edge eq "west"} {
        lassign [$tracks getGridPatternY 0] origin - pitch
    } else {
        lassign [$tracks getGridPatternX 0] origin - pitch
    }
    set origin [ord::dbu_to_microns $origin]
    set pitch [ord::dbu_to_microns $pitch]
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
            north { set location [list $along [expr {$die_y1 - $depth / 2}]]; set size [list $width $depth] }
            notch {
                set location [list $along [expr {$notch_y + $notch_setback + $depth / 2}]]
                set size [list $width $depth]
            }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "pins: %3d on the %s edge, %.3f to %.3f um on %s" $count $edge $from $to $layer]
}

# List a bus's bits in order
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Place the splat port, clock and reset
# They face the sort unit on the west edge, level with the spine, with the clock and reset in the
# middle where the clock trunk starts.
set west_ports [concat splat_in_valid splat_in_ready [bits splat_in_data 64] clk rst_n \
    [lrange [bits splat_in_data 128] 64 end]]
place_row [lreverse $west_ports] $pin_layer_horizontal west $spine_y0 $spine_y1

# Place the pixel port
# It leaves from the notch's top edge to the display-link controller below.
set pixel_ports [concat pix_out_valid pix_out_ready [bits pix_out_data 64]]
set notch_edge [expr {$die_x1 - $notch_x}]
place_row $pixel_ports $pin_layer_vertical notch \
    [expr {$notch_x + 0.2 * $notch_edge}] [expr {$notch_x + 0.8 * $notch_edge}]

# Place the ring ports
# They stand on the north edge between the tile rows and the SRAMs, above the ring node.
set ring_ports [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data 16] \
    ring_out_valid [bits ring_out_data 16]]
place_row $ring_ports $pin_layer_vertical north $row_x1 $sram_x0

# Place the scan ports
# They sit on the south edge in the channels between tiles, where their wires run to the spine.
# Column pair 0 and 1 shares the first channel; the top's own chains take the last.
set channel_ports [dict create 0 {} 1 {} 2 {}]
for {set tile 0} {$tile < 8} {incr tile} {
    set channel [lindex {0 0 1 2} [expr {$tile % 4}]]
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 * $tile + $chain}]
        dict lappend channel_ports $channel "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
foreach bit {32 33 34 35} {
    dict lappend channel_ports 2 "scan_in\[$bit\]" "scan_out\[$bit\]"
}
dict lappend channel_ports 2 scan_en
foreach channel {0 1 2} west_tile {u_tile4 u_tile5 u_tile6} east_tile {u_tile5 u_tile6 u_tile7} {
    lassign [dict get $tile_boxes $west_tile] - - from
    lassign [dict get $tile_boxes $east_tile] to
    place_row [dict get $channel_ports $channel] $pin_layer_vertical south $from $to
}

# Check that every port has a pin
set open 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] eq "NONE"} {
        puts "unplaced pin [$port getName]"
        incr open
    }
}
if {$open > 0} {
    error "$open ports have no pin"
}

write_db $::env(RESULTS_DIR)/2_3_pins.odb
write_def $::env(RESULTS_DIR)/2_3_pins.def

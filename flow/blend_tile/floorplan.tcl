# Blend tile floorplan

source $::env(FLOW_SETTINGS)
source flow/common/setup.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Size the die
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Swap in scan flops
source flow/common/scan_swap.tcl

# Sort cells into units
# The few cells outside every unit stay free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit_cells {}
set unit_area {}
foreach inst [$block getInsts] {
    if {![regexp $unit_pattern [$inst getName] -> unit]} {
        set unit top
    }
    dict lappend unit_cells $unit $inst
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[dict exists $unit_area $unit]} {
        set area [expr {$area + [dict get $unit_area $unit]}]
    }
    dict set unit_area $unit $area
}
dict for {unit area} $unit_area {
    puts [format "unit %-18s %6d cells %9.1f um2" $unit [llength [dict get $unit_cells $unit]] $area]
}
set lanes [lsort -dictionary [lsearch -all -inline [dict keys $unit_cells] $lane_units]]
if {![dict exists $unit_cells $file_unit] || [llength $lanes] == 0} {
    error "the netlist names no $file_unit or no $lane_units"
}

# Size the regions
# The lane strips of depth d hold all lanes around the file's side s: 4 d (s + d) = lane area.
set file_side [expr {sqrt([dict get $unit_area $file_unit] / $region_density)}]
set lane_area 0.0
foreach lane $lanes {
    set lane_area [expr {$lane_area + [dict get $unit_area $lane] / $region_density}]
}
set depth [expr {(-$file_side + sqrt($file_side * $file_side + $lane_area)) / 2}]
set wheel [expr {$file_side + 2 * $depth}]
set band_area 0.0
foreach unit $band_units {
    set band_area [expr {$band_area + [dict get $unit_area $unit]}]
}
set band_height [expr {$band_area / $region_density / $wheel}]
puts [format "regions: file %.1f um square, lane strips %.1f um deep, pinwheel %.1f um square, band %.1f um high" \
    $file_side $depth $wheel $band_height]

# Centre the file
# The band below may push the pinwheel north of the centre.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set outer_x0 [expr {($die_width - $wheel) / 2}]
set outer_y0 [expr {max(($die_height - $wheel) / 2, $core_y0 + $band_height)}]
set outer_x1 [expr {$outer_x0 + $wheel}]
set outer_y1 [expr {$outer_y0 + $wheel}]
if {$outer_x0 < $core_x0 || $outer_y1 > $core_y1} {
    error [format "the pinwheel (%.1f um) and band (%.1f um) do not fit the core" $wheel $band_height]
}
set file_x0 [expr {$outer_x0 + $depth}]
set file_y0 [expr {$outer_y0 + $depth}]
set file_x1 [expr {$outer_x1 - $depth}]
set file_y1 [expr {$outer_y1 - $depth}]

# Create a region from a box in microns
# Regions are inclusive: a unit's cells stay inside, and buffers may join them.
proc create_region {block name box cells} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $cells {
        $region addInst $inst
    }
    puts [format "region %-18s %6.1f %6.1f %6.1f %6.1f um, %d cells" $name {*}$box [llength $cells]]
}

# Place the file at the centre
create_region $block accum_file [list $file_x0 $file_y0 $file_x1 $file_y1] [dict get $unit_cells $file_unit]

# Place the lanes beside the file
# Each side's strip runs along the file and past one corner, and lanes that share a side split it along its length.
set strips [dict create \
    west  [list $outer_x0 $file_y0 $file_x0 $outer_y1] \
    north [list $file_x0 $file_y1 $outer_x1 $outer_y1] \
    east  [list $file_x1 $outer_y0 $outer_x1 $file_y1] \
    south [list $outer_x0 $outer_y0 $file_x1 $file_y0]]
set side_lanes {}
set index 0
foreach lane $lanes {
    dict lappend side_lanes [lindex $lane_sides [expr {$index % [llength $lane_sides]}]] $lane
    incr index
}
dict for {side members} $side_lanes {
    lassign [dict get $strips $side] x0 y0 x1 y1
    set count [llength $members]
    set index 0
    foreach lane $members {
        if {$side in {west east}} {
            set step [expr {($y1 - $y0) / $count}]
            set box [list $x0 [expr {$y0 + $index * $step}] $x1 [expr {$y0 + ($index + 1) * $step}]]
        } else {
            set step [expr {($x1 - $x0) / $count}]
            set box [list [expr {$x0 + $index * $step}] $y0 [expr {$x0 + ($index + 1) * $step}] $y1]
        }
        create_region $block [regsub -all {[^a-z0-9]+} $lane _] $box [dict get $unit_cells $lane]
        incr index
    }
}

# Place FIFO, control and drain towards the pins
set band_cells {}
foreach unit $band_units {
    lappend band_cells {*}[dict get $unit_cells $unit]
}
create_region $block feed_and_drain [list $outer_x0 $core_y0 $outer_x1 $outer_y0] $band_cells

# Insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Record the scanned netlist's area
# Placement sizes the outline from it.
set scanned_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scanned_area [expr {$scanned_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
odb::dbDoubleProperty_create $block scanned_cell_area $scanned_area
puts [format "scanned netlist with taps: %.1f um2" $scanned_area]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb

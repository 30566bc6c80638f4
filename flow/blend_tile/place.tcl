# Blend tile placement

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_3_pins.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# Free the scan enable
# The functional SDC holds scan_en low. Placement and repair free it, so that they see the shift
# paths and the enable's own tree. Sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]

# Keep each cell's Vt
# Synthesis chose SLVT for about a fifth of the cells. Repairs here keep those choices, so that
# SLVT stays under its 32% cap until the last timing repair needs it.
set_opt_config -keep_sizing_vt 1

# Place globally within the unit regions
global_placement -timing_driven -density $place_density

# Stitch the scan chains
source flow/common/scan_stitch.tcl

# Note the regions for the spare cells
source flow/common/spares.tcl
set spare_boxes [spare_region_boxes [ord::get_db_block]]

# Release the unit regions
# The regions have set where each unit lies. Buffers join no region and are kept out of every
# region's box, far from the cells they serve, so the regions end before buffers are placed.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Place the chains and the buffers
global_placement -incremental -timing_driven -density $place_density

# Create the spare cells
# After the chains, so that no spare flop joins one, and ahead of the port buffers, so that a
# spare flop's clock pin is on the port's own net. Detailed placement legalizes them below.
spare_create [ord::get_db_block] $spare_boxes

# Buffer the ports
buffer_ports

# Repair slew, load and fanout
# The scan enable gets its buffer tree here. The margins leave room for legalization and routes.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Connect the new cells' supplies
# The scan stitch's output buffers and the repairs' buffers come after the grid stage's global
# connection.
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
spare_fix [ord::get_db_block]

# Report at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_net scan_en
source flow/common/vt_mix.tcl

# Report the outline for the routed utilization
# Routing is taken to grow the scanned netlist's area by routed_growth in all, and never to
# shrink what placement holds. The core keeps its aspect ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scanned_area [[odb::dbDoubleProperty_find $block scanned_cell_area] getValue]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set routed_area [expr {max($scanned_area * $routed_growth, $placed_area)}]
set core_area [expr {$routed_area / $routed_utilization}]
set core [$block getCoreArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
set core_width [expr {sqrt($core_area / $aspect)}]
puts [format "outline: scanned %.0f um2, placed %.0f um2 (+%.1f%%), routed %.0f um2, core %.0f um2 = %.2f x %.2f um, die %.2f x %.2f um" \
    $scanned_area $placed_area [expr {100 * ($placed_area / $scanned_area - 1)}] $routed_area $core_area \
    $core_width [expr {$core_width * $aspect}] [expr {$core_width + 2 * $core_margin}] [expr {$core_width * $aspect + 2 * $core_margin}]]

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

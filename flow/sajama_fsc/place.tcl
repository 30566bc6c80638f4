# Sajama-FSC top placement

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_4_pdn.odb
source flow/common/setup.tcl
read_liberty $sram_lib
read_liberty $::env(TILE_LIB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Free the scan enable
# The functional SDC holds scan_en low. Placement and repair free it, so that the shift paths
# and the enable's own tree are seen; sign-off's modes hold it again.
unset_case_analysis [get_ports scan_en]

# Keep each cell's Vt
# Repairs keep synthesis's choices, so that SLVT stays under its 32% cap.
set_opt_config -keep_sizing_vt 1

# Place globally
global_placement -timing_driven -density $place_density

# Stitch the scan chains
source flow/common/scan_stitch.tcl

# Note the regions for the spare cells
source flow/common/spares.tcl
set spare_boxes [spare_region_boxes [ord::get_db_block]]

# Release the unit regions
# They have set where their units lie. Buffers join no region and are kept out of every region's
# box, so the regions end before buffers are placed.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# Place the chains and the buffers
global_placement -incremental -timing_driven -density $place_density

# Put each reset synchronizer's first stage at its reset pin
# The reset inputs have one period from the registers' mean clock arrival, which leaves about
# 120 ps at SS for the wire. Placement pulled the first stage toward the reset tree's loads, up
# to 280 um from rst_n, and sign-off read -6.1 ps there. The second stage drives the tree.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {port flop} {rst_n {u_core_reset.stage1$_DFF_P_} ring_rst_n {u_ring_reset.stage1$_DFF_P_}} {
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
        error "no instance $flop"
    }
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    puts [format "reset: %s at %.1f, %.1f um beside %s" $flop [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $port]
}

# Create the spare cells
# After the chains, so that no spare flop joins one, after the reset synchronizers have moved,
# and ahead of the port buffers, so that a spare flop's clock pin is on the port's own net.
# Detailed placement legalizes them below.
spare_create [ord::get_db_block] $spare_boxes

# Buffer the ports
buffer_ports

# Repair slew, load and fanout
# The scan enable gets its buffer tree here. The margins leave room for legalization and routes.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Connect the new cells' supplies
# The scan stitch and the repairs add cells after the grid stage's global connection.
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
spare_fix [ord::get_db_block]

# Check the notch
# No cell or supply wire may reach into the display-link controller's corner. Signal wires come
# only with routing, where the notch's obstructions keep them out.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch [list $x [$die yMin] [$die xMax] $y]
    }
}
proc in_notch {box} {
    global notch
    lassign $notch x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}
set intruders 0
foreach inst [$block getInsts] {
    incr intruders [in_notch [$inst getBBox]]
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            incr intruders [in_notch $box]
        }
    }
}
puts "notch: $intruders cells or supply wires inside"
if {$intruders > 0} {
    error "cells or supply wires lie in the notch"
}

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

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

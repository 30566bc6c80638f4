# Blend tile routing

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/4_cts.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
stage_hook repair

# Keep clocks on the upper layers
# The tree was balanced with M5's resistance, and M2 and M3 are left to the cells' pins.
set_routing_layers -signal M2-M6 -clock $clock_layers

# Report timing and the Vt mix
proc report_stage {} {
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    source flow/common/vt_mix.tcl
}

# Route globally
set results $::env(RESULTS_DIR)
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage

# Repair slew and load on the global routes
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_design.rpt

# Repair setup, and hold where this stage's view can tell it, on the global routes
# Cells keep their Vt, as the clock-tree stage left the setting, so that SLVT stays under its cap.
estimate_parasitics -global_routing
source flow/common/hold_endpoints.tcl
write_hold_endpoints $results/5_1_grt.hold_before.tsv
if {$estimated_hold_margin eq ""} {
    repair_timing -setup
} else {
    repair_timing -setup -hold -hold_margin $estimated_hold_margin
}
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_timing.rpt

# Report at the slow corner
estimate_parasitics -global_routing
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_stage
write_hold_endpoints $results/5_1_grt.hold_after.tsv

# Check antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so the check
# should find nothing and there is nothing to repair.
check_antennas -report_file $results/5_1_antennas.rpt
write_guides $results/5_1_route.guide
write_db $results/5_1_grt.odb

# Stop short of detailed routing while setup is far from met
# Routing takes most of the stage's time, and slack after it is no worse than on global routes.
set setup_floor -10.0
set setup_slack [worst_slack -max]
if {$setup_slack < $setup_floor} {
    error [format "setup slack %.1f ps on global routes is below %.1f ps: repair before detailed routing" \
        $setup_slack $setup_floor]
}

# Route in detail
detailed_route -output_drc $results/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# Repair setup and hold on extracted wires
# A tool that can repair, route and extract in rounds does it here; otherwise the ECO stage
# repairs them.
extract_for_timing $results/5_2_route_before.spef

# Take the port budgets' reference again on the extracted wires
# The SDC counts them from the register at the mean clock arrival, picked when it is read.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
write_hold_endpoints $results/5_2_route.hold_before.tsv
stage_hook routed_repair $routed_hold_margin M2 M6
report_stage
write_hold_endpoints $results/5_2_route.hold_after.tsv
write_db $results/5_2_route.odb

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Report the routed utilization
# Cell area counts taps and every logic cell, but no filler.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "routed utilization: %.0f um2 of cells in a %.0f um2 core, %.1f%% (aim %.0f%%)" \
    $cell_area $core_area [expr {100 * $cell_area / $core_area}] [expr {100 * $routed_utilization}]]

write_db $results/5_3_fill.odb

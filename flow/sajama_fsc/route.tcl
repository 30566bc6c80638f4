# Sajama-FSC top routing

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/4_cts.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set tile_libs [dict create SS $::env(TILE_LIB) FF $::env(TILE_FAST_LIB)]
dict for {corner tile_lib} $tile_libs {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/sajama_fsc/clock_report.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Keep signals under M8
# M8 and M9 carry the supplies alone. Clocks take the upper signal layers.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report timing and the Vt mix
proc report_stage {} {
    foreach corner {SS FF} {
        puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    source flow/common/vt_mix.tcl
}

# Stop on overflow
# Global routing leaves overflow to detailed routing with only a warning, and writes its
# congestion report only where overflow is left.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global routing left overflow, listed in $report"
    }
    puts "global routing: no overflow"
}

# Route globally
set results $::env(RESULTS_DIR)
file delete {*}[glob -nocomplain $results/5_1_congestion*.rpt]
global_route -congestion_report_file $results/5_1_congestion.rpt -verbose
check_overflow $results/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage

# Repair slew and load on the global routes
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_design.rpt
check_overflow $results/5_1_congestion_design.rpt

# Repair setup, and hold where this stage's view can tell it, on the global routes
estimate_parasitics -global_routing
source flow/common/hold_endpoints.tcl
write_hold_endpoints $results/5_1_grt.hold_before.tsv
stage_hook repair
if {$estimated_hold_margin eq ""} {
    repair_timing -setup
} else {
    repair_timing -setup -hold -hold_margin $estimated_hold_margin
}
global_route -start_incremental
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $results/5_1_congestion_timing.rpt
check_overflow $results/5_1_congestion_timing.rpt

# Report both corners on the global routes
estimate_parasitics -global_routing
report_design_area
report_clock_arrivals $tile_libs
foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout
report_stage
write_hold_endpoints $results/5_1_grt.hold_after.tsv

# Check antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so the check
# should find nothing and there is nothing to repair.
check_antennas -report_file $results/5_1_antennas.rpt
write_guides $results/5_1_route.guide
write_db $results/5_1_grt.odb

# Route in detail
detailed_route -output_drc $results/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Repair setup and hold on extracted wires
# The estimates put the tree's trunk and its leaves in a slightly different ratio than
# extraction does, which moves port paths and short paths by 10 to 30 ps. A tool that can
# repair, route and extract in rounds does it here; otherwise the ECO stage repairs them.
extract_for_timing $results/5_2_route_before.spef

# Take the port budgets' reference again on the extracted wires
# The SDC counts them from the register at the mean clock arrival, picked when it is read.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
write_hold_endpoints $results/5_2_route.hold_before.tsv
stage_hook routed_repair $routed_hold_margin M2 M7
report_stage
write_hold_endpoints $results/5_2_route.hold_after.tsv
write_db $results/5_2_route.odb

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the routed wiring
check_antennas -report_file $results/5_3_antennas.rpt
stage_hook check_routes $results/5_3_route_drc.rpt

write_db $results/5_3_fill.odb

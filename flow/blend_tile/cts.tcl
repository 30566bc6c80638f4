# Blend tile clock tree

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/3_place.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is that of the lower layers. The tree routes on M4 to
# M6, and M5's 19 ohm/um gives the builder a truer insertion delay to balance.
set_wire_rc -clock -layer M5

# Size up the clock gates
# Synthesis leaves every gate at the smallest drive, which needs a buffer of its own behind it for
# the 30 to 240 registers that it clocks. The x8 gate has the same function and drives the leaf
# level directly, so each gated branch loses a stage.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_small} {
        replace_cell [get_cells [$inst getName]] $clock_gate_large
        incr gate_count
    }
}
puts "clock: $gate_count gates sized up to $clock_gate_large"
detailed_placement

# Build the tree
# Clock buffers are LVT, like the flops. The skew bound keeps the builder from spending skew on
# data paths, and is the 30 ps that sign-off allows between port registers. 50 ps of slew at the
# slow corner stays under sign-off's 60 ps at the typical one. Leaf clusters of up to 64 registers
# across 60 um let one buffer take most of a gate's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew 30 -max_slew 50 -no_inverters \
    -sink_clustering_size 64 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
global_connect

# Stitch the scan chains again by clock leaf
source flow/common/scan_reorder.tcl

# Legalize the tree
detailed_placement

# Report the tree
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Take the port budgets from the built tree
# The SDC counts port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Free each cell's Vt
# Placement kept synthesis's Vt, and the setting stays in the database.
set_opt_config -keep_sizing_vt 0

# Repair setup, and hold where this stage's view can tell it
# Both corners are loaded, so hold would be repaired at the fast one. The settings give the
# reason for the margin.
source flow/common/hold_endpoints.tcl
write_hold_endpoints $::env(RESULTS_DIR)/4_cts.hold_before.tsv
stage_hook repair
repair_design -slew_margin 20 -cap_margin 20
if {$estimated_hold_margin eq ""} {
    repair_timing -setup
} else {
    repair_timing -setup -hold -hold_margin $estimated_hold_margin
}

# Keep SLVT under its share
# The share is well under the cap, so the repair at global route has room. The repair that
# follows keeps each cell's Vt, or it would turn the returned cells back.
source flow/common/vt_return.tcl
return_to_lvt $slvt_return_share {150 100 70 50 35}
set_opt_config -keep_sizing_vt 1
repair_timing -setup
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at the slow corner
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
source flow/common/vt_mix.tcl
write_hold_endpoints $::env(RESULTS_DIR)/4_cts.hold_after.tsv

write_db $::env(RESULTS_DIR)/4_cts.odb

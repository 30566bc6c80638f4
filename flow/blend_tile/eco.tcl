# Blend tile ECO

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/5_3_fill.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Route as the routing stage does
set_routing_layers -signal M2-M6 -clock M4-M6
set top_routing_layer M6

# Repair hold to zero
# The routing stage kept 15 ps in hand for the step from estimated to extracted wires, which
# this stage has already taken.
set eco_hold_margin 0
source flow/common/eco.tcl

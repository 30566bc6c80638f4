# Blend tile ECO

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/5_3_fill.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Time the functional mode as sign-off does
# With scan_en free, the timer drops the constant that the enable sets, and one full adder's
# arc into a register read 16 ps slower at FF, which hid a 3.4 ps hold path behind 9.5 ps.
# Shift paths were repaired in the earlier stages and the routed-layout gate times them.

# Route as the routing stage does
set_routing_layers -signal M2-M6 -clock $clock_layers
set top_routing_layer M6

# Repair hold on sign-off's extraction
# The settings give the margin.
source flow/common/eco.tcl

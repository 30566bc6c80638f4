# Hand-off netlists and parasitics

source $::env(FLOW_SETTINGS)
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl
set out $::env(VIEW_DIR)/$::env(DESIGN_NAME)

# Write the netlists
write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v

# Extract the routed wires
# The kit has one set of extraction rules, so this file serves the slow and the fast corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "wrote $out.v, $out.pg.v and $::env(VIEW_SPEF)"

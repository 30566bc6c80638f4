# Layout tool hooks

# Raise repair effort
# High effort places again around new logic and works longer on setup. On the tile it took the
# clock-tree stage from -8.8 ps to met, for 4% more cell area.
proc hook_repair {} {
    set_effort high
}

# Extract for timing
# The tool's extraction feeds the timer only when asked to.
proc hook_extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

# Repair on extracted wires
# The tool routes its changes and extracts again until a round gains nothing.
proc hook_routed_repair {hold_margin bottom_layer top_layer} {
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Check the routed wiring
# The router's check writes its report only where violations are left.
proc hook_check_routes {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {[file exists $report] && [file size $report] > 0} {
        error "detailed routing left violations, listed in $report"
    }
    set faults [check_wiring]
    puts "wiring: $faults faults"
    if {$faults > 0} {
        error "the routed wiring has $faults faults"
    }
}

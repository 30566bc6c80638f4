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

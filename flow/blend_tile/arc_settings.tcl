# Blend tile boundary arc settings

# Clock
set arc_design blend_tile
set arc_periods {clk 740.7}

proc port_clock {port} {
    return clk
}

# Output loads
set arc_loads {
    5 {feed_credit drain_valid drain_data[*] scan_out[*]}
}

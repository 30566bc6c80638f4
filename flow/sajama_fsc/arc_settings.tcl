# Sajama-FSC boundary arc settings

# Clocks
# Ports of the register ring, its scan chain and its reset belong to ring_clk.
set arc_design sajama_fsc
set arc_periods {clk 740.7 ring_clk 10000}

proc port_clock {port} {
    if {[string match ring_* $port] || $port in {scan_in[35] scan_out[35]}} {
        return ring_clk
    }
    return clk
}

# Output loads
set arc_loads {
    10 {pix_out_valid pix_out_data[*]}
    5 {splat_in_ready ring_out_valid ring_out_data[*] scan_out[*]}
}

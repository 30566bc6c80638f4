# Boundary arcs of the top

set lib_corner $::env(ARC_CORNER)
set source $::env(ARC_SOURCE)
set platform $::env(PLATFORM_DIR)

# Read the design
# The netlist is timed with the macros' views of the corner and its extracted wires. The model is
# the top's own view, instantiated alone in a wrapper.
if {$source eq "netlist"} {
    source flow/common/setup.tcl
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $::env(ARC_TILE_LEF)
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $::env(ARC_TILE_LIB)
    read_verilog $::env(ARC_NETLIST)
    link_design sajama_fsc
    read_spef $::env(ARC_SPEF)
} elseif {$source eq "model"} {
    read_liberty $::env(ARC_LIB)
    read_verilog $::env(ARC_WRAPPER)
    link_design sajama_fsc_wrapper
} else {
    error "ARC_SOURCE must be netlist or model, not $source"
}

# Constrain the boundary
# Both sources get the same clocks, slews, loads and derates, and every port delay is 0, so that
# each figure is the arc itself. The derates are those under which the view was written.
set core_period 740.7
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_transition 20 [all_inputs]
set_load 10 [get_ports {pix_out_valid pix_out_data[*]}]
set_load 5 [get_ports {splat_in_ready ring_out_valid ring_out_data[*]}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set core_inputs {splat_in_valid splat_in_data[0] splat_in_data[63] splat_in_data[127] pix_out_ready}
set core_outputs {splat_in_ready pix_out_valid pix_out_data[0] pix_out_data[59]}
set ring_inputs {ring_in_valid ring_in_data[0] ring_in_data[15]}
set ring_outputs {ring_out_valid ring_out_data[0] ring_out_data[15]}
set_input_delay 0 -clock clk [get_ports $core_inputs]
set_output_delay 0 -clock clk [get_ports $core_outputs]
set_input_delay 0 -clock ring_clk [get_ports $ring_inputs]
set_output_delay 0 -clock ring_clk [get_ports $ring_outputs]

# Read the worst slack of the paths from or to a port
proc port_slack {direction port delay} {
    with_output_to_variable text {report_checks $direction [get_ports $port] -path_delay $delay -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $delay path $direction $port"
    }
    return $slack
}

# Measure each arc
# Setup is the period less the slack, hold the slack's negative, and an output's delay its
# arrival.
set results [open $::env(ARC_RESULTS) w]
foreach {ports period} [list $core_inputs $core_period $ring_inputs $ring_period] {
    foreach port $ports {
        set setup [expr {$period - [port_slack -from $port max]}]
        set hold [expr {-[port_slack -from $port min]}]
        puts $results [format "setup %s %.3f" $port $setup]
        puts $results [format "hold %s %.3f" $port $hold]
    }
}
foreach {ports period} [list $core_outputs $core_period $ring_outputs $ring_period] {
    foreach port $ports {
        puts $results [format "clock_to_output_max %s %.3f" $port [expr {$period - [port_slack -to $port max]}]]
        puts $results [format "clock_to_output_min %s %.3f" $port [port_slack -to $port min]]
    }
}
close $results
puts "arcs of the $source at $lib_corner written to $::env(ARC_RESULTS)"

# Blend tile, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off
# Shift paths are timed in scan_shift, so the enable stays low here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Feed interface
# The spine's registers take 65% of the period, so 480 ps lie outside the tile.
set outside [at_mean_arrival clk]
set feed_inputs [get_ports {feed_valid feed_data[*]}]
set_input_delay {*}$outside -max 480 $feed_inputs
set_input_delay {*}$outside -min 0 $feed_inputs
set_output_delay {*}$outside -max 480 [get_ports feed_credit]
set_output_delay {*}$outside -min 0 [get_ports feed_credit]

# Drain interface
set_input_delay {*}$outside -max 480 [get_ports drain_credit]
set_input_delay {*}$outside -min 0 [get_ports drain_credit]
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -max 480 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# Reset
# The top delivers rst_n already synchronized, and the tile registers it once more.
set_input_delay {*}$outside -max 480 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$outside -max 480 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

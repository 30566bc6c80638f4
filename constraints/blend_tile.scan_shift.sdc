# Blend tile, scan shift

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan on
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port
# The tester's side takes 1.5 ns of the 5 ns shift cycle on every port.
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max 1500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

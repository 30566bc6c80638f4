# Sajama-FSC top, scan shift

source /opt/signoff/sdc.tcl

# Shift clocks
# Both clocks shift at 200 MHz, and no chain mixes them.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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

# Typical-only SRAM
# fakeram_256x64 has only a typical view, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port
# The tester's side takes 1.5 ns of the 5 ns shift cycle on every port, on the clock of the
# logic behind it: the ring ports and chain 35 on ring_clk, the rest on clk.
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[35]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[35]}]
set core_inputs [delete_from_list [all_inputs] [concat [get_ports {clk ring_clk scan_en rst_n ring_rst_n}] $ring_inputs]]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]
set_input_delay {*}$core -max 1500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 1500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n enter two-stage synchronizers in their own domains. Each keeps a bound of
# one core period, and its hold check goes, since the synchronizer takes any arrival. The input
# delay of 0 only gives the bound a start, which a port without a delay lacks.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks shift apart, and functional crossings carry nothing while scan_en is high. Each
# path keeps the functional bound of one core period, and its hold check goes, since the clocks
# have no phase relation.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

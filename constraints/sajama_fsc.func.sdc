# Sajama-FSC top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan off
# Shift paths are timed in scan_shift, so the enable stays low here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set pixel_outputs [get_ports {pix_out_valid pix_out_data[*]}]
set_load 10 $pixel_outputs
set_load 5 [delete_from_list [all_outputs] $pixel_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only SRAM
# fakeram_256x64 has only a typical view, so its delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Splat input
set core [at_mean_arrival clk]
set splat_inputs [get_ports {splat_in_valid splat_in_data[*]}]
set_input_delay {*}$core -max 300 $splat_inputs
set_input_delay {*}$core -min 0 $splat_inputs
set_output_delay {*}$core -max 300 [get_ports splat_in_ready]
set_output_delay {*}$core -min 0 [get_ports splat_in_ready]

# Pixel output
set_output_delay {*}$core -max 330 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs
set_input_delay {*}$core -max 330 [get_ports pix_out_ready]
set_input_delay {*}$core -min 0 [get_ports pix_out_ready]

# Register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports
# They carry nothing in this mode, since scan_en is held low, and shift is timed in scan_shift.
# Each takes a delay of 0 from the mean clock arrival on the clock of its chain (chain 35 is the
# ring chain). Outputs keep a bound of one core period in place of an outside budget.
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[35]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[35]}]]
set_input_delay {*}$core 0 $core_scan_inputs
set_output_delay {*}$core 0 $core_scan_outputs
set_input_delay {*}$ring 0 [get_ports {scan_in[35]}]
set_output_delay {*}$ring 0 [get_ports {scan_out[35]}]
set_max_delay 740.7 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Scan inputs reach only the SI pins of scan flops, which capture D while scan_en is low, so
# their setup in this mode is false. The RTL leaves scan_in unread, and the equivalence check
# proves each final netlist equal to it with scan_en at 0. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Asynchronous resets
# rst_n and ring_rst_n enter two-stage synchronizers in their own domains. Each keeps a bound of
# one core period, and its hold check goes, since the synchronizer takes any arrival. The input
# delay of 0 only gives the bound a start, which a port without a delay lacks.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Every crossing is held data qualified by a two-stage synchronizer, or the synchronizer itself.
# Each path keeps a bound of one core period, so that the data settles before its qualifier,
# and its hold check goes, since the clocks have no phase relation.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

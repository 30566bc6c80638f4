# Blend tile pins

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_2_pdn.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Fix the clock at the middle of the south edge
lassign $pin_layers horizontal_layer vertical_layer
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $vertical_layer -location [list $middle 0] -force_to_die_boundary

# Group the interfaces
# The feed lies west of the clock and the drain, reset and scan east of it, each group in bit order.
proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}
set feed_pins [port_names {feed_valid feed_data[*] feed_credit}]
set drain_pins [port_names {drain_valid drain_data[*] drain_credit}]
set scan_pins [port_names {scan_en scan_in[*] scan_out[*]}]
set west_edge [format "bottom:0-%.3f" [expr {$middle - $pin_gap}]]
set east_edge [format "bottom:%.3f-%.3f" [expr {$middle + $pin_gap}] $die_width]
set_io_pin_constraint -pin_names $feed_pins -region $west_edge
set_io_pin_constraint -pin_names [concat $drain_pins rst_n $scan_pins] -region $east_edge
set_io_pin_constraint -group -order -pin_names $feed_pins
set_io_pin_constraint -group -order -pin_names $drain_pins
set_io_pin_constraint -group -order -pin_names $scan_pins

# Place the pins
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer \
    -exclude left:* -exclude right:* -exclude top:*

write_db $::env(RESULTS_DIR)/2_3_pins.odb

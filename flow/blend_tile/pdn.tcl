# Blend tile power grid

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_1_floorplan.odb
source flow/common/setup.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Supply pins are on M6, where the top joins the tile from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_widths spacing $strap_spacings offset $strap_offsets {
    add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_2_pdn.odb

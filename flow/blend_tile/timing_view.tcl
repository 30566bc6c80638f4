# Blend tile timing view

source $::env(FLOW_SETTINGS)
set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $view_corner]
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl

# Free the scan enable
# The functional SDC holds scan_en low, which would leave the shift paths out of the view. The
# top holds the enable in each of its modes.
unset_case_analysis [get_ports scan_en]

# Write the view
estimate_parasitics -placement
set view_name $::env(DESIGN_NAME)_$view_corner
write_timing_model -library_name $view_name $::env(RESULTS_DIR)/$view_name.lib
puts "wrote $view_name.lib at the $lib_corner corner"

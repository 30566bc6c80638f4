# Blend tile timing view

source $::env(FLOW_SETTINGS)
set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS typical TT fast FF} $view_corner]
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl

# Read the constraints
# A routed source has its clock tree, whose latency the view must carry.
set routed [expr {$::env(VIEW_PARASITICS) eq "extracted"}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
}

# Free the scan enable
# The functional SDC holds scan_en low, which would leave the shift paths out of the view. The
# top holds the enable in each of its modes.
unset_case_analysis [get_ports scan_en]

# Take the wires' parasitics
# A routed source is extracted, and a placed one estimated.
if {$routed} {
    extract_for_timing $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.spef
} else {
    estimate_parasitics -placement
}

# Write the view
set view_name $::env(DESIGN_NAME)_$view_corner
write_timing_model -library_name $view_name $::env(VIEW_LIB)
puts "wrote $view_name.lib at the $lib_corner corner"

# Sajama-FSC top timing view

source $::env(FLOW_SETTINGS)
set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS fast FF} $view_corner]
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl

# Read the macros' views of this corner
# The SRAM has only a typical view, which every corner takes.
read_liberty $sram_lib
read_liberty $::env(VIEW_TILE_LIB)

# Read the constraints
# The routed top has its clock trees, whose latency the view must carry.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Free the scan enable
# The functional SDC holds scan_en low, which would leave the shift paths out of the view. The
# chip holds the enable in each of its modes.
unset_case_analysis [get_ports scan_en]

# Read the hand-off parasitics
read_spef $::env(VIEW_SPEF)

# Report the clock insertion delays
foreach clock {clk ring_clk} {
    puts [format "clock %s %s: mean register insertion %.1f ps" $clock $lib_corner [mean_clock_arrival $clock]]
}

# Write the view
set view_name $::env(DESIGN_NAME)_$view_corner
write_timing_model -library_name $view_name $::env(VIEW_LIB)
puts "wrote $view_name.lib at the $lib_corner corner"

# Boundary arcs of a level

source $::env(ARC_SETTINGS)
set lib_corner $::env(ARC_CORNER)
set source $::env(ARC_SOURCE)
set platform $::env(PLATFORM_DIR)

# Read the design
# The netlist is timed with the macros' views of the corner and its extracted wires. The model is
# the level's own view, instantiated alone in a wrapper.
if {$source eq "netlist"} {
    source flow/common/setup.tcl
    foreach lef $::env(ARC_MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(ARC_MACRO_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(ARC_NETLIST)
    link_design $arc_design
    read_spef $::env(ARC_SPEF)
} elseif {$source eq "model"} {
    read_liberty $::env(ARC_LIB)
    read_verilog $::env(ARC_WRAPPER)
    link_design ${arc_design}_wrapper
} else {
    error "ARC_SOURCE must be netlist or model, not $source"
}

# Constrain the boundary
# Both sources get the same clocks, loads and derates, and every port delay is 0, so that each
# figure is the arc itself. The derates are those under which the view is written. Each clock is
# named after its port.
set clock_ports [dict keys $arc_periods]
foreach clock $clock_ports {
    create_clock -name $clock -period [dict get $arc_periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach {load ports} $arc_loads {
    set_load $load [get_ports $ports]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set inputs {}
set outputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        lappend inputs $name
        set_input_delay 0 -clock [port_clock $name] $port
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    lappend outputs $name
    set_output_delay 0 -clock [port_clock $name] $port
}
puts "$arc_design $source at $lib_corner: [llength $inputs] inputs, [llength $outputs] outputs"

# Read the worst path from or to a port
# It returns the slack and the clock of the register at the far end, or nothing where no path
# exists.
proc port_path {args} {
    with_output_to_variable text {report_checks {*}$args -digits 3}
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return {}
    }
    if {[string match *-from* $args]} {
        set side Endpoint
    } else {
        set side Startpoint
    }
    if {![regexp "$side: \[^(\]*\\((\[^)\]*)\\)" $text -> description]
        || ![regexp {clocked by (\S+)$} $description -> clock]} {
        error "no clock in the path: $args"
    }
    return [list $slack $clock]
}

# Measure each arc at each pair of slews
# A point is the clock's slew and the data ports' slew. Setup is the capture period less the
# slack, hold the slack's negative, and an output's delay its arrival. The transition is that of
# the port.
set results [open $::env(ARC_RESULTS) w]
foreach point $::env(ARC_POINTS) {
    lassign [split $point /] clock_slew data_slew
    set_input_transition $data_slew [all_inputs]
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach port $inputs {
        foreach transition {rise fall} {
            set path [port_path -${transition}_from [get_ports $port] -path_delay max]
            if {$path ne {}} {
                lassign $path slack clock
                puts $results [format "%s setup %s %s %s %.3f" $point $transition $port $clock \
                    [expr {[dict get $arc_periods $clock] - $slack}]]
            }
            set path [port_path -${transition}_from [get_ports $port] -path_delay min]
            if {$path ne {}} {
                lassign $path slack clock
                puts $results [format "%s hold %s %s %s %.3f" $point $transition $port $clock [expr {-$slack}]]
            }
        }
    }
    foreach port $outputs {
        foreach transition {rise fall} {
            set path [port_path -${transition}_to [get_ports $port] -path_delay max]
            if {$path ne {}} {
                lassign $path slack clock
                puts $results [format "%s clock_to_output_max %s %s %s %.3f" $point $transition $port $clock \
                    [expr {[dict get $arc_periods $clock] - $slack}]]
            }
            set path [port_path -${transition}_to [get_ports $port] -path_delay min]
            if {$path ne {}} {
                lassign $path slack clock
                puts $results [format "%s clock_to_output_min %s %s %s %.3f" $point $transition $port $clock $slack]
            }
        }
    }
    puts "measured the arcs at $point ps"
}
close $results
puts "arcs of the $arc_design $source at $lib_corner written to $::env(ARC_RESULTS)"

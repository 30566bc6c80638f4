# Block-last ECO: logic cones of the patched netlist

source $::env(FLOW_SETTINGS)
source flow/common/setup.tcl
read_liberty $sram_lib
read_liberty $::env(TILE_LIB)
read_lef $sram_lef
read_lef $::env(TILE_LEF)

# Read the patched netlist
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)

# Sort cells into state and logic
# Registers, clock gates and macros bound a cone. Their names are kept by synthesis and found again
# in the layout. Logic cells are copied with new names.
proc is_boundary {cell} {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    return [regexp {^(DFF|SDF|ICG)|^fakeram|^blend_tile$} $master]
}

proc pin_name {pin} {
    return [get_property $pin lib_pin_name]
}

# Find a net's driver: a cell's output pin or an input port
proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [list cell [get_cells -of_objects $pin] [pin_name $pin]]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return [list port [get_full_name $port] ""]
        }
    }
    error "net [get_full_name $net] has no driver"
}

# Read the register lists of both netlists
proc registers {file} {
    set names [dict create]
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {[lindex $fields 1] eq "kept"} {
            dict set names [lindex $fields 2] 1
        }
    }
    close $stream
    return $names
}
set frozen_registers [registers $::env(FROZEN_REGISTERS)]
set patched_registers [registers $::env(ECO_REGISTERS)]

# Find the new registers
set new_registers {}
dict for {name _} $patched_registers {
    if {![dict exists $frozen_registers $name]} {
        lappend new_registers $name
    }
}
foreach name [dict keys $frozen_registers] {
    if {![dict exists $patched_registers $name]} {
        error "register $name of the frozen netlist is gone from the patched one"
    }
}
set new_registers [lsort $new_registers]
puts "cones: [llength $new_registers] new registers"
if {[llength $new_registers] == 0} {
    error "the patched netlist has no new register"
}

# Find the endpoints that new registers feed
# Their cones change too. An existing register whose input changes would need its own cone
# replaced, which this stage does not do.
set new_set [dict create]
foreach name $new_registers {
    dict set new_set $name 1
}
set changed_outputs {}
proc fed_endpoints {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[is_boundary $cell]} {
            if {![dict exists $::new_set [get_full_name $cell]]} {
                error "new logic feeds the existing [get_full_name $cell]/[pin_name $pin]"
            }
            continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            fed_endpoints [get_nets -of_objects $out]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output" && [lsearch $::changed_outputs [get_full_name $port]] < 0} {
            lappend ::changed_outputs [get_full_name $port]
        }
    }
}
foreach name $new_registers {
    fed_endpoints [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
}
puts "cones: new registers drive the outputs $changed_outputs"

# Walk each cone back to its bounds
set logic [dict create]
set sources [dict create]
proc walk_cone {net} {
    set net_name [get_full_name $net]
    lassign [net_driver $net] kind object pin
    if {$kind eq "port"} {
        dict set ::sources $net_name [list port $object $pin]
        return
    }
    set name [get_full_name $object]
    if {[is_boundary $object]} {
        dict set ::sources $net_name [list cell $name $pin]
        return
    }
    if {[dict exists $::logic $name]} {
        return
    }
    set pins {}
    foreach cell_pin [get_pins -of_objects $object] {
        set cell_net [get_nets -quiet -of_objects $cell_pin]
        if {$cell_net ne ""} {
            lappend pins [pin_name $cell_pin] [get_full_name $cell_net]
        }
    }
    dict set ::logic $name [list [get_property [get_lib_cells -of_objects $object] name] $pins]
    foreach cell_pin [get_pins -of_objects $object -filter "direction == input"] {
        set cell_net [get_nets -quiet -of_objects $cell_pin]
        if {$cell_net ne ""} {
            walk_cone $cell_net
        }
    }
}

# Take the registers' pins and cones
set register_records {}
foreach name $new_registers {
    set cell [get_cells $name]
    set pins {}
    foreach cell_pin [get_pins -of_objects $cell] {
        set cell_net [get_nets -quiet -of_objects $cell_pin]
        if {$cell_net ne ""} {
            lappend pins [pin_name $cell_pin] [get_full_name $cell_net]
        }
    }
    lappend register_records [list $name [get_property [get_lib_cells -of_objects $cell] name] $pins]
    set clock_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    lassign [net_driver $clock_net] kind object pin
    set clock_source [expr {$kind eq "port" ? $object : "[get_full_name $object]/$pin"}]
    dict set sources [get_full_name $clock_net] [list clock [expr {$kind eq "port" ? $object : [get_full_name $object]}] $pin]
    walk_cone [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
}
set output_records {}
foreach port_name $changed_outputs {
    set net [get_nets -of_objects [get_ports $port_name]]
    lappend output_records [list $port_name [get_full_name $net]]
    walk_cone $net
}

# Write the change
set out [open $::env(ECO_CONES) w]
puts $out "# Generated by flow/sajama_fsc_eco/cones.tcl from $::env(ECO_NETLIST)"
puts $out [list set eco_registers $register_records]
puts $out [list set eco_logic $logic]
puts $out [list set eco_sources $sources]
puts $out [list set eco_outputs $output_records]
close $out
puts "cones: [llength $new_registers] registers, [dict size $logic] logic cells,\
    [dict size $sources] nets from the frozen layout, [llength $output_records] outputs"
dict for {name record} $logic {
    puts "cones: logic $name [lindex $record 0]"
}
dict for {net record} $sources {
    puts "cones: source $net from $record"
}

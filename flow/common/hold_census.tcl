# Hold buffer census by interface

read_db $::env(CENSUS_DATABASE)
set block [ord::get_db_block]
set tile_level [expr {[$block getName] eq "blend_tile"}]

# Tell a hold buffer
proc is_hold {inst} {
    string match hold* [$inst getName]
}

# Follow a hold buffer forward to its first load that is not one
proc first_sink {inst} {
    set net [[$inst findITerm Y] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set load [$term getInst]
            return [expr {[is_hold $load] ? [first_sink $load] : $term}]
        }
    }
    foreach port [$net getBTerms] {
        return "port [$port getName]"
    }
    return "none"
}

# Follow a hold buffer back to the driver that is not one
proc source_of {inst} {
    set net [[$inst findITerm A] getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            return [expr {[is_hold $driver] ? [source_of $driver] : $term}]
        }
    }
    foreach port [$net getBTerms] {
        return "port [$port getName]"
    }
    return "none"
}

# Name the side of an interface that a pin or port belongs to
proc side {term} {
    if {[llength $term] == 2 || $term eq "none"} {
        return $term
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match fakeram* [$master getName]]} {
        return sram
    }
    if {[$master isBlock]} {
        return tile
    }
    if {[[$term getMTerm] getName] eq "SI"} {
        return scan
    }
    foreach {unit patterns} {ring {u_config_sync* u_config_regs* u_ring*} spine {u_feed_pipe* u_drain_pipe*}} {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $unit
            }
        }
    }
    return logic
}

# Put each buffer under one interface
# In the tile a buffer next to a port serves the tile's inputs or outputs, and every other one
# a path between the tile's own registers.
proc interface {from to} {
    set from [lindex $from 0]
    set to [lindex $to 0]
    if {$to eq "scan"} {
        return "scan shift"
    }
    if {$::tile_level} {
        if {$from eq "port" && $to eq "port"} {
            return "ports"
        }
        if {$from eq "port"} {
            return "tile inputs"
        }
        if {$to eq "port"} {
            return "tile outputs"
        }
        return "register to register"
    }
    if {$to eq "sram"} {
        return "SRAM inputs"
    }
    if {$from eq "sram"} {
        return "SRAM outputs"
    }
    if {$to eq "tile"} {
        return "tile inputs"
    }
    if {$from eq "tile"} {
        return "tile outputs"
    }
    if {$from eq "port" || $to eq "port"} {
        return "top ports"
    }
    if {$from eq "ring" || $to eq "ring"} {
        return "ring"
    }
    if {$from eq "spine" || $to eq "spine"} {
        return "spine"
    }
    return "core logic"
}

# Count
# Every interface of the level is listed, those without buffers too.
if {$tile_level} {
    set interfaces {"scan shift" "register to register" "tile inputs" "tile outputs" "ports"}
} else {
    set interfaces {"scan shift" "core logic" "spine" "ring" "SRAM inputs" "SRAM outputs" "tile inputs" "tile outputs" "top ports"}
}
set counts [dict create]
foreach name $interfaces {
    dict set counts $name 0
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    dict incr counts [interface [side [source_of $inst]] [side [first_sink $inst]]]
    incr total
}
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "hold buffers: %6d  %s" $count $name]
}
puts [format "hold buffers: %6d  in all" $total]

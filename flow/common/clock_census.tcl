# Clock census

source $::env(FLOW_SETTINGS)
set corner $::env(CENSUS_CORNER)
set database $::env(CENSUS_DATABASE)
set spef $::env(CENSUS_SPEF)
set tree_lines [expr {[info exists ::env(CENSUS_TREE)] && $::env(CENSUS_TREE) eq "1"}]
foreach file [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file isfile $file]} {
        error "census: no file $file"
    }
}

# Load one corner
# Each corner has a session of its own, so that no library or view of the other corner is loaded.
set open_database $database
set lib_corners [list $corner]
source flow/common/setup.tcl
set block [ord::get_db_block]
set top_level [expr {[info exists ::env(CENSUS_TILE_LIB)] && $::env(CENSUS_TILE_LIB) ne ""}]
if {$top_level} {
    set tile_lib $::env(CENSUS_TILE_LIB)
    if {![file isfile $tile_lib]} {
        error "census: no tile view $tile_lib"
    }
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib
}
source flow/sajama_fsc/clock_report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
puts "census: $corner corner of [$block getName], clocks $clocks"

# Summarize a list of values
proc spread {values digits} {
    if {[llength $values] == 0} {
        error "census: an empty group"
    }
    set mean [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
    format "least %.${digits}f  mean %.${digits}f  largest %.${digits}f" [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values]
}

# List a clock's register pins, without macros
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Tell the cells of a clock tree
proc stage_kind {master} {
    foreach {kind pattern} {gate ICG* buffer BUF* inverter INV* inverter CKINV*} {
        if {[string match $pattern $master]} {
            return $kind
        }
    }
    return ""
}

# Walk a clock net to its sinks
# Every load is a register clock pin, a macro clock pin or a tree cell, whose output net is
# walked one stage deeper. Any other load stops the census.
proc walk {net driver stages} {
    global registers depths cells wire_length tree_drivers
    if {[dict exists $tree_drivers $driver]} {
        error "census: clock net [$net getName] is reached twice"
    }
    dict set tree_drivers $driver [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set wire_length [expr {$wire_length + [$wire getLength]}]
    }
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $registers $term]} {
            dict lappend depths registers $stages
            dict unset registers $term
        } elseif {[$master isBlock]} {
            dict lappend depths "$name pins" $stages
        } elseif {[set kind [stage_kind $name]] ne ""} {
            dict incr cells "$kind $name"
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
                    set output $pin
                }
            }
            if {$output eq ""} {
                error "census: clock cell [$inst getName] drives nothing"
            }
            walk [$output getNet] "[$inst getName]/[[$output getMTerm] getName]" [expr {$stages + 1}]
        } else {
            error "census: clock net [$net getName] drives [$inst getName] ($name, pin [[$term getMTerm] getName])"
        }
    }
}

# Walk each tree from its port
set micron [$block getDbUnitsPerMicron]
set tree_drivers [dict create]
set trees [dict create]
foreach clock $clocks {
    set registers [dict create]
    foreach pin [register_pins $clock] {
        dict set registers [sta::sta_to_db_pin $pin] 1
    }
    set register_count [dict size $registers]
    set depths [dict create]
    set cells [dict create]
    set wire_length 0
    set nets_before [dict size $tree_drivers]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "census: no net on clock port $clock"
    }
    walk [$port getNet] $clock 0
    if {[dict size $registers] > 0} {
        error "census: [dict size $registers] of $register_count $clock register pins lie off the tree from port $clock"
    }
    dict set trees $clock [dict create depths $depths cells $cells wire [expr {double($wire_length) / $micron}] \
        nets [expr {[dict size $tree_drivers] - $nets_before}]]
}

# Read or extract the wires
if {$spef ne ""} {
    puts "census: reading $spef"
    read_spef $spef
} else {
    puts "census: extracting the routed wires"
    extract_for_timing [file dirname $database]/clock_census_$corner.spef
}

# Check that every clock net has parasitics
# A SPEF of another layout reads without error and leaves nets bare. Unloaded outputs of the
# logic have no parasitics either, so only the tree's own drivers are held to it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "census: can't read the parasitic annotation report"
}
foreach line [lrange [split $annotation \n] 1 end] {
    set driver [string trim $line]
    if {[dict exists $tree_drivers $driver]} {
        error "census: clock net [dict get $tree_drivers $driver] has no parasitics"
    }
}
puts "census: $bare drivers without parasitics, none of them in a clock tree"

# Report insertion at the register clock pins
foreach clock $clocks {
    set arrivals {}
    foreach pin [register_pins $clock] {
        lappend arrivals [rising_arrival $pin $corner $clock]
    }
    puts [format "insertion %-8s %s %-16s %6d pins  %s ps" $clock $corner registers [llength $arrivals] \
        [spread $arrivals 1]]
}

# Report the tiles and SRAMs at the top
# A tile's registers see its pin's arrival plus the insertion of its view at the pin's slew.
if {$top_level} {
    set sram_pins {}
    set tile_pins {}
    set tile_views {}
    set tile_registers {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $sram_master} {
            lappend sram_pins [rising_arrival [get_pins [$inst getName]/clk] $corner clk]
        } elseif {$master eq $tile_master} {
            set pin [get_pins [$inst getName]/clk]
            set arrival [rising_arrival $pin $corner clk]
            set insertion [tile_insertion $tile_lib [get_property $pin slew_max_rise]]
            lappend tile_pins $arrival
            lappend tile_views $insertion
            lappend tile_registers [expr {$arrival + $insertion}]
        }
    }
    foreach {label values} [list "SRAM pins" $sram_pins "tile pins" $tile_pins "tile view" $tile_views \
            "tile registers" $tile_registers] {
        puts [format "insertion %-8s %s %-16s %6d pins  %s ps" clk $corner $label [llength $values] \
            [spread $values 1]]
    }
}

# Report stages, cells, wire and SLVT share in one session
if {$tree_lines} {
    dict for {clock tree} $trees {
        dict for {group values} [dict get $tree depths] {
            if {$top_level} {
                regsub "^$tile_master " $group "tile " group
                regsub "^$sram_master " $group "SRAM " group
            }
            puts [format "stages    %-8s    %-16s %6d pins  %s" $clock $group [llength $values] [spread $values 2]]
        }
        set totals [dict create buffer 0 inverter 0 gate 0]
        set cells [dict get $tree cells]
        foreach key [lsort [dict keys $cells]] {
            lassign $key kind name
            set count [dict get $cells $key]
            dict incr totals $kind $count
            puts [format "cells     %-8s    %-8s %-24s %6d" $clock $kind $name $count]
        }
        puts [format "cells     %-8s    %d buffers, %d inverters, %d clock gates" $clock [dict get $totals buffer] \
            [dict get $totals inverter] [dict get $totals gate]]
        puts [format "wire      %-8s    %.1f um on %d nets" $clock [dict get $tree wire] [dict get $tree nets]]
    }

    # Count the SLVT share
    source flow/common/vt_mix.tcl
}

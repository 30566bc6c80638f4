# Block-last ECO: change the routed top

source $::env(FLOW_SETTINGS)
set open_database $::env(ECO_START)
set lib_corners {SS FF}
source flow/common/setup.tcl
set tile_libs [dict create SS $::env(TILE_LIB) FF $::env(TILE_FAST_LIB)]
dict for {corner tile_lib} $tile_libs {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

# Name objects as the layout does
# The layout escapes the brackets of instance names that are not bus bits. Cells and nets
# copied from the patched netlist take a prefix, since its gate and net names repeat the frozen
# netlist's for other logic.
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        error "no cell $name in the layout"
    }
    return $inst
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record what changes
set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    touch $net
}

# Take the fillers out
# The rows are full, so new cells go where fill stood. Fill is placed again at the end.
remove_fillers
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start_cells] cells in the start layout"

# Free the changed outputs
# A tie cell behind each output's port buffer held it low. The port buffer stays, and the new
# logic drives its input.
set eco_nets [dict create]
set removed {}
foreach record $eco_outputs {
    lassign $record port_name cone_net
    set net [[$block findBTerm $port_name] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "$port_name has no driver in the layout"
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {![string match TIE* $master]} {
            error "$port_name is driven by [$driver getName] ($master), not by a tie cell"
        }
        break
    }
    if {[llength [$net getITerms]] != 2} {
        error "the tie cell [$driver getName] drives more than the buffer of $port_name"
    }
    puts "eco: [$driver getName] ($master) removed, [$net getName] now carries $port_name"
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    touch $net
    dict set eco_nets $cone_net $net
}

# Create the new registers
# Each synthesized flop becomes the scan flop of the same drive and Vt, as the scan swap does.
# It keeps its name so that sign-off pairs it with the RTL.
set added {}
set new_registers [dict create]
foreach record $eco_registers {
    lassign $record name master pins
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
        error "no scan twin for $name ($master)"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [layout_name $name]]
    dict set new_registers $name $inst
    lappend added [$inst getName]
    set net [odb::dbNet_create $block "eco_[dict get $pins QN]"]
    $net setSigType SIGNAL
    connect $inst QN $net
    dict set eco_nets [dict get $pins QN] $net
}

# Create the logic cells
set new_logic [dict create]
dict for {name record} $eco_logic {
    lassign $record master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco_$name"]
    dict set new_logic $name $inst
    lappend added [$inst getName]
}

# Find the frozen layout's nets that feed the change
# A register's output may be buffered in the layout, by buffers or by pairs of inverters. Every
# net of that tree with an even count of inverters carries the same value, and each new pin
# later takes the nearest.
proc buffer_tree {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
            lappend nets {*}[buffer_tree [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $nets
}

set source_trees [dict create]
dict for {cone_net record} $eco_sources {
    lassign $record kind name pin
    switch $kind {
        port {
            dict set source_trees $cone_net [buffer_tree [[$block findBTerm $name] getNet]]
        }
        cell {
            if {[dict exists $new_registers $name]} {
                continue
            }
            set net [[find_inst $name] findITerm $pin]
            if {[$net getNet] eq "NULL"} {
                error "$name/$pin has no net in the layout"
            }
            dict set source_trees $cone_net [buffer_tree [$net getNet]]
        }
        clock {
        }
        default {
            error "unknown source kind $kind"
        }
    }
}

# Connect the logic
# New nets are created once. A pin on a frozen net is connected after placement.
set pending_pins {}
proc cone_net {cone_net} {
    if {![dict exists $::eco_nets $cone_net]} {
        set net [odb::dbNet_create $::block "eco_$cone_net"]
        $net setSigType SIGNAL
        dict set ::eco_nets $cone_net $net
    }
    return [dict get $::eco_nets $cone_net]
}

proc wire_pins {inst pins skip} {
    dict for {pin cone_net} $pins {
        if {$pin in $skip} {
            continue
        }
        if {[dict exists $::source_trees $cone_net]} {
            lappend ::pending_pins [list $inst $pin $cone_net]
        } else {
            connect $inst $pin [cone_net $cone_net]
        }
    }
}
dict for {name inst} $new_logic {
    wire_pins $inst [lindex [dict get $eco_logic $name] 1] {}
}
foreach record $eco_registers {
    lassign $record name master pins
    wire_pins [dict get $new_registers $name] $pins {CLK QN}
}

# Find each clock's leaf nets
# A register's clock in the patched netlist is a gate's or buffer's output. In the layout the
# tree fans it out through buffers, and the nets that reach flops are the leaves.
proc clock_leaves {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        } elseif {[string match INV* $master] || [string match CKINV* $master]} {
            error "clock net [$net getName] passes an inverter"
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc leaf_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Start each cell where its neighbours are
# A register starts among the flops of its clock, and every cell is then drawn to the cells
# that it shares a net with, the frozen ones fixed. Clock, scan and supply nets take no part.
set positions [dict create]
foreach record $eco_registers {
    lassign $record name master pins
    set clock_net [dict get $pins CLK]
    lassign [dict get $eco_sources $clock_net] kind driver pin
    if {$kind eq "port"} {
        set root [[$block findBTerm $driver] getNet]
    } else {
        set root [[[find_inst $driver] findITerm $pin] getNet]
    }
    set leaves [clock_leaves $root]
    if {[llength $leaves] == 0} {
        error "the clock of $name reaches no flop in the layout"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach leaf $leaves {
        foreach flop [leaf_flops $leaf] {
            lassign [inst_center $flop] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    dict set clock_leaves_of $name $leaves
    dict set clock_home $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    dict set positions [dict get $new_registers $name] [dict get $clock_home $name]
}

proc neighbour_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $::positions $other_inst]} {
                lappend points [dict get $::positions $other_inst]
            } elseif {[$other_inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
                lappend points [inst_center $other_inst]
            }
        }
    }
    foreach pending $::pending_pins {
        lassign $pending pending_inst pin cone_net
        if {$pending_inst eq $inst} {
            lappend points [source_point $cone_net [dict get $::positions $inst]]
        }
    }
    return $points
}

# Find the nearest driver of a frozen net's buffer tree
proc source_point {cone_net here} {
    set best ""
    set best_distance ""
    foreach net [dict get $::source_trees $cone_net] {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [inst_center [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend drivers [list [$box xMin] [$box yMin]]
        }
        foreach point $drivers {
            set gap [distance $here $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $point
                set best_distance $gap
            }
        }
    }
    return $best
}

set new_cells [concat [dict values $new_registers] [dict values $new_logic]]
foreach inst $new_cells {
    if {![dict exists $positions $inst]} {
        dict set positions $inst [lindex [dict values $clock_home] 0]
    }
}
foreach inst $new_cells {
    if {![dict exists $clock_home [string map {\\ ""} [$inst getName]]]} {
        set points [neighbour_points $inst]
        if {[llength $points] == 0} {
            error "[$inst getName] shares no net with a placed cell"
        }
        dict set positions $inst [lindex $points 0]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set points [neighbour_points $inst]
        if {[dict exists $new_registers [string map {\\ ""} [$inst getName]]]} {
            lappend points [dict get $clock_home [string map {\\ ""} [$inst getName]]]
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set positions $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
foreach inst $new_cells {
    lassign [dict get $positions $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set displaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr displaced
    }
}
if {$displaced > 0} {
    error "eco: legalization moved $displaced cells of the start layout"
}
foreach inst $new_cells {
    puts [format "eco: placed %-70s %-22s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]]
}

# Connect the frozen nets at their nearest point
foreach pending $pending_pins {
    lassign $pending inst pin cone_net
    set here [inst_center $inst]
    set best ""
    set best_distance ""
    foreach net [dict get $source_trees $cone_net] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gap [distance $here [inst_center [$iterm getInst]]]
                if {$best eq "" || $gap < $best_distance} {
                    set best $net
                    set best_distance $gap
                }
            }
        }
    }
    if {$best eq ""} {
        set best [lindex [dict get $source_trees $cone_net] 0]
    }
    connect $inst $pin $best
}

# Hang each new register on its nearest clock leaf
# The leaf whose nearest flop is closest serves, and the register joins that leaf's scan chain.
set scan_inserts {}
foreach record $eco_registers {
    lassign $record name master pins
    set inst [dict get $new_registers $name]
    set here [inst_center $inst]
    set best_leaf ""
    set best_flop ""
    set best_distance ""
    foreach leaf [dict get $clock_leaves_of $name] {
        foreach flop [leaf_flops $leaf] {
            if {[dict exists $new_registers [string map {\\ ""} [$flop getName]]]} {
                continue
            }
            set gap [distance $here [inst_center $flop]]
            if {$best_leaf eq "" || $gap < $best_distance} {
                set best_leaf $leaf
                set best_distance $gap
            }
        }
    }
    connect $inst CLK $best_leaf
    lappend scan_inserts [list $inst $best_leaf]
    puts [format "eco: %s on clock leaf %s, %d flops" $name [$best_leaf getName] [llength [leaf_flops $best_leaf]]]
}

# Find the scan input that a flop's output shifts into
# The shift path may pass buffers and pairs of inverters.
proc shift_successor {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            if {$inverted} {
                error "[$inst getName] takes its scan input through an odd number of inverters"
            }
            lappend found $iterm
        } elseif {[string match BUF* $master]} {
            lappend found {*}[shift_successor [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
            lappend found {*}[shift_successor [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

# Stitch each new register into its leaf's chain
# As the reorder walks a leaf from flop to nearest flop, a new register goes after the nearest
# flop of its leaf whose successor is a flop of the same leaf, so that no chain changes its ends
# and both new hops stay within the leaf. The shift
# path that fed the successor, with its hold buffers, now feeds the new register, and the new
# register feeds the successor directly, both on the same leaf.
foreach insert $scan_inserts {
    lassign $insert inst leaf
    set here [inst_center $inst]
    set best ""
    set best_distance ""
    foreach flop [leaf_flops $leaf] {
        if {$flop eq $inst} {
            continue
        }
        set successors [shift_successor [[$flop findITerm QN] getNet]]
        if {[llength $successors] != 1} {
            continue
        }
        if {[[[[lindex $successors 0] getInst] findITerm CLK] getNet] ne $leaf} {
            continue
        }
        set gap [distance $here [inst_center $flop]]
        if {$best eq "" || $gap < $best_distance} {
            set best $flop
            set best_successor [lindex $successors 0]
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no flop on [$leaf getName] has a flop of the same leaf after it in its chain"
    }
    set shift_net [$best_successor getNet]
    set successor [$best_successor getInst]
    $best_successor disconnect
    connect $inst SI $shift_net
    connect $inst SE [[$best findITerm SE] getNet]
    connect $successor SI [[$inst findITerm QN] getNet]
    puts "eco: scan [$best getName] -> [$inst getName] -> [$successor getName]"
}

# Check the new cells' pins
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
global_connect

# Route the changed nets again
foreach name [dict keys $touched_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set created [llength [lsearch -all [dict keys $touched_nets] eco_*]]
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched_nets] nets to route,\
    $created of them new"
global_route -end_incremental
set drc_report $results/5_3_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Fill the rows and check the wiring
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
source flow/common/eco_check.tcl
eco_check $block $drc_report

# Time the change on extracted wires
extract_for_timing $results/5_3_fill.spef
foreach corner {SS FF} {
    puts [format "eco: corner %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
foreach record $eco_registers {
    set name [layout_name [lindex $record 0]]
    report_checks -path_delay min_max -corner FF -through [get_pins $name/D] -digits 1
}
report_checks -path_delay max -corner SS -to [get_ports {pix_out_data[63]}] -digits 1
write_db $results/5_3_fill.odb

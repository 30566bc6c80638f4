# Spare cell reach

source [file join [file dirname [info script]] verdict.tcl]

set database $::env(CHECK_DATABASE)
set level $::env(CHECK_LEVEL)
set settings $::env(CHECK_SETTINGS)
set title "spare cells of $level"

puts "spare cells of $level in $database"
foreach {path kind} [list $database database $settings settings] {
    if {![file isfile $path] || [file size $path] == 0} {
        verdict 0 spares/$level "no $kind $path"
        finish $title
    }
}

# Read the plan's settings
proc read_spare_settings {settings} {
    uplevel #0 [list source $settings]
    foreach name {spare_mix spare_ties spare_reach spare_clocks} {
        if {![info exists ::$name]} {
            error "$settings sets no $name"
        }
    }
    if {[llength $::spare_mix] == 0 || [llength $::spare_mix] % 3 != 0} {
        error "spare_mix is not a list of function, master and count"
    }
    foreach {function master count} $::spare_mix {
        if {![string is integer -strict $count] || $count < 1} {
            error "spare_mix gives $function a count of $count"
        }
    }
    if {[llength $::spare_ties] != 4 || ![dict exists $::spare_ties tiehi] || ![dict exists $::spare_ties tielo]} {
        error "spare_ties is not {tiehi master tielo master}"
    }
    if {![string is double -strict $::spare_reach] || $::spare_reach <= 0} {
        error "spare_reach is $::spare_reach"
    }
    if {[llength $::spare_clocks] == 0} {
        error "spare_clocks is empty"
    }
    if {![info exists ::spare_spread]} {
        set ::spare_spread 10
        puts "  spare_spread not set, 10 um used"
    }
    if {![string is double -strict $::spare_spread] || $::spare_spread <= 0} {
        error "spare_spread is $::spare_spread"
    }
}

# Tell whether a master has a signal pin
proc has_signal {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Read the Liberty of every Vt in use
# The slow corner's files serve, since only each cell's function is read. A master of no known
# Vt reads nothing and is left unclassified below.
proc read_level_liberty {block} {
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set vts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict set vts [dict get {SL SLVT L LVT R RVT} $vt] 1
        }
    }
    set files 0
    foreach vt [dict keys $vts] {
        set paths [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
        if {[llength $paths] == 0} {
            error "no $vt Liberty in $lib_dir"
        }
        foreach path $paths {
            read_liberty $path
            incr files
        }
    }
    return $files
}

# Centre of an instance, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Drivers of a net: output pins and input ports
proc net_drivers {net} {
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] in {INPUT INOUT}} {
            lappend drivers [$term getName]
        }
    }
    return $drivers
}

# Count with its noun
proc several {count noun} {
    expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

# First few items of a list
proc sample {items {count 4}} {
    set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append text ", ..."
    }
    return $text
}

if {[catch {
    read_spare_settings $settings
    set mix [dict create]
    foreach {function master count} $spare_mix {
        dict set mix $function [list $master $count]
    }

    read_db $database
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    puts "  read [read_level_liberty $block] Liberty files"

    # Classify the sequential cells
    # The timer's edge-triggered registers are the flops; its level-sensitive ones and the
    # clock gates are not registers. A sequential cell of none of these kinds fails below.
    set kinds [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        dict set kinds [[sta::sta_to_db_inst $cell] getName] flop
    }
    foreach cell [all_registers -level_sensitive -cells] {
        dict set kinds [[sta::sta_to_db_inst $cell] getName] latch
    }

    # Sort the instances
    set spares [dict create]
    set unparsed {}
    set registers {}
    set register_masters [dict create]
    set others [dict create]
    set unclassified {}
    set cell_area 0.0
    set liberty [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master getType] ne "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }

        # Parse a spare's name
        if {[string match spare_* $name]} {
            if {[regexp {^spare_(c[0-9]+)_([a-z]+)$} $name -> cluster function] && [dict exists $spare_ties $function]} {
                dict lappend spares $cluster [list $inst $function tie]
            } elseif {[regexp {^spare_(c[0-9]+)_([a-z0-9_]+)_(0|[1-9][0-9]*)$} $name -> cluster function index] \
                    && [dict exists $mix $function]} {
                dict lappend spares $cluster [list $inst $function $index]
            } else {
                lappend unparsed $name
            }
            continue
        }
        if {![has_signal $master]} {
            continue
        }

        # Classify a design cell
        set master_name [$master getName]
        if {![dict exists $liberty $master_name]} {
            set cell [sta::find_liberty_cell $master_name]
            if {$cell eq "NULL"} {
                dict set liberty $master_name {}
            } else {
                dict set liberty $master_name [list [get_property $cell is_sequential] \
                    [get_property $cell is_clock_gate]]
            }
        }
        set facts [dict get $liberty $master_name]
        if {$facts eq ""} {
            lappend unclassified "$name ($master_name, no Liberty cell)"
            continue
        }
        lassign $facts sequential gate
        if {!$sequential} {
            continue
        }
        set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : ""}]
        if {$kind eq "flop" && !$gate} {
            lappend registers [list $name {*}[centre $inst]]
            dict incr register_masters $master_name
        } elseif {$gate} {
            dict incr others "clock gate $master_name"
        } elseif {$kind eq "latch"} {
            dict incr others "latch $master_name"
        } else {
            lappend unclassified "$name ($master_name, sequential but neither flop, latch nor clock gate)"
        }
    }

    # Judge the names and the design cells
    set spare_count 0
    dict for {cluster members} $spares {
        incr spare_count [llength $members]
    }
    if {[llength $unparsed]} {
        verdict 0 spare_names/$level "[several [llength $unparsed] spare_ cell] of no known cluster and function: [sample $unparsed]"
    } elseif {$spare_count == 0} {
        verdict 0 spare_names/$level "no spare_ cell in the database"
    } else {
        verdict 1 spare_names/$level "$spare_count spare cells in [dict size $spares] clusters, every name parsed"
    }
    dict for {master count} $register_masters {
        puts "  registers: $count $master"
    }
    dict for {kind count} $others {
        puts "  not registers: $count $kind"
    }
    verdict [expr {[llength $unclassified] == 0}] register_kinds/$level [expr {[llength $unclassified] ? \
        "[several [llength $unclassified] cell] not classified: [sample $unclassified]" : \
        "every design cell classified from Liberty"}]

    # Count each cluster against the mix
    set complete [dict create]
    set incomplete {}
    set by_master [dict create]
    set spare_area 0.0
    set spreads [dict create]
    dict for {cluster members} $spares {
        set found [dict create]
        set problems {}
        set sx 0.0
        set sy 0.0
        foreach member $members {
            lassign $member inst function index
            set master [$inst getMaster]
            set master_name [$master getName]
            dict incr by_master "$function $master_name"
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            lassign [centre $inst] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            if {$index eq "tie"} {
                set expected [dict get $spare_ties $function]
            } else {
                lassign [dict get $mix $function] expected count
                if {$index >= $count} {
                    lappend problems "[$inst getName] beyond the mix's $count"
                }
            }
            if {$master_name ne $expected} {
                lappend problems "[$inst getName] is $master_name, not $expected"
            }
            dict incr found $function
        }
        foreach function [dict keys $spare_ties] {
            if {![dict exists $found $function]} {
                lappend problems "no $function"
            }
        }
        dict for {function entry} $mix {
            lassign $entry master count
            set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
            if {$have < $count} {
                lappend problems "$have of $count $function"
            }
        }
        set n [llength $members]
        set cx [expr {$sx / $n}]
        set cy [expr {$sy / $n}]

        # Find the cell farthest from the centre
        set spread -1.0
        foreach member $members {
            set inst [lindex $member 0]
            lassign [centre $inst] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance > $spread} {
                set spread $distance
                set outlier [$inst getName]
            }
        }
        dict set spreads $cluster [list $spread $outlier]
        if {[llength $problems]} {
            lappend incomplete "$cluster ([sample $problems 2])"
        } else {
            dict set complete $cluster [list $cx $cy]
        }
    }
    dict for {key count} $by_master {
        puts "  spare cells: $count $key"
    }
    puts [format "  %d clusters, %d complete; %d spare cells of %.1f um2, %.2f%% of %.0f um2 of standard cells" \
        [dict size $spares] [dict size $complete] $spare_count $spare_area \
        [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]
    verdict [expr {[dict size $complete] > 0 && [llength $incomplete] == 0}] spare_clusters/$level \
        [expr {[llength $incomplete] ? "[several [llength $incomplete] cluster] incomplete: [sample $incomplete 3]" : \
            "[dict size $complete] of [dict size $spares] clusters complete"}]

    # Judge each cluster's spread
    # Reach is measured from the centre, which one drifted cell hardly moves, so each cell must
    # also lie near it.
    set spread_dbu [expr {$spare_spread * $dbu}]
    set widest {}
    set widest_spread -1.0
    set wide {}
    foreach entry [lsort -real -decreasing -index 1 [lmap {cluster entry} $spreads {list $cluster {*}$entry}]] {
        lassign $entry cluster spread outlier
        if {$widest eq ""} {
            set widest $cluster
            set widest_spread $spread
            set widest_cell $outlier
        }
        if {$spread > $spread_dbu} {
            lappend wide [format "%s %.1f um (%s)" $cluster [expr {$spread / $dbu}] $outlier]
        }
    }
    if {$widest eq ""} {
        verdict 0 spare_spread/$level "no cluster to measure"
    } else {
        set detail [format "widest cluster %s, %s at %.2f um from its centre (at most %g um)" \
            $widest $widest_cell [expr {$widest_spread / $dbu}] $spare_spread]
        if {[llength $wide]} {
            append detail "; [several [llength $wide] cluster] wider: [sample $wide 3]"
        }
        verdict [expr {[llength $wide] == 0}] spare_spread/$level $detail
    }

    # Measure each register to its nearest complete cluster
    set reach_dbu [expr {$spare_reach * $dbu}]
    set worst {}
    set worst_distance -1.0
    set beyond {}
    foreach register $registers {
        lassign $register name x y
        set nearest {}
        set nearest_distance {}
        dict for {cluster site} $complete {
            lassign $site cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest $cluster
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            break
        }
        if {$nearest_distance > $reach_dbu} {
            lappend beyond [format "%s %.1f um" $name [expr {$nearest_distance / $dbu}]]
        }
        if {$nearest_distance > $worst_distance} {
            set worst [list $name $nearest]
            set worst_distance $nearest_distance
        }
    }
    if {[llength $registers] == 0 || [dict size $complete] == 0} {
        verdict 0 spare_reach/$level "[llength $registers] registers and [dict size $complete] complete clusters to measure"
    } else {
        lassign $worst name cluster
        set detail [format "%d registers checked, farthest %s at %.2f um from %s (at most %g um)" \
            [llength $registers] $name [expr {$worst_distance / $dbu}] $cluster $spare_reach]
        if {[llength $beyond]} {
            append detail "; [llength $beyond] beyond: [sample $beyond 3]"
        }
        verdict [expr {[llength $beyond] == 0}] spare_reach/$level $detail
    }

    # Check the inputs and outputs of each cluster
    set flops {}
    set tie_faults {}
    set output_faults {}
    set clock_faults {}
    dict for {cluster members} $spares {
        set ties [dict create]
        set inputs {}
        foreach member $members {
            lassign $member inst function index
            if {$index ne "tie"} {
                continue
            }
            set tie_net "NULL"
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set tie_net [$term getNet]
                    set tie_pin [$inst getName]/[[$term getMTerm] getName]
                }
            }
            set tie_net_name spare_${cluster}_[dict get {tiehi high tielo low} $function]
            if {$tie_net eq "NULL" || [$tie_net getName] ne $tie_net_name} {
                lappend tie_faults "[$inst getName] does not drive $tie_net_name"
                continue
            }
            dict set ties [$tie_net getName] [list $tie_net $tie_pin]
        }
        foreach member $members {
            lassign $member inst function index
            if {$index eq "tie"} {
                continue
            }
            set name [$inst getName]
            set flop [expr {[dict exists $kinds $name] && [dict get $kinds $name] eq "flop"}]
            set clock_pin ""
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin $name/[$mterm getName]
                set net [$term getNet]
                if {$flop && $clock_pin eq "" && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK")} {
                    set clock_pin [$mterm getName]
                    lappend flops [list $pin $net $cluster]
                } elseif {[$term isInputSignal]} {
                    lappend inputs $pin
                    if {$net eq "NULL"} {
                        lappend tie_faults "$pin unconnected"
                    } elseif {![dict exists $ties [$net getName]] || [lindex [dict get $ties [$net getName]] 0] ne $net} {
                        lappend tie_faults "$pin on [$net getName], not on a tie net of $cluster"
                    }
                } elseif {[$term isOutputSignal] && $net ne "NULL"} {
                    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                        lappend output_faults "$pin drives [$net getName]"
                    }
                }
            }
            if {$flop && $clock_pin eq ""} {
                lappend clock_faults "$name has no clock pin"
            }
        }

        # Check that each tie net holds its tie and the cluster's inputs only
        dict for {net_name entry} $ties {
            lassign $entry net tie_pin
            set drivers [net_drivers $net]
            if {$drivers ne [list $tie_pin]} {
                lappend tie_faults "$net_name driven by [sample $drivers]"
            }
            foreach term [$net getITerms] {
                set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
                if {[$term isInputSignal] && $pin ni $inputs} {
                    lappend tie_faults "$net_name reaches $pin"
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend tie_faults "$net_name reaches a port"
            }
        }
    }
    verdict [expr {[llength $tie_faults] == 0}] spare_ties/$level [expr {[llength $tie_faults] ? \
        "[several [llength $tie_faults] fault]: [sample $tie_faults 3]" : "every spare input on its own cluster's tie net"}]
    verdict [expr {[llength $output_faults] == 0}] spare_outputs/$level [expr {[llength $output_faults] ? \
        "[several [llength $output_faults] output] with a load: [sample $output_faults 3]" : "every spare output open"}]

    # Check the spare flops' clocks
    # Each level clock port gets an ideal clock, so that the timer traces each clock pin back
    # through the tree and its gates to a port.
    foreach clock $spare_clocks {
        if {[llength [get_ports -quiet $clock]] != 1} {
            error "no clock port $clock"
        }
        create_clock -name $clock -period 1 [get_ports $clock]
    }
    set clock_counts [dict create]
    set flop_sites [dict create]
    foreach entry $flops {
        lassign $entry pin net cluster
        if {$net eq "NULL"} {
            lappend clock_faults "$pin unconnected"
            continue
        }
        if {[llength [net_drivers $net]] == 0} {
            lappend clock_faults "$pin on undriven [$net getName]"
            continue
        }
        set clocks {}
        foreach clock [get_property [get_pins $pin] clocks] {
            lappend clocks [get_full_name $clock]
        }
        if {[llength $clocks] == 0} {
            lappend clock_faults "$pin on [$net getName], reached by no clock of $spare_clocks"
            continue
        }
        dict incr clock_counts [join [lsort $clocks] +]
        if {[dict exists $complete $cluster]} {
            foreach clock $clocks {
                dict set flop_sites $clock $cluster [dict get $complete $cluster]
            }
        }
    }
    set detail "[llength $flops] spare flops"
    dict for {clocks count} $clock_counts {
        append detail ", $count on $clocks"
    }
    if {[llength $clock_faults]} {
        append detail "; [several [llength $clock_faults] fault]: [sample $clock_faults 3]"
    }
    verdict [expr {[llength $clock_faults] == 0}] spare_clocks/$level $detail

    # Find each register's clocks
    # A register takes every clock that reaches one of its clock pins; one that none reaches
    # fails below.
    set register_clocks [dict create]
    foreach register $registers {
        dict set register_clocks [lindex $register 0] {}
    }
    foreach cell [all_registers -edge_triggered -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {![dict exists $register_clocks $name]} {
            continue
        }
        set clocks {}
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_full_name $clock]
            }
        }
        dict set register_clocks $name [lsort -unique $clocks]
    }

    # Measure each register on its clocks
    set unclocked {}
    set far {}
    set checked [dict create]
    set outside [dict create]
    set farthest [dict create]
    foreach register $registers {
        lassign $register name x y
        set clocks [dict get $register_clocks $name]
        if {[llength $clocks] == 0} {
            lappend unclocked $name
            continue
        }
        foreach clock $clocks {
            dict incr checked $clock
            set nearest {}
            set nearest_distance {}
            if {[dict exists $flop_sites $clock]} {
                dict for {cluster site} [dict get $flop_sites $clock] {
                    lassign $site cx cy
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$nearest_distance eq "" || $distance < $nearest_distance} {
                        set nearest $cluster
                        set nearest_distance $distance
                    }
                }
            }
            if {$nearest eq ""} {
                lappend far "$name on $clock"
                dict incr outside $clock
                continue
            }
            if {$nearest_distance > $reach_dbu} {
                dict incr outside $clock
                lappend far [format "%s on %s %.1f um from %s" $name $clock [expr {$nearest_distance / $dbu}] $nearest]
            }
            if {![dict exists $farthest $clock] || $nearest_distance > [lindex [dict get $farthest $clock] 2]} {
                dict set farthest $clock [list $name $nearest $nearest_distance]
            }
        }
    }

    # Report each clock
    foreach clock $spare_clocks {
        if {![dict exists $checked $clock]} {
            puts "  $clock: no registers"
            continue
        }
        set count [dict get $checked $clock]
        set sites [expr {[dict exists $flop_sites $clock] ? [dict size [dict get $flop_sites $clock]] : 0}]
        set beyond_count [expr {[dict exists $outside $clock] ? [dict get $outside $clock] : 0}]
        if {[dict exists $farthest $clock]} {
            lassign [dict get $farthest $clock] name cluster distance
            puts [format "  %s: %d registers checked against %d clusters, farthest %s at %.2f um from %s, %d beyond" \
                $clock $count $sites $name [expr {$distance / $dbu}] $cluster $beyond_count]
        } else {
            puts "  $clock: $count registers checked, no complete cluster holds a spare flop on $clock"
        }
    }
    if {[llength $registers] == 0 || [dict size $complete] == 0} {
        verdict 0 spare_flop_reach/$level "[llength $registers] registers and [dict size $complete] complete clusters to measure"
    } else {
        set detail [format "%d registers on %s, each within %g um of a complete cluster with a spare flop on its clock" \
            [llength $registers] [join [dict keys $checked] " and "] $spare_reach]
        if {[llength $far] || [llength $unclocked]} {
            set detail "[llength $registers] registers checked"
            if {[llength $far]} {
                append detail "; [llength $far] beyond $spare_reach um of a spare flop on their clock: [sample $far 3]"
            }
            if {[llength $unclocked]} {
                append detail "; [several [llength $unclocked] register] on no clock of $spare_clocks: [sample $unclocked 3]"
            }
        }
        verdict [expr {[llength $far] == 0 && [llength $unclocked] == 0}] spare_flop_reach/$level $detail
    }
} message]} {
    verdict 0 spares/$level "stopped: $message"
}
finish $title

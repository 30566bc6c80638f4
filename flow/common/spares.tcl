# Spare cells

# Region boxes, in database units
# Called while the regions stand; the creation comes after they are released.
proc spare_region_boxes {block} {
    set boxes {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The level's registers: name, centre and clock
proc spare_registers {block clocks} {
    set registers {}
    set seen [dict create]
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set box [$inst getBBox]
            lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
        }
    }
    return $registers
}

proc spare_distance {x0 y0 x1 y1} {
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

# Registers farther than reach from every site
proc spare_uncovered {registers sites reach} {
    set uncovered {}
    foreach register $registers {
        lassign $register name x y
        set covered 0
        foreach site $sites {
            lassign $site sx sy
            if {[spare_distance $x $y $sx $sy] <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $register
        }
    }
    return $uncovered
}

# The register of a list nearest a point
proc spare_nearest {registers x y} {
    set best {}
    set best_distance {}
    foreach register $registers {
        lassign $register name rx ry
        set distance [spare_distance $x $y $rx $ry]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    return $best
}

# Choose the cluster sites, in database units
# Each site is {x y origin}, origin naming the pass that made it.
proc spare_sites {block region_boxes registers groups pitch aim} {
    set dbu [$block getDbUnitsPerMicron]
    set pitch_dbu [expr {round($pitch * $dbu)}]
    set reach [expr {round($aim * $dbu)}]
    set sites {}

    # Regions
    foreach entry $region_boxes {
        lassign $entry name x0 y0 x1 y1
        set nx [expr {max(1, int(ceil(double($x1 - $x0) / $pitch_dbu)))}]
        set ny [expr {max(1, int(ceil(double($y1 - $y0) / $pitch_dbu)))}]
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                lappend sites [list [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $nx)}] \
                    [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $ny)}] "region $name"]
            }
        }
    }

    # Register groups
    foreach {name patterns} $groups {
        set members {}
        foreach register $registers {
            foreach pattern $patterns {
                if {[string match $pattern [lindex $register 0]]} {
                    lappend members $register
                    break
                }
            }
        }
        if {[llength $members] == 0} {
            error "spare group $name matches no register"
        }
        set sx 0.0
        set sy 0.0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set nearest [spare_nearest $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
        lappend sites [list [lindex $nearest 1] [lindex $nearest 2] "group $name"]
    }

    # Cover the rest on ever finer grids
    set core [$block getCoreArea]
    set step $pitch_dbu
    for {set round 0} {$round < 6} {incr round} {
        set uncovered [spare_uncovered $registers $sites $reach]
        if {[llength $uncovered] == 0} {
            break
        }
        set boxes [dict create]
        foreach register $uncovered {
            lassign $register name x y
            set key [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]]
            dict lappend boxes $key $register
        }
        dict for {key members} $boxes {
            set members [spare_uncovered $members $sites $reach]
            if {[llength $members] == 0} {
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach member $members {
                set sx [expr {$sx + [lindex $member 1]}]
                set sy [expr {$sy + [lindex $member 2]}]
            }
            set nearest [spare_nearest $members [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
            lappend sites [list [lindex $nearest 1] [lindex $nearest 2] "cover $round"]
        }
        set step [expr {max(1, $step / 2)}]
    }
    set uncovered [spare_uncovered $registers $sites $reach]
    if {[llength $uncovered] > 0} {
        error "[llength $uncovered] registers are still out of the spares' reach"
    }
    return $sites
}

# The clocks of the registers within reach of a site, most registers first
proc spare_site_clocks {registers x y reach clocks} {
    set counts [dict create]
    foreach register $registers {
        lassign $register name rx ry clock
        if {[spare_distance $x $y $rx $ry] <= $reach} {
            dict incr counts $clock
        }
    }
    set present {}
    foreach clock $clocks {
        if {[dict exists $counts $clock]} {
            lappend present [list $clock [dict get $counts $clock]]
        }
    }
    if {[llength $present] == 0} {
        return [list [lindex $clocks 0]]
    }
    return [lmap entry [lsort -integer -decreasing -index 1 $present] { lindex $entry 0 }]
}

# Create one cluster at a site
# Its cells stand in a row from the site's left, clamped into the core; detailed placement
# legalizes them with the rest.
proc spare_cluster {block id x y clock_nets} {
    global spare_mix spare_ties spare_high_functions
    set db [ord::get_db]
    set core [$block getCoreArea]
    set cells {}

    # Ties
    set tie_nets [dict create]
    foreach {function master_name} $spare_ties {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master spare_${id}_$function]
        set net [odb::dbNet_create $block spare_${id}_[dict get {tiehi high tielo low} $function]]
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                $term connect $net
            }
        }
        $inst setDoNotTouch 1
        dict set tie_nets $function $net
        lappend cells $inst
    }

    # Spares
    foreach {function master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set tie [expr {$function in $spare_high_functions ? "tiehi" : "tielo"}]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${id}_${function}_$n]
            set sequential 0
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || ![$term isInputSignal]} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $term connect [lindex $clock_nets [expr {$n % [llength $clock_nets]}]]
                    set sequential 1
                } else {
                    $term connect [dict get $tie_nets $tie]
                }
            }
            if {!$sequential} {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }
    }

    # Hold the tie nets
    # Only once every spare input is on them: a don't-touch net takes no new pin.
    dict for {function net} $tie_nets {
        $net setDoNotTouch 1
    }

    # Place the row
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[[lindex $cells 0] getMaster] getHeight])}]
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setOrient R0
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    return $cells
}

# Create every cluster
proc spare_create {block region_boxes} {
    global spare_pitch spare_aim spare_groups spare_clocks
    set dbu [$block getDbUnitsPerMicron]
    set registers [spare_registers $block $spare_clocks]
    set sites [spare_sites $block $region_boxes $registers $spare_groups $spare_pitch $spare_aim]
    set reach [expr {round($spare_aim * $dbu)}]
    set index 0
    set area 0.0
    set counts [dict create]
    foreach site $sites {
        lassign $site x y origin
        set clocks [spare_site_clocks $registers $x $y $reach $spare_clocks]
        set clock_nets {}
        foreach clock $clocks {
            set net [[$block findBTerm $clock] getNet]
            if {$net eq "NULL"} {
                error "clock port $clock has no net"
            }
            lappend clock_nets $net
        }
        set id [format c%02d $index]
        set cells [spare_cluster $block $id $x $y $clock_nets]
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
            dict incr counts [$master getName]
        }
        puts [format "spare cluster %s at %.1f, %.1f um on %s (%s), %d cells" $id [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] [join $clocks " and "] $origin [llength $cells]]
        incr index
    }
    dict for {master count} $counts {
        puts "spare cells: $count $master"
    }
    puts [format "spares: %d clusters, %d cells, %.1f um2, %d registers within %.0f um" $index \
        [tcl::mathop::+ {*}[dict values $counts]] $area [llength $registers] $spare_aim]
}

# Hold the spares in place
# Once legalized they stay where the grid put them: later legalizations move loosely connected
# cells far, and a spare that drifts leaves its registers out of reach.
proc spare_fix {block} {
    set fixed 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
    puts "spares: $fixed cells held in place"
}

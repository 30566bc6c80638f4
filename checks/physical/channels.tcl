# Channel widths around the tiles

source [file join [file dirname [info script]] verdict.tcl]

set database $::env(CHECK_DATABASE)
set tile_master $::env(CHECK_TILE_MASTER)
set limit_um 12.0

# Tell whether two spans overlap by more than a point
proc overlap {a0 a1 b0 b1} {
    expr {min($a1, $b1) - max($a0, $b0) > 1e-6}
}

# Find a tile's pin edge
# Each connected signal pin votes for the side of the tile that it lies nearest.
proc pin_side {name x0 y0 x1 y1} {
    global block dbu
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
        dict incr votes [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

# Find the nearest object beyond one side of a tile
# Other macros and the die's edges count where they overlap the side's span.
proc facing {tile side} {
    global obstacles
    lassign $tile name x0 y0 x1 y1
    set best {}
    foreach obstacle $obstacles {
        lassign $obstacle other ox0 oy0 ox1 oy1
        if {$other eq $name} {
            continue
        }
        switch $side {
            west { set gap [expr {$x0 - $ox1}]; set spans [overlap $y0 $y1 $oy0 $oy1] }
            east { set gap [expr {$ox0 - $x1}]; set spans [overlap $y0 $y1 $oy0 $oy1] }
            south { set gap [expr {$y0 - $oy1}]; set spans [overlap $x0 $x1 $ox0 $ox1] }
            north { set gap [expr {$oy0 - $y1}]; set spans [overlap $x0 $x1 $ox0 $ox1] }
        }
        if {$spans && $gap > -1e-6 && ($best eq "" || $gap < [lindex $best 0])} {
            set best [list $gap $other]
        }
    }
    if {$best eq ""} {
        error "$name has nothing beyond its $side side"
    }
    return $best
}

puts "channels between the $tile_master instances of $database"
if {![file isfile $database] || [file size $database] == 0} {
    verdict 0 channels "no database $database"
    finish channels
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Collect the macros
    set obstacles {}
    set tiles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "macro [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        set entry [list [string map {\\ {}} [$inst getName]] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        lappend obstacles $entry
        if {[[$inst getMaster] getName] eq $tile_master} {
            lappend tiles $entry
        }
    }
    if {[llength $tiles] == 0} {
        error "no instance of $tile_master"
    }
    set tile_names [lmap tile $tiles { lindex $tile 0 }]
    puts "  [llength $tiles] tiles and [expr {[llength $obstacles] - [llength $tiles]}] other macros"

    # Collect the die's edges
    # The die may be an L, so its outline is walked as a polygon, each edge a box of no width.
    set points [lmap point [[$block getDieAreaPolygon] getPoints] {
        lmap value $point { expr {$value / $dbu} }
    }]
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point ax ay
        lassign $next bx by
        lappend obstacles [list "die edge" [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] \
            [expr {max($ay, $by)}]]
    }

    # Classify and measure every side
    # A gap to another tile or to the die edge is a plain channel. The gap in front of the pin
    # edge is the spine, and a gap that ends on an SRAM is the top's macro region; both hold the
    # top's own logic.
    set judged [dict create]
    puts [format "  %-8s %-6s %8s  %-22s %s" tile side um facing kind]
    foreach tile $tiles {
        set name [lindex $tile 0]
        set pins [pin_side {*}$tile]
        foreach side {west east south north} {
            lassign [facing $tile $side] gap other
            if {$side eq $pins} {
                set role "spine (pin edge), not judged"
            } elseif {$other ne "die edge" && $other ni $tile_names} {
                set role "top's macro region, not judged"
            } else {
                set role channel
                set key [expr {$other eq "die edge" ? "$name/$side" : [join [lsort [list $name $other]] /]}]
                dict set judged $key $gap
            }
            puts [format "  %-8s %-6s %8.3f  %-22s %s" $name $side $gap $other $role]
        }
    }

    # Judge the channels
    if {[dict size $judged] == 0} {
        error "no channel found"
    }
    dict for {key gap} $judged {
        verdict [expr {$gap <= $limit_um + 1e-6}] channel/$key [format "%.3f um (at most %.0f um)" $gap $limit_um]
    }
} message]} {
    verdict 0 channels "stopped: $message"
}
finish channels

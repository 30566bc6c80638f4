# Floorplan and scan rule check
# Reads a placed database and the level's rule file; prints one line a rule and exits 1 on any miss.

set database $::env(CHECK_DATABASE)
set rules $::env(CHECK_RULES)
puts "floorplan check of $database against $rules"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set passed 0
set failed 0

proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Convert a box given in shares of the die into microns
proc share_box {shares} {
    global die_x0 die_y0 die_width die_height
    lassign $shares x0 y0 x1 y1
    list [expr {$die_x0 + $x0 * $die_width}] [expr {$die_y0 + $y0 * $die_height}] \
        [expr {$die_x0 + $x1 * $die_width}] [expr {$die_y0 + $y1 * $die_height}]
}

source $rules

# Check utilization
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cell_area 0.0
set macro_area 0.0
set placed 1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        set placed 0
    }
}
verdict $placed placement "every instance placed"
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
lassign $utilization_pct least most
verdict [expr {$utilization >= $least && $utilization <= $most}] utilization \
    [format "%.1f%% of %.0f um2 free core (rule %s%% to %s%%)" $utilization $free_area $least $most]

# Check keep-outs
foreach {name shares} $keepouts {
    set box [share_box $shares]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $box]} {
            lappend intruders [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[overlaps [box_um $wire] $box]} {
                    lappend intruders "[$net getName] supply wire"
                    break
                }
            }
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[overlaps [box_um $shape] $box]} {
                    lappend intruders "pin [$term getName]"
                }
            }
        }
    }
    verdict [expr {[llength $intruders] == 0}] keepout/$name \
        [format "%.1f %.1f %.1f %.1f um, %d objects inside %s" {*}$box [llength $intruders] [lrange $intruders 0 4]]
}

# Check pin edges
# An edge is a segment in shares of the die; a pin must touch it within a tolerance.
set tolerance 0.5
foreach {pattern shares} $pin_edges {
    lassign [share_box $shares] x0 y0 x1 y1
    set count 0
    set strays {}
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]] || [$term getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                lassign [box_um $shape] px0 py0 px1 py1
                set touches [expr {$px1 >= $x0 - $tolerance && $px0 <= $x1 + $tolerance &&
                                   $py1 >= $y0 - $tolerance && $py0 <= $y1 + $tolerance}]
                if {!$touches} {
                    lappend strays [$term getName]
                }
            }
        }
    }
    verdict [expr {$count > 0 && [llength $strays] == 0}] pins/$pattern \
        [format "%d ports on %.1f %.1f %.1f %.1f um, %d elsewhere %s" $count $x0 $y0 $x1 $y1 [llength $strays] [lrange $strays 0 4]]
}

# Check macro orientations
foreach {pattern orientations} $macro_orientations {
    set count 0
    set wrong {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
            continue
        }
        incr count
        if {[$inst getOrient] ni $orientations} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict [expr {$count > 0 && [llength $wrong] == 0}] macros/$pattern \
        "$count macros in $orientations, [llength $wrong] otherwise [lrange $wrong 0 4]"
}

# Check the clear space in front of each macro's pin edge
foreach {pattern least} $pin_edge_clearance {
    set crowded {}
    set count 0
    set macros [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { set inst } else { continue }
    }]
    foreach inst $macros {
        if {![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        incr count
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        # The pins are on the master's west edge, which MY and R180 turn to the east.
        if {[$inst getOrient] in {MY R180}} {
            set front [list $x1 $y0 [expr {$x1 + $least}] $y1]
        } else {
            set front [list [expr {$x0 - $least}] $y0 $x0 $y1]
        }
        foreach other $macros {
            if {$other ne $inst && [overlaps [box_um [$other getBBox]] $front]} {
                lappend crowded [$inst getName]
            }
        }
    }
    verdict [expr {$count > 0 && [llength $crowded] == 0}] pin_edge/$pattern \
        "$count macros, [llength $crowded] with another macro within $least um of their pins [lrange $crowded 0 3]"
}

# Check channels between neighbouring macros in a row
foreach {pattern most} $macro_channels {
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            dict lappend rows [format %.3f $y0] [list $x0 $x1 [$inst getName]]
        }
    }
    set widths {}
    set wide {}
    dict for {row members} $rows {
        set members [lsort -real -index 0 $members]
        for {set index 1} {$index < [llength $members]} {incr index} {
            set gap [expr {[lindex $members $index 0] - [lindex $members $index-1 1]}]
            lappend widths [format %.2f $gap]
            if {$gap > $most} {
                lappend wide "[lindex $members $index-1 2]/[lindex $members $index 2] $gap"
            }
        }
    }
    verdict [expr {[llength $widths] > 0 && [llength $wide] == 0}] channels/$pattern \
        "[llength $widths] channels of $widths um, rule at most $most um [lrange $wide 0 3]"
}

# Find the clock port that reaches a flop, through gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver none
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "none"} {
            return none
        }
        set inst [$driver getInst]
        set next none
        foreach input [$inst getITerms] {
            set pin [[$input getMTerm] getName]
            if {[$input isInputSignal] && $pin in {CLK A}} {
                set next $input
            }
        }
        if {$next eq "none"} {
            return none
        }
        set iterm $next
    }
    return none
}

# Nets reached from a net through buffers and inverters
proc buffered_nets {net} {
    set reached [list $net]
    set frontier [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next_frontier {}
        foreach probe $frontier {
            foreach iterm [$probe getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $reached} {
                        lappend next_frontier [$output getNet]
                        lappend reached [$output getNet]
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return $reached
}

# Follow a net to the scan input it feeds, through buffers and inverters
# Timing repair may hang the scan input behind a functional inverter and a second one. On a
# routed layout, hold and slew repair put up to eight buffers on one shift hop, so the walks
# go sixteen levels deep.
proc next_scan_input {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next_frontier {}
        foreach probe $frontier {
            foreach iterm [$probe getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_frontier [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return none
}

# Check scan chains
# Spare flops stay off the chains until a change uses them.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        lappend scan_flops $inst
    }
}
set on_chain [dict create]
foreach {index clock} $scan_chains {
    set term [$block findBTerm "scan_in\[$index\]"]
    set out_name "scan_out\[$index\]"
    set length 0
    set clocks {}
    set ends_ok 0
    set last none
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        while {1} {
            set scan_input [next_scan_input $net]
            if {$scan_input eq "none"} {
                break
            }
            set flop [$scan_input getInst]
            if {[dict exists $on_chain [$flop getName]]} {
                break
            }
            dict set on_chain [$flop getName] $index
            incr length
            set last [$flop getName]
            set root [clock_root [$flop findITerm CLK]]
            if {$root ni $clocks} {
                lappend clocks $root
            }
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        if {$net ne "NULL"} {
            foreach probe [buffered_nets $net] {
                foreach out [$probe getBTerms] {
                    if {[$out getName] eq $out_name} {
                        set ends_ok 1
                    }
                }
            }
        }
    }
    set first_stage_end 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $last]} {
            set first_stage_end 1
        }
    }
    verdict [expr {$length > 0 && $ends_ok && $clocks eq [list $clock] && !$first_stage_end}] chain/$index \
        "$length flops on clock $clocks, reaches $out_name: $ends_ok, ends on $last"
}
set spares_on_chain 0
foreach name [dict keys $on_chain] {
    if {[string match spare_* $name]} {
        incr spares_on_chain
    }
}
set loose [expr {[llength $scan_flops] - ([dict size $on_chain] - $spares_on_chain)}]
verdict [expr {[llength $scan_flops] > 0 && $loose == 0 && $spares_on_chain == 0}] chains/cover \
    "[llength $scan_flops] scan flops, $loose on no chain; $spare_flops spare flops, $spares_on_chain on a chain"
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] chains/swap "$plain flops without scan"

# Check scan pass-through to hardened blocks
foreach {port pin} $scan_links {
    set term [$block findBTerm $port]
    set ok 0
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        foreach probe [buffered_nets [$term getNet]] {
            foreach iterm [$probe getITerms] {
                if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin} {
                    set ok 1
                }
            }
        }
    }
    verdict $ok link/$port "reaches $pin: $ok"
}

# Check routing layers
set tech [ord::get_db_tech]
set top_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict [expr {$top_name eq $top_signal_layer}] layers/signal "highest signal layer $top_name (rule $top_signal_layer)"
set high_pins {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$term getName]
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] layers/pins "[llength $high_pins] signal pins above $top_signal_layer [lrange $high_pins 0 3]"

# Check unit regions
foreach {prefix shares} $unit_centres {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $prefix [$inst getName]]} {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
            set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
            incr count
        }
    }
    set box [share_box $shares]
    lassign $box x0 y0 x1 y1
    set ok 0
    if {$count > 0} {
        set cx [expr {$sum_x / $count}]
        set cy [expr {$sum_y / $count}]
        set ok [expr {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1}]
    } else {
        set cx 0
        set cy 0
    }
    verdict $ok unit/$prefix [format "%d cells centred at %.1f %.1f um, rule %.1f %.1f %.1f %.1f" $count $cx $cy {*}$box]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}

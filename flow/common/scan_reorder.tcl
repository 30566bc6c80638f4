# Scan chain reorder by clock leaf

# Each chain keeps its flops and its ends, and is stitched again once the clock tree stands.
# Placement stitched it by location alone, so most shift paths joined flops on different leaf
# nets, up to 50 ps apart at FF, and hold repair put a buffer on nearly every one. Flops on one
# leaf net are clocked within a few ps of each other, and a hop between them meets hold with
# the flop's own clock-to-output. The chain now walks from its first flop to the nearest flop of
# the same leaf until the leaf is done, and then to the nearest flop of any leaf not yet taken.
# Taking the leaves in a fixed order instead lengthened the chain's wire by 37% in the tile, and
# the long hops loaded flop outputs on functional paths.

set block [ord::get_db_block]
set leaf_arrivals [dict create]
if {$scan_reorder_reach ne ""} {
    estimate_parasitics -placement
}

# Follow a net to the scan inputs it feeds, through buffers and inverters
# Repair before the tree may have buffered a shift net, with buffers or with pairs of inverters,
# and hung functional loads on the same cells. A scan input behind an odd number of inverters
# would take the complement of the flop's output, which a direct stitch would change, so it stops
# the reorder.
proc shift_loads {net {inverted 0}} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
            if {$inverted} {
                error "[$inst getName] takes its scan input through an odd number of inverters"
            }
            lappend found $term
        } elseif {[string match BUF* $master]} {
            lappend found {*}[shift_loads [[$inst findITerm Y] getNet] $inverted]
        } elseif {[string match INV* $master]} {
            lappend found {*}[shift_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $found
}

# Trace a chain from its scan input port
proc trace_chain {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        set loads [shift_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "chain $index forks after [llength $chain] flops"
        }
        set flop [[lindex $loads 0] getInst]
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $chain
}

# Find the input of the buffer that drives a chain's scan output port
# Timing repair may hang functional loads on a buffer of the old chain's tail, since its output
# equals the flop's, so only the port's own buffer, which drives the port alone, is moved.
proc port_buffer_input {block index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[$term isInputSignal]} {
            error "scan_out\[$index\] also feeds [[$term getInst] getName]"
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] has no buffer of its own"
    }
    return [$driver findITerm A]
}

# Measure the distance between two flops
proc hop_length {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Take the nearest of a list of flops
proc nearest {from flops} {
    set best ""
    foreach flop $flops {
        set length [hop_length $from $flop]
        if {$best eq "" || $length < $best_length} {
            set best $flop
            set best_length $length
        }
    }
    return $best
}

# Read a leaf's clock arrival at the fast corner
# Midway between early and late, at the first flop that the walk meets on the leaf.
proc leaf_arrival {leaf flop} {
    if {![dict exists $::leaf_arrivals $leaf]} {
        set pin [sta::db_to_sta_pin [$flop findITerm CLK]]
        with_output_to_variable text {report_arrival -scene $::scan_reorder_corner -digits 3 $pin}
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        dict set ::leaf_arrivals $leaf [expr {($early + $late) / 2}]
    }
    dict get $::leaf_arrivals $leaf
}

# Take the first flop of the next leaf
# A hop into a leaf that the clock reaches later than the one left eats into the launching flop's
# clock-to-output, and most such hops took a hold buffer. The walk goes to the nearest leaf that
# the clock reaches no later, unless that leaf lies more than scan_reorder_reach um further than
# the nearest leaf of all. With no reach set, the walk takes the nearest leaf of all.
proc next_leaf_flop {from leaf leaves} {
    set launch [leaf_arrival $leaf $from]
    set nearest_any ""
    set nearest_early ""
    dict for {candidate members} $leaves {
        set flop [nearest $from $members]
        set length [hop_length $from $flop]
        if {$nearest_any eq "" || $length < [lindex $nearest_any 0]} {
            set nearest_any [list $length $flop]
        }
        if {[leaf_arrival $candidate $flop] <= $launch &&
                ($nearest_early eq "" || $length < [lindex $nearest_early 0])} {
            set nearest_early [list $length $flop]
        }
    }
    set reach [ord::microns_to_dbu $::scan_reorder_reach]
    if {$nearest_early ne "" && [lindex $nearest_early 0] <= [lindex $nearest_any 0] + $reach} {
        return [lindex $nearest_early 1]
    }
    return [lindex $nearest_any 1]
}

# Tell a synchronizer's first stage
proc first_stage {name} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Remove buffers and inverters left without loads, with the nets they drove
proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {!([string match BUF* $master] || [string match INV* $master]) || [string match clkbuf* [$inst getName]]
                || [$inst isDoNotTouch]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                if {[$output getSigType] eq "CLOCK" || [llength [$output getBTerms]] > 0} {
                    continue
                }
                set loads 0
                foreach term [$output getITerms] {
                    if {[$term isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads > 0} {
                    continue
                }
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Stitch each chain again
foreach {clock indexes} $scan_chains {
    foreach index $indexes {
        set chain [trace_chain $block $index]
        if {[llength $chain] == 0} {
            error "chain $index has no flops"
        }
        set head [[[lindex $chain 0] findITerm SI] getNet]
        set tail_input [port_buffer_input $block $index]

        # Group the flops by leaf net
        set leaves [dict create]
        set leaf_of [dict create]
        foreach flop $chain {
            set leaf [[[$flop findITerm CLK] getNet] getName]
            dict lappend leaves $leaf $flop
            dict set leaf_of $flop $leaf
        }

        # Walk leaf by leaf
        set order {}
        set current [lindex $chain 0]
        set leaf [dict get $leaf_of $current]
        while {1} {
            set members [dict get $leaves $leaf]
            set position [lsearch -exact $members $current]
            dict set leaves $leaf [lreplace $members $position $position]
            if {[llength [dict get $leaves $leaf]] == 0} {
                dict unset leaves $leaf
            }
            lappend order $current
            if {[dict size $leaves] == 0} {
                break
            }
            if {[dict exists $leaves $leaf]} {
                set current [nearest $current [dict get $leaves $leaf]]
            } elseif {$scan_reorder_reach eq ""} {
                set current [nearest $current [concat {*}[dict values $leaves]]]
                set leaf [dict get $leaf_of $current]
            } else {
                set current [next_leaf_flop $current $leaf $leaves]
                set leaf [dict get $leaf_of $current]
            }
        }
        if {[llength $order] != [llength $chain]} {
            error "chain $index: the walk took [llength $order] of [llength $chain] flops"
        }

        # Keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $order] - 1}]
        for {set end $last} {$end >= 0} {incr end -1} {
            if {![first_stage [[lindex $order $end] getName]]} {
                break
            }
        }
        if {$end < 0} {
            error "every flop of chain $index is a synchronizer's first stage"
        }
        if {$end != $last} {
            set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
        }

        # Find each flop's shift net
        # It is the net that fed the flop's old successor. Placement's repair put buffers or
        # pairs of inverters on the shift branch of many flops whose outputs drive functional
        # paths, and a scan input hung on the flop's output instead cost setup, so the branch
        # serves the flop's new successor.
        set shift_net [dict create]
        foreach flop [lrange $chain 0 end-1] next [lrange $chain 1 end] {
            dict set shift_net $flop [[$next findITerm SI] getNet]
        }
        dict set shift_net [lindex $chain end] [$tail_input getNet]

        # Connect the scan inputs in the new order
        foreach flop $chain {
            [$flop findITerm SI] disconnect
        }
        set previous $head
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [dict get $shift_net $flop]
        }
        $tail_input disconnect
        $tail_input connect $previous
        set old_length 0
        set new_length 0
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            incr old_length [hop_length $from $to]
        }
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            incr new_length [hop_length $from $to]
        }
        puts [format "scan reorder: chain %s on %s, %d flops on %d leaf nets, hops %.0f um against %.0f um before" \
            $index $clock [llength $order] [llength [lsort -unique [dict values $leaf_of]]] \
            [ord::dbu_to_microns $new_length] [ord::dbu_to_microns $old_length]]
    }
}
puts "scan reorder: [remove_idle_buffers $block] buffers and inverters left without loads removed"

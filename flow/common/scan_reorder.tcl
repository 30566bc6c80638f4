# Scan chain reorder by clock leaf

# Each chain keeps its flops and its ends, and is stitched again once the clock tree stands.
# Placement stitched it by location alone, so most shift paths joined flops on different leaf
# nets, up to 50 ps apart at FF, and hold repair put a buffer on nearly every one. Flops on one
# leaf net are clocked within a few ps of each other, and a hop between them meets hold with
# the flop's own clock-to-output. The chain now takes each leaf's flops in a row, and the leaves
# in the order of the old chain's path up the west half of its band and down the east half.

set block [ord::get_db_block]

# Follow a net to the scan inputs it feeds, through buffers
proc shift_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
            lappend found $term
        } elseif {[string match BUF* $master]} {
            lappend found {*}[shift_loads [[$inst findITerm Y] getNet]]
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

# Place a flop on the chain's path through its band
proc path_key {flop middle top} {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
        return $y
    }
    return [expr {2 * $top - $y}]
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

# Remove buffers left without loads, with the nets they drove
proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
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
        set xs [lsort -real [lmap flop $chain {lindex [$flop getLocation] 0}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set top [tcl::mathfunc::max {*}[lmap flop $chain {lindex [$flop getLocation] 1}]]
        set leaves [dict create]
        foreach flop $chain {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list [path_key $flop $middle $top] $flop]
        }
        set groups {}
        dict for {leaf members} $leaves {
            set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
            lappend groups [list $mean [lmap member [lsort -real -index 0 $members] {lindex $member 1}]]
        }
        set order {}
        foreach group [lsort -real -index 0 $groups] {
            lappend order {*}[lindex $group 1]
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

        # Connect the scan inputs in the new order
        foreach flop $chain {
            [$flop findITerm SI] disconnect
        }
        set previous $head
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        $tail_input disconnect
        $tail_input connect $previous
        puts "scan reorder: chain $index on $clock, [llength $order] flops on [dict size $leaves] leaf nets"
    }
}
puts "scan reorder: [remove_idle_buffers $block] buffers left without loads removed"

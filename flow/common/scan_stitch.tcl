# Scan chain stitch

set block [ord::get_db_block]

# Find a port's net, making one for a port that drives nothing
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Split a clock's scan flops into chains by place
# Flops fall into column bands of equal count, and each chain climbs the west half of its band and
# comes down the east half, so that it starts and ends at the south edge where the scan pins are.
proc order_chains {cells count} {
    set placed [lsort -real -index 0 [lmap cell $cells {
        lassign [$cell getLocation] x y
        list $x $y $cell
    }]]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set rising [lsort -real -index 1 [lrange $band 0 $half-1]]
        set falling [lsort -real -decreasing -index 1 [lrange $band $half end]]
        lappend chains [lmap entry [concat $rising $falling] { lindex $entry 2 }]
    }
    return $chains
}

# Keep a synchronizer's first stage off the chain's end
# The scan output would otherwise load the first stage beside its second.
proc move_off_end {chain patterns} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set name [[lindex $chain $index] getName]
        set first_stage 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            break
        }
    }
    if {$index < 0} {
        error "every flop of a chain is a synchronizer's first stage"
    }
    if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    return $chain
}

# Remove the constant driver of a scan output
# The RTL ties scan_out low until the chains exist, through a tie cell and a buffer.
proc free_port_net {block net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set driver [$term getInst]
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            set loads 0
            foreach term [$input getITerms] {
                if {[$term isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                foreach term [$input getITerms] {
                    odb::dbInst_destroy [$term getInst]
                }
                odb::dbNet_destroy $input
            }
        }
    }
}

# Stitch each chain
# SDFH has only QN, so every stage inverts the shifted bit.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set stitched 0
foreach {clock indexes} $scan_chains {
    set cells {}
    foreach register [all_registers -clock $clock -cells] {
        set cell [sta::sta_to_db_inst $register]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            lappend cells $cell
        }
    }
    foreach chain [order_chains $cells [llength $indexes]] index $indexes {
        set chain [move_off_end $chain $synchronizer_first_stages]
        set previous [port_net $block "scan_in\[$index\]"]
        foreach cell $chain {
            set shift_in [$cell findITerm SI]
            if {[$shift_in getNet] ne "NULL"} {
                $shift_in disconnect
            }
            $shift_in connect $previous
            set previous [[$cell findITerm QN] getNet]
        }
        set out_net [port_net $block "scan_out\[$index\]"]
        free_port_net $block $out_net
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lassign [[lindex $chain end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan chain $index on $clock: [llength $chain] flops, from scan_in\[$index\] to scan_out\[$index\]"
        incr stitched [llength $chain]
    }
}

# Check that every scan flop is on a chain
set open 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    error "$open scan flops are on no chain"
}
puts "scan stitch: $stitched flops on [expr {[llength $scan_chains] / 2}] clocks"

# ECO on the routed database

# Inputs and outputs
# The level's own script opens the database and sets top_routing_layer and eco_hold_margin.
set results $::env(RESULTS_DIR)
set eco_input $results/5_3_fill.odb
set eco_output $results/5_4_eco.odb
set eco_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set block [ord::get_db_block]
file delete $results/5_4_eco_drc.rpt

# Extract and read the parasitics of each corner
# The same extraction as the final stage's and sign-off's. The SDC is read again
# once the wires are in, because its port budgets count from the register at the mean clock
# arrival, which the timer picks when the SDC is read: picked on the placement estimate, the
# top's reference stood 14 ps early, and pix_out_ready read +0.7 ps where sign-off read -13.3 ps.
proc read_corner_parasitics {spef} {
    extract_like_signoff $spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Gather slack and limit figures
proc timing_figures {} {
    set figures [dict create]
    foreach corner {SS FF} {
        dict set figures setup_$corner [worst_slack -max -corner $corner]
        dict set figures hold_$corner [worst_slack -min -corner $corner]
        dict set figures setup_tns_$corner [total_negative_slack -max -corner $corner]
        dict set figures hold_tns_$corner [total_negative_slack -min -corner $corner]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

proc report_figures {when figures} {
    foreach corner {SS FF} {
        puts [format "eco %s: corner %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $when $corner \
            [dict get $figures setup_$corner] [dict get $figures setup_tns_$corner] \
            [dict get $figures hold_$corner] [dict get $figures hold_tns_$corner]]
    }
    puts [format "eco %s: %d slew, %d capacitance and %d fanout violations" $when \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

source flow/common/eco_check.tcl

# Record every cell and every signal net's pins
proc cell_record {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_record {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Endpoints under the hold margin at any corner
proc hold_misses {margin} {
    set pins [dict create]
    foreach corner {SS FF} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            dict set pins [get_full_name [get_property $end endpoint]] 1
        }
    }
    return [dict keys $pins]
}

# Mend a few endpoints one by one
# Once any endpoint misses, repair_timing -hold pads every endpoint near the margin: one top
# endpoint at 10.4 ps of a 14 ps margin drew 1,833 buffers. Up to 100 misses get a buffer at the pin
# instead, and another while the pin still misses and setup allows.
set eco_hold_mend_limit 100
set eco_hold_mend_cell BUFx2_ASAP7_75t_L
proc pin_slack {pin kind} {
    set worst 1e9
    foreach corner {SS FF} {
        set path [find_timing_paths -path_delay $kind -corner $corner -to $pin]
        if {[llength $path] > 0} {
            set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
        }
    }
    return $worst
}
proc mend_hold {pins margin} {
    global eco_hold_mend_cell
    set block [ord::get_db_block]
    foreach name $pins {
        for {set round 0} {$round < 4} {incr round} {
            set pin [get_pins $name]
            set hold [pin_slack $pin min]
            set setup [pin_slack $pin max]
            if {$hold >= $margin} {
                break
            }
            if {$setup < 2 * $margin} {
                puts [format "eco mend: %s at %.1f ps of hold has %.1f ps of setup, left to repair" $name $hold $setup]
                break
            }
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $eco_hold_mend_cell -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_mend -net_name hold_mend
            puts [format "eco mend: buffer before %s, which had %.1f ps of hold" $name $hold]
        }
    }
}

# Read the routed database's parasitics and time it
read_corner_parasitics $results/5_4_eco_before.spef
set before [timing_figures]
report_figures before $before
source flow/common/hold_endpoints.tcl
write_hold_endpoints $results/5_4_eco.hold_before.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the extracted wires
# Fillers leave no room for new cells, so they are taken out first and put back after routing.
# The incremental global route starts ahead of the repair so that it follows every net it edits.
remove_fillers
set cells_before [cell_record $block]
set nets_before [net_record $block]
global_route -start_incremental
stage_hook repair

# Repair only what misses
# Hold repair also pads endpoints that already meet the margin, which would add buffers to a
# level that needs none.
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
    repair_design
} else {
    puts "eco repair: no slew, capacitance or fanout violation, design repair skipped"
}
if {min([dict get $before setup_SS], [dict get $before setup_FF]) < 0} {
    repair_timing -setup
} else {
    puts "eco repair: setup met at both corners, setup repair skipped"
}
if {min([dict get $before hold_SS], [dict get $before hold_FF]) < $eco_hold_margin} {
    set misses [hold_misses $eco_hold_margin]
    if {[llength $misses] <= $eco_hold_mend_limit} {
        mend_hold $misses $eco_hold_margin
    } else {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
} else {
    puts [format "eco repair: hold meets the %.1f ps margin at both corners, hold repair skipped" $eco_hold_margin]
}

# Sort the cells into added, removed, resized and moved
set added {}
set resized {}
set moved {}
set cells_after [cell_record $block]
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } elseif {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
        lappend resized $name
    } elseif {$cell ne [dict get $cells_before $name]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}

# Find the nets whose pins changed
# Pin swaps rewire nets without changing any cell.
set nets_after [net_record $block]
set touched [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
puts "eco repair: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
    [llength $moved] moved, [dict size $touched] nets rewired"

if {[llength $added] + [llength $resized] + [llength $removed] + [llength $moved] + [dict size $touched] == 0} {
    # Keep the routed database
    # The copy takes the time of writing, since a copy keeps its source's time and make would
    # then run the stage again.
    puts "eco: no change, so routing is skipped and $eco_input is copied to $eco_output"
    file copy -force $eco_input $eco_output
    file mtime $eco_output [clock seconds]
    report_figures after $before
    file copy -force $results/5_4_eco.hold_before.tsv $results/5_4_eco.hold_after.tsv
    return
}

# Put moved cells back
# Repair may shift existing cells along late paths. Only new and resized cells may move, so
# the others go back where they were.
foreach name $moved {
    lassign [dict get $cells_before $name] master location orient
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
}

# Legalize the new and resized cells alone
set locked {}
set free [dict create]
foreach name [concat $added $resized] {
    dict set free $name 1
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets to route again
# Besides the rewired nets, every net of a new or resized cell is routed again.
foreach name [dict keys $free] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# Check that no locked cell moved
set cells_placed [cell_record $block]
set displaced 0
dict for {name cell} $cells_before {
    if {![dict exists $free $name] && [dict exists $cells_placed $name] && [dict get $cells_placed $name] ne $cell} {
        incr displaced
    }
}
if {$displaced > 0} {
    error "eco: legalization moved $displaced cells that were locked"
}

# Remove the touched nets' wires and route them again
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco route: [dict size $touched] nets to route again"
global_route -end_incremental
set drc_report $results/5_4_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_routing_layer -verbose 1

# Fill the rows again
filler_placement $eco_fillers
global_connect

# Check the result
eco_check $block $drc_report

# Time the result on freshly extracted wires
read_corner_parasitics $results/5_4_eco_after.spef
set after [timing_figures]
report_figures after $after
write_hold_endpoints $results/5_4_eco.hold_after.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Summarize the changes
puts "eco summary:"
puts [format "  %-26s %10s %10s" figure before after]
foreach {key label} {setup_SS "setup slack at SS, ps" hold_SS "hold slack at SS, ps" setup_FF "setup slack at FF, ps"
        hold_FF "hold slack at FF, ps"} {
    puts [format "  %-26s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {slew "slew violations" capacitance "capacitance violations" fanout "fanout violations"} {
    puts [format "  %-26s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts "  cells added [llength $added], resized [llength $resized], removed [llength $removed],\
    nets routed again [dict size $touched]"

write_db $eco_output

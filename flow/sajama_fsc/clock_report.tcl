# Sajama-FSC clock arrivals

# Read a tile view's clock insertion delay
# The view gives the latency from its clock pin to its registers as max_clock_tree_path, a
# table over the pin's slew or a single value.
proc tile_insertion {lib_file slew} {
    set text [read [set channel [open $lib_file]]]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "$lib_file gives no max_clock_tree_path"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> slews]} {
        error "$lib_file has no index for $template"
    }
    set slews [split $slews ,]
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last - 1 && $slew > [lindex $slews $index+1]} {incr index} {}
    lassign [lrange $slews $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Read a clock pin's rising arrival, midway between early and late
proc rising_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Print the least, mean and largest of a group's arrivals
proc report_spread {label times} {
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %-28s %5d pins, %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" $label [llength $times] \
        $least $most $mean [expr {$most - $least}]]
    return $mean
}

# Report the arrivals of each group of clock sinks
# Top registers, SRAM clock pins and tile clock pins are reported apart. A tile's own registers
# see its pin's arrival plus the insertion delay of its view.
proc report_clock_arrivals {tile_libs} {
    global sram_master tile_master
    foreach scene [dict keys $tile_libs] {
        foreach clock {clk ring_clk} {
            set registers {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
                if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                    lappend registers [rising_arrival $pin $scene $clock]
                }
            }
            set mean [report_spread "$clock $scene registers" $registers]
            if {$clock ne "clk"} {
                continue
            }
            set srams {}
            set tiles {}
            set insertions {}
            foreach inst [[ord::get_db_block] getInsts] {
                set master [[$inst getMaster] getName]
                if {$master eq $sram_master} {
                    lappend srams [rising_arrival [get_pins [$inst getName]/clk] $scene $clock]
                } elseif {$master eq $tile_master} {
                    set pin [get_pins [$inst getName]/clk]
                    set insertion [tile_insertion [dict get $tile_libs $scene] [get_property $pin slew_max_rise]]
                    lappend insertions $insertion
                    lappend tiles [expr {[rising_arrival $pin $scene $clock] + $insertion}]
                }
            }
            set sram_mean [report_spread "clk $scene SRAM pins" $srams]
            set tile_mean [report_spread "clk $scene tile registers" $tiles]
            puts [format "clock clk %s: SRAMs %+.1f ps and tile registers %+.1f ps from the top registers' mean (tile insertion %.1f ps)" \
                $scene [expr {$sram_mean - $mean}] [expr {$tile_mean - $mean}] \
                [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]]
        }
    }
}

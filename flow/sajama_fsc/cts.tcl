# Sajama-FSC top clock tree

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/3_place.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set tile_libs [dict create SS $::env(TILE_LIB) FF $::env(TILE_FAST_LIB)]
dict for {corner tile_lib} $tile_libs {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/sajama_fsc/clock_report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on M5
# The platform's clock figure of 51 ohm/um is that of the lower layers. The trunk and branches
# route on M4 to M7, and M5's 19 ohm/um gives the builder a truer insertion delay to balance.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The builder would put the SRAMs on a macro tree with the tiles, clocked apart from the
# registers that drive and take their data. They join the register tree once it is built.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set clock_pin [$inst findITerm clk]
        lappend srams $inst
        $clock_pin disconnect
    }
}
puts "clock: [llength $srams] SRAM clock pins taken off clk"

# Build the trees
# The tiles' clock pins are sinks with the insertion delay of their view, so the register tree
# is balanced to the tiles' own registers, and the branches to the eight pins match. The upper
# half of the tree gets the wide-spaced rule. Where blocks cover so much of the core, the
# builder would also give it to the nets into the tiles, whose pins on the tile's edge leave
# one M5 track free in their gcell, and global routing overflowed there.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit -no_inverters \
    -apply_ndr half
set_propagated_clock [all_clocks]

# List the nets of the clk tree that no clock gate stands behind
proc tree_nets {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend found [list $output $inst] {*}[tree_nets $output]
        }
    }
    return $found
}
set taps [tree_nets [[$block findBTerm clk] getNet]]
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend register_arrivals [rising_arrival $pin SS clk]
    }
}
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "clock: %d ungated nets on clk, registers at %.1f ps on average" [llength $taps] $target]

# Find a load pin of a net, for timing the net's own loads
proc first_load {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
    }
}

# Hang the SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own at the pin. Of the nearest ungated nets of the
# tree, the buffer takes the one that brings the pin closest to the registers' mean arrival,
# counting the delay that the new branch adds to the net's own loads. A pin that would come
# after the mean is taken only where none comes before, since a late SRAM costs both its input
# hold and its read path.
set sram_clock_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set tap_choices 12
foreach inst $srams {
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set near {}
    foreach tap $taps {
        lassign $tap tap_net driver
        lassign [$driver getLocation] tap_x tap_y
        lappend near [list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $tap_net]
    }
    set near [lrange [lsort -real -index 0 $near] 0 $tap_choices-1]
    estimate_parasitics -placement
    set before {}
    foreach entry $near {
        set tap_net [lindex $entry 1]
        dict set before $tap_net [rising_arrival [first_load $tap_net] SS clk]
    }
    set best ""
    foreach entry $near {
        lassign $entry distance tap_net
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $tap_net
        estimate_parasitics -placement
        set arrival [rising_arrival [get_pins [$inst getName]/clk] SS clk]
        set shift [expr {[rising_arrival [first_load $tap_net] SS clk] - [dict get $before $tap_net]}]
        set late [expr {$arrival > $target}]
        set cost [expr {abs($arrival - $target) + max($shift, 0.0)}]
        if {$best eq "" || $late < [lindex $best 0] || ($late == [lindex $best 0] && $cost < [lindex $best 1])} {
            set best [list $late $cost $tap_net $arrival $shift $distance]
        }
    }
    lassign $best - - tap_net arrival shift distance
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    puts [format "clock: %s/clk from %s on %s, %.1f um away, at %.1f ps, %.1f ps added to the net's loads" \
        [$inst getName] [$buffer getName] [$tap_net getName] [ord::dbu_to_microns $distance] $arrival $shift]
}
global_connect

# Stitch the scan chains again by clock leaf
source flow/common/scan_reorder.tcl

# Legalize the tree
detailed_placement

# Report the trees
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals $tile_libs
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Take the port budgets from the built tree
# The SDC counts port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair slew, load and fanout
# The scan enable's buffer tree is repaired with the rest.
repair_design -slew_margin 20 -cap_margin 20

# Keep the reset inputs' port buffers
# Their first synchronizer stages sit at the pins, and setup repair, which sees the one-period
# bound of the reset inputs first, would remove the buffer between; sign-off wants a buffer at
# every port that switches.
foreach port {rst_n ring_rst_n} {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
        if {[$term isInputSignal]} {
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "$port meets [$inst getName] with no buffer between"
            }
            $inst setDoNotTouch 1
            puts "reset: [$inst getName] kept at $port"
        }
    }
}

# Repair setup and hold
# Both corners are loaded, so hold is repaired at the fast one and setup at the slow one.
set_opt_config -keep_sizing_vt 0
stage_hook repair
repair_timing -setup -hold -hold_margin $hold_margin
source flow/common/vt_mix.tcl
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_design_area
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals $tile_libs
foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 1
    puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_net scan_en
source flow/common/vt_mix.tcl

write_db $::env(RESULTS_DIR)/4_cts.odb

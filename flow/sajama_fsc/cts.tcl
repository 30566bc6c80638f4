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

# Estimate clock wires on the trunk layer
# The platform's clock figure of 51 ohm/um is that of the lower layers.
set_wire_rc -clock -layer $clock_estimate_layer

# Size up the clock gates
# Synthesis leaves every gate at the smallest drive, which needs a buffer of its own behind it.
# The x5 gate has the same function and drives the leaf level directly. The x8 gate, whose clock
# pin has two separate shapes, left rings in the routed clock nets at this level.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_small} {
        replace_cell [get_cells [$inst getName]] $clock_gate_large
        incr gate_count
    }
}
puts "clock: $gate_count gates sized up to $clock_gate_large"
detailed_placement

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

# Take the tile clock pins off the tree
# The tiles get a branch of their own once the register tree is built.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles $inst
        [$inst findITerm clk] disconnect
    }
}
puts "clock: [llength $tiles] tile clock pins taken off clk"

# Build the register tree
# The upper half of the tree gets the wide-spaced rule.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit -no_inverters \
    -apply_ndr half -max_slew $clock_slew_aim -distance_between_buffers $clock_buffer_distance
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
set tap_choices 12
set tap_wire_delay 0.4
set tap_reach 80

# Find a load pin of a net, for timing the net's own loads
proc first_load {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
    }
}

# Place a clock buffer with its output net
proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Drive a buffer's input from a net
proc drive_from {inst net} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

# Read a group of tiles' mean register arrival
# A tile's registers see its pin's arrival plus the insertion delay of its view.
proc tile_register_mean {tiles} {
    estimate_parasitics -placement
    set sum 0.0
    foreach inst $tiles {
        set pin [get_pins [$inst getName]/clk]
        set sum [expr {$sum + [rising_arrival $pin SS clk] + [tile_insertion $::env(TILE_LIB) [get_property $pin slew_max_rise]]}]
    }
    expr {$sum / [llength $tiles]}
}

# Delay a column of tiles up to an aim
# Each delay buffer goes between the column's buffer and the net that drives it. The last one is
# kept only if it brings the column closer to the aim.
set column_delays [dict create]
proc pad_column {column x y buffer column_tiles aim} {
    global tile_delay_buffer column_delays
    set arrival [tile_register_mean $column_tiles]
    set count [expr {[dict exists $column_delays $column] ? [dict get $column_delays $column] : 0}]
    for {set added 0} {$added < 8 && $arrival < $aim} {incr added} {
        set delay [place_clock_buffer tile_delay_${column}_$count $tile_delay_buffer $x $y]
        drive_from $delay [[$buffer findITerm A] getNet]
        drive_from $buffer [[$delay findITerm Y] getNet]
        set delayed [tile_register_mean $column_tiles]
        if {$delayed - $aim > $aim - $arrival} {
            drive_from $buffer [[$delay findITerm A] getNet]
            set output [[$delay findITerm Y] getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $output
            break
        }
        set arrival $delayed
        puts [format "clock: tile column %d delay buffer %d, tile registers at %.1f ps" $column $count $arrival]
        incr count
    }
    dict set column_delays $column $count
    return $arrival
}

# Read the top registers' mean arrival
proc register_mean {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend arrivals [rising_arrival $pin SS clk]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Hang the tiles on the register tree, a column at a time
# The clock pins face the spine in four columns, one pin above it and one below. Each column gets
# a buffer on the spine's centre line that drives its two pins. Of the tree nets nearest the
# column, the buffer takes the latest one that leaves the column's registers no later than the
# top registers' mean, and delay buffers make up the rest. The tiles and the top's registers
# beside them so share the trunk down to that net. The column's own delay and the tiles'
# insertion are measured on the nearest net, and the candidates are the nets within 80 um whose
# arrival, with 0.4 ps a micron for the wire to the column, leaves the least to make up. A long
# wire from a far tap would time differently once routed.
# The branch also loads its net and delays the registers behind it. A tap high in the tree
# delays many of them, so each candidate's cost counts that delay, as the SRAMs' does, and the
# registers' mean is read again once every column hangs. The delay buffers then bring each
# column up to the mean of the finished tree.
set pins {}
foreach inst $tiles {
    set box [[$inst findITerm clk] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set pins [lsort -integer -index 0 $pins]
set spine_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
set column 0
set columns {}
foreach {upper lower} $pins {
    set x [expr {([lindex $upper 0] + [lindex $lower 0]) / 2}]
    set column_tiles [list [lindex $upper 2] [lindex $lower 2]]
    set buffer [place_clock_buffer tile_column_$column $tile_column_buffer $x $spine_y]
    foreach tile $column_tiles {
        [$tile findITerm clk] connect [[$buffer findITerm Y] getNet]
    }
    set near {}
    foreach tap $taps {
        lassign $tap tap_net driver
        lassign [$driver getLocation] tap_x tap_y
        lappend near [list [expr {abs($tap_x - $x) + abs($tap_y - $spine_y)}] $tap_net $driver]
    }
    set near [lsort -real -index 0 $near]
    drive_from $buffer [lindex $near 0 1]
    set offset [expr {[tile_register_mean $column_tiles] - [rising_arrival [first_load [lindex $near 0 1]] SS clk]}]
    set wanted [expr {$target - $offset}]
    [$buffer findITerm A] disconnect
    estimate_parasitics -placement
    set ranked {}
    foreach entry $near {
        lassign $entry distance tap_net
        if {$distance > $tap_reach * 1000 && [llength $ranked] >= $tap_choices} {
            break
        }
        set before [rising_arrival [first_load $tap_net] SS clk]
        set early [expr {$wanted - $before - $tap_wire_delay * $distance / 1000.0}]
        lappend ranked [list [expr {($early < 0 ? 1e6 - $early : $early)}] $tap_net $before]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 $tap_choices-1] {
        lassign $entry - tap_net before
        drive_from $buffer $tap_net
        set arrival [tile_register_mean $column_tiles]
        set shift [expr {[rising_arrival [first_load $tap_net] SS clk] - $before}]
        set late [expr {$arrival > $target}]
        set cost [expr {abs($arrival - $target) + max($shift, 0.0)}]
        if {$best eq "" || $late < [lindex $best 0] || ($late == [lindex $best 0] && $cost < [lindex $best 1])} {
            set best [list $late $cost $tap_net $arrival $shift]
        }
    }
    lassign $best - - tap_net arrival shift
    drive_from $buffer $tap_net
    puts [format "clock: tile column %d on %s, tile registers at %.1f ps, %.1f ps added to the net's loads" \
        $column [$tap_net getName] $arrival $shift]
    pad_column $column $x $spine_y $buffer $column_tiles $target
    lappend columns [list $column $x $buffer $column_tiles]
    incr column
}
set target [register_mean]
puts [format "clock: registers at %.1f ps on average with the tiles hung" $target]

# Hang the SRAMs on the register tree
# Each SRAM clock pin gets a buffer of its own at the pin. Of the nearest ungated nets of the
# tree, the buffer takes the one that brings the pin closest to its aim, the registers' mean
# arrival less the advance, counting the delay that the new branch adds to the net's own loads.
# A pin that would come after the aim is taken only where none comes before, since a late SRAM
# costs both its input hold and its read path.
set sram_target [expr {$target - $sram_clock_advance}]
set sram_clock_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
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
        set late [expr {$arrival > $sram_target}]
        set cost [expr {abs($arrival - $sram_target) + max($shift, 0.0)}]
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

# Bring the tile columns up to the finished tree
# The SRAMs' branches and legalization move the registers' mean once more.
set target [register_mean]
puts [format "clock: registers at %.1f ps on average with the SRAMs hung" $target]
foreach entry $columns {
    lassign $entry column x buffer column_tiles
    set arrival [pad_column $column $x $spine_y $buffer $column_tiles $target]
    puts [format "clock: tile column %d at %.1f ps, %.1f ps from the registers' mean" $column $arrival \
        [expr {$arrival - $target}]]
}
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

# Repair setup, and hold where this stage's view can tell it
# Both corners are loaded, so hold would be repaired at the fast one and setup at the slow one.
# The settings give the reason for the margin.
set_opt_config -keep_sizing_vt 0
source flow/common/hold_endpoints.tcl
write_hold_endpoints $::env(RESULTS_DIR)/4_cts.hold_before.tsv
stage_hook repair
if {$estimated_hold_margin eq ""} {
    repair_timing -setup
} else {
    repair_timing -setup -hold -hold_margin $estimated_hold_margin
}

# Keep SLVT under its share
# The repair that follows and the later stages keep each cell's Vt.
source flow/common/vt_return.tcl
return_to_lvt $slvt_return_share {150 100 70 50 35}
set_opt_config -keep_sizing_vt 1
repair_timing -setup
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
write_hold_endpoints $::env(RESULTS_DIR)/4_cts.hold_after.tsv

write_db $::env(RESULTS_DIR)/4_cts.odb

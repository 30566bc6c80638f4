# Routed utilization of the tile

source [file join [file dirname [info script]] verdict.tcl]

set database $::env(CHECK_DATABASE)
set level $::env(CHECK_LEVEL)

# Target and tolerance
# The core is cut to whole rows, and the routed growth is known only once the tile is routed, so
# the routed figure must lie within one point of the target, inclusive.
set target_pct 62.0
set tolerance_pct 1.0

puts "routed utilization of $level in $database"
if {![file isfile $database] || [file size $database] == 0} {
    verdict 0 utilization/$level "no database $database"
    finish "utilization of $level"
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Sum cell and fill area
    # Cell area counts every standard cell, taps included, and no fill. Decap cells would count
    # as cells. A macro's area comes off the core.
    set cell_area 0.0
    set fill_area 0.0
    set macro_area 0.0
    set fills 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
            set fill_area [expr {$fill_area + $area}]
            incr fills
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Check that the database is routed and filled
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    verdict [expr {$routed > 0 && $fills > 0}] routed/$level "$routed nets with detailed routes, $fills fill cells"

    # Judge the utilization
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set least [expr {$target_pct - $tolerance_pct}]
    set most [expr {$target_pct + $tolerance_pct}]
    puts [format "  core %.2f x %.2f um, %.0f um2 of cells, %.0f um2 of fill" \
        [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $cell_area $fill_area]
    verdict [expr {$utilization >= $least && $utilization <= $most}] utilization/$level \
        [format "%.2f%% of %.0f um2 of core (target %.0f%%, passes from %.0f%% to %.0f%%)" \
            $utilization $core_area $target_pct $least $most]
} message]} {
    verdict 0 utilization/$level "stopped: $message"
}
finish "utilization of $level"

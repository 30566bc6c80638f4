# SLVT share of a level's cells

source [file join [file dirname [info script]] verdict.tcl]

set database $::env(CHECK_DATABASE)
set level $::env(CHECK_LEVEL)
set cap_pct 32.0

puts "SLVT share of $level in $database"
if {![file isfile $database] || [file size $database] == 0} {
    verdict 0 slvt/$level "no database $database"
    finish "SLVT share of $level"
}

if {[catch {
    read_db $database
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Count the level's logic cells by Vt
    # A logic cell is a standard cell with a signal pin. Fill, decap, tap and endcap cells have
    # none and are left out, and so are macros (SRAMs, hardened tiles). The Vt is the suffix of
    # the kit's cell name.
    set counts [dict create SL 0 L 0 R 0]
    set areas [dict create SL 0.0 L 0.0 R 0.0]
    set physical 0
    set macros 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            lappend unknown [$master getName]
            continue
        }
        dict incr counts $vt
        dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set unknown [lsort -unique $unknown]
    verdict [expr {[llength $unknown] == 0}] vt_names [expr {[llength $unknown] ? \
        "[llength $unknown] masters of no known Vt: [lrange $unknown 0 4]" : "every logic cell's master names its Vt"}]

    # Judge the share
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set area [tcl::mathop::+ {*}[dict values $areas]]
    if {$cells == 0} {
        error "no logic cell in $database"
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    puts [format "  %d logic cells: %d SLVT, %d LVT, %d RVT (%d fill, decap and tap cells and %d macros not counted)" \
        $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical $macros]
    puts [format "  SLVT holds %.1f%% of the logic cells' area" [expr {100.0 * [dict get $areas SL] / $area}]]
    verdict [expr {$share <= $cap_pct}] slvt/$level \
        [format "%.2f%% of %d logic cells are SLVT (at most %.0f%%)" $share $cells $cap_pct]
} message]} {
    verdict 0 slvt/$level "stopped: $message"
}
finish "SLVT share of $level"

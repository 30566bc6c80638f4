# SLVT return

# Return SLVT cells with slack to LVT
# Setup repair turns more cells SLVT than the 32% cap allows, mostly on paths that meet. Cells go
# back in rounds, those with the most slack first, and timing is updated between rounds, since the
# cells of one path share its slack.
proc return_to_lvt {share thresholds} {
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            incr total
        }
    }
    set limit [expr {int($share * $total)}]
    foreach threshold $thresholds {
        set candidates {}
        foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
            set lvt [get_lib_cells -quiet [regsub {_SL$} [get_property $cell ref_name] _L]]
            if {$lvt eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                continue
            }
            set slack 1e9
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                set slack [expr {min($slack, [get_property $pin slack_max])}]
            }
            lappend candidates [list $slack $cell $lvt]
        }
        set excess [expr {[llength $candidates] - $limit}]
        if {$excess <= 0} {
            break
        }
        set swapped 0
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            lassign $entry slack cell lvt
            if {$swapped >= $excess || $slack < $threshold} {
                break
            }
            replace_cell $cell $lvt
            incr swapped
        }
        puts [format "SLVT return: %d cells over %s ps of slack to LVT, %d over the share before" $swapped $threshold $excess]
    }
}

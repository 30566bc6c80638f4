# Hold slack of every endpoint

# A stage that repairs hold writes the hold slack of each endpoint at each loaded corner, before
# and after its repair, as the stage sees it. flow/hold_margins.py sets these against sign-off's
# timing of the final layout, which is how each stage's hold margin is measured.

# Write one line a corner and endpoint: corner, endpoint pin or port, slack in ps, startpoint
# An endpoint that no path reaches at a corner is left out. A file without lines is an error,
# since every stage that calls this has registers.
proc write_hold_endpoints {path {corners {}}} {
    if {[llength $corners] == 0} {
        set corners [expr {[info exists ::lib_corners] ? $::lib_corners : [list $::lib_corner]}]
    }
    set stream [open $path w]
    puts $stream "# corner\tendpoint\thold slack (ps)\tstartpoint"
    set count 0
    foreach corner $corners {
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 10000000 \
                -endpoint_path_count 1] {
            puts $stream [format "%s\t%s\t%.2f\t%s" $corner [get_full_name [get_property $end endpoint]] \
                [get_property $end slack] [get_full_name [get_property $end startpoint]]]
            incr count
        }
    }
    close $stream
    if {$count == 0} {
        error "no hold endpoint to write to $path"
    }
    puts "hold endpoints: $count lines in $path"
}

# ECO result check

# Check a routed database
# The placement must be legal, every signal net with two pins or more routed, and the router's
# report present and clean.
proc eco_check {block drc_report} {
    check_placement -verbose
    puts "eco placement: legal"
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] == 0} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets left without wires, first [lrange $unrouted 0 4]"
    }
    if {![file isfile $drc_report]} {
        error "eco: the router wrote no report $drc_report"
    }
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    if {$violations > 0} {
        error "eco: detailed routing left $violations violations, listed in $drc_report"
    }
    puts "eco route: no unrouted nets, 0 router violations"
}

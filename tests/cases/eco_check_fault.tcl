# ECO check fault cases
# The routed tile passes the ECO stage's check; with one signal net's wire destroyed, with a
# router report that lists a short, or with no router report, the check must stop.

source flow/common/eco_check.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set clean_report $::env(CHECK_OUT)/clean_drc.rpt
close [open $clean_report w]
set failed 0

# Run the check and compare with the expected outcome
proc expect {name stops report} {
    global block failed
    set stopped [catch {eco_check $block $report} message]
    if {$stopped == $stops} {
        puts "PASS  eco_check/$name: [expr {$stopped ? "stopped: $message" : "passed"}]"
    } else {
        puts "FAIL  eco_check/$name: [expr {$stopped ? "stopped: $message" : "passed"}]"
        incr failed
    }
}

expect clean 0 $clean_report
expect drc 1 tests/cases/routed_drc_fault.rpt
expect no_report 1 $::env(CHECK_OUT)/missing_drc.rpt

# Destroy the wire of the first routed signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        puts "fault: wire of [$net getName] destroyed"
        break
    }
}
expect unrouted 1 $clean_report
exit [expr {$failed ? 1 : 0}]

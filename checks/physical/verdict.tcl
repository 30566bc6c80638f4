# Verdict lines of the physical checks

set failed 0

# Print one item's verdict
proc verdict {ok name detail} {
    global failed
    if {$ok} {
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# Print the number of misses and exit on it
proc finish {title} {
    global failed
    puts "$title: $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

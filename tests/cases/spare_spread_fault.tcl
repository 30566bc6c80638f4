# Spare spread fault case

# Read the database
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Find the spare cells
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
        lappend names [$inst getName]
    }
}
if {[llength $names] == 0} {
    error "no spare cell in $::env(CHECK_DATABASE)"
}
puts "[llength $names] spare cells"

# Choose the first by name
set inst [$block findInst [lindex [lsort $names] 0]]
lassign [$inst getLocation] x0 y0
set width [[$inst getMaster] getWidth]

# Move it 40 um along its row
# Towards the core's middle, so that the clamp into the core seldom shortens the move. A held
# cell takes no new origin, so its status comes off for the move and goes back after.
set step [expr {round(40 * $dbu)}]
if {$x0 + $width / 2 > ([$core xMin] + [$core xMax]) / 2} {
    set step [expr {-$step}]
}
set x1 [expr {min(max($x0 + $step, [$core xMin]), [$core xMax] - $width)}]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x1 $y0
$inst setPlacementStatus $status
lassign [$inst getLocation] x y
if {$x != $x1 || $y != $y0} {
    error "[$inst getName] stands at $x $y, not at $x1 $y0"
}
puts [format "moved %s (%s) %.2f um from %.2f, %.2f to %.2f, %.2f um" [$inst getName] \
    [string tolower $status] [expr {abs($x1 - $x0) / $dbu}] \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y / $dbu}]]

# Write the copy
write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"

# Channel width fault case
# Moves the last tile of the upper row 8 um east in a copy of the top, which widens its
# channel to the tile beside it past 12 um.

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the tile
set tile [$block findInst u_tile3]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 8 * $dbu}] $y
$tile setPlacementStatus FIRM
puts "moved u_tile3 from $x to [lindex [$tile getLocation] 0]"

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"

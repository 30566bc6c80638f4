# Floorplan check fault case
# Moves one pin off its edge and cuts one scan link in a copy of the placed tile.

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Move feed_valid to the north edge
set term [$block findBTerm feed_valid]
set die [$block getDieArea]
foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
        set height [expr {[$shape yMax] - [$shape yMin]}]
        set x [$shape xMin]
        set width [expr {[$shape xMax] - $x}]
        set layer [$shape getTechLayer]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus PLACED

# Cut the first scan link
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"

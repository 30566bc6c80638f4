# Vt mix

# Count SLVT cells
# Taps, endcaps and fillers count as no logic.
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
puts [format "Vt mix: %d of %d cells are SLVT (%.1f%%, at most 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

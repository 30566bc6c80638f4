# SLVT share fault case
# Turns LVT cells into their SLVT twins in a copy of a database until 40% of the logic is SLVT.

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the logic cells
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# Swap LVT cells to SLVT
set wanted [expr {int(0.40 * [llength $logic])}]
foreach inst $logic {
    if {$slvt >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} {
        continue
    }
    set twin [$db findMaster [regsub {_L$} $name _SL]]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
puts "swapped to $slvt SLVT cells of [llength $logic]"

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"

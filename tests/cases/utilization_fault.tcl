# Utilization fault case
# Removes every tenth logic cell from a copy of the routed tile, which takes the utilization
# below its tolerance.

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Remove the cells
set index 0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[incr index] % 10 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "removed $removed cells"

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"

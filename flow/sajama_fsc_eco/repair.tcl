# Block-last ECO: repair on extracted wires

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/5_3_fill.odb
set lib_corners {SS FF}
source flow/common/setup.tcl
set tile_libs [dict create SS $::env(TILE_LIB) FF $::env(TILE_FAST_LIB)]
dict for {corner tile_lib} $tile_libs {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner $tile_lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set top_routing_layer M7
source $::env(ECO_CONES)

# Hold the start cells
# Only the change's own cells may be resized, and repair may add buffers. A start cell that
# repair resized would be legalized again and could move, which the frozen placement forbids.
set new_cells [dict create]
foreach record $eco_registers {
    dict set new_cells [string map {[ \\[ ] \\]} [lindex $record 0]] 1
}
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco_* [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "eco repair: $held start cells held, [expr {[dict size $new_cells] + [dict size $eco_logic]}] change cells free"

# Repair as the top's ECO stage does
set eco_hold_margin $routed_hold_margin
source flow/common/eco.tcl

# Free the start cells again
# With nothing to repair, the procedure has copied its input, fill and all, to its output while
# the fill was out of the design in memory, so that copy stands. Otherwise the database is
# written again without the holds.
if {[llength $added] + [llength $resized] + [llength $removed] + [llength $moved] + [dict size $touched] == 0} {
    puts "eco repair: nothing repaired, $eco_output is the change's database"
} else {
    foreach inst [[ord::get_db_block] getInsts] {
        $inst setDoNotTouch 0
    }
    write_db $eco_output
}

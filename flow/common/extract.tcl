# Parasitics as sign-off extracts them

set lefs $::env(EXTRACT_LEFS)
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistance
# The technology LEF gives none.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $stream

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

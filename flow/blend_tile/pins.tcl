# Blend tile pins

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_2_pdn.odb
source flow/common/setup.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Place a pin on the south edge by its left edge
proc place_south_pin {name left} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $::pin_layer] getMinWidth]]
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {$left + $width / 2}] 0] \
        -force_to_die_boundary
}

# Fix the clock near the middle of the south edge
place_south_pin clk $clock_pin_left

# Place each group in bit order
set placed 1
foreach {patterns left} $pin_groups {
    set names [lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]]
    foreach name $names {
        place_south_pin $name $left
        set left [expr {$left + $pin_pitch}]
        incr placed
    }
}

# Check that every signal pin is placed
set signals 0
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$placed != $signals} {
    error "placed $placed of $signals pins"
}
puts "pins: $placed placed on the south edge"

write_db $::env(RESULTS_DIR)/2_3_pins.odb

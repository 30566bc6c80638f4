# Pins and outline of the top

set dump [open $::env(LEF_DUMP) w]
proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}
proc box_text {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# List the abstract's outline, obstructions and pin shapes
# It is read into an empty design, with the kit's technology alone.
if {[info exists ::env(LEF_FILE)]} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(LEF_FILE)
    set master ""
    foreach library [[ord::get_db] getLibs] {
        if {[set found [$library findMaster sajama_fsc]] ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        error "$::env(LEF_FILE) has no macro sajama_fsc"
    }
    puts $dump "size [microns [$master getWidth]] [microns [$master getHeight]]"
    puts $dump "symmetry [expr {[$master getSymmetryX] ? "X" : "-"}] [expr {[$master getSymmetryY] ? "Y" : "-"}]"
    foreach obstruction [$master getObstructions] {
        puts $dump "obs [[$obstruction getTechLayer] getName] [box_text $obstruction]"
    }
    foreach terminal [$master getMTerms] {
        foreach pin [$terminal getMPins] {
            foreach shape [$pin getGeometry] {
                puts $dump "pin [$terminal getName] [[$shape getTechLayer] getName] [box_text $shape]"
            }
        }
    }

# List the routed database's die polygon and pin shapes
} else {
    read_db $::env(LEF_DATABASE)
    set block [ord::get_db_block]
    puts $dump "die [join [lmap point [[$block getDieAreaPolygon] getPoints] {
        join [lmap value $point { microns $value }]
    }]]"
    foreach terminal [$block getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach shape [$pin getBoxes] {
                puts $dump "pin [$terminal getName] [[$shape getTechLayer] getName] [box_text $shape]"
            }
        }
    }
}
close $dump
puts "listed [expr {[info exists ::env(LEF_FILE)] ? $::env(LEF_FILE) : $::env(LEF_DATABASE)}] in $::env(LEF_DUMP)"

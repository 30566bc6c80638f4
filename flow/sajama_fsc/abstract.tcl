# Sajama-FSC top abstract

source $::env(FLOW_SETTINGS)
set open_database $::env(VIEW_DATABASE)
source flow/common/setup.tcl
set lef_file $::env(VIEW_LEF)

# Read the L-shaped outline
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [ord::dbu_to_microns $x]
        set notch_y [ord::dbu_to_microns $y]
    }
}
if {![info exists notch_x]} {
    error "the die has no notch"
}
puts [format "outline: %.3f x %.3f um, notch from (%.3f, 0) to (%.3f, %.3f)" \
    $die_x1 $die_y1 $notch_x $die_x1 $notch_y]

# Write the pins
# The tool's abstract blocks every layer over the whole box, notch included, so only its pins
# are kept and the obstructions are written below.
write_abstract_lef -bloat_occupied_layers $lef_file.pins
set channel [open $lef_file.pins]
set text [read $channel]
close $channel
file delete $lef_file.pins
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
    error "the abstract has no obstructions to replace"
}
set obs_end [string first "\n  END\n" $text $obs_start]
set obs_layers [regexp -all -inline {LAYER (\S+) ;} [string range $text $obs_start $obs_end]]

# Block the L shape up to M7
# The kit's technology LEF has no OVERLAP layer, so the outline cannot be a polygon. It is the
# box in SIZE, and the notch is left free of obstructions. M8, M9 and the pad layer stay open for
# the chip's power, which lands on the M9 supply pins.
set open_layers {M8 M9 Pad}
set rectangles [list [list 0 0 $notch_x $die_y1] [list $notch_x $notch_y $die_x1 $die_y1]]
set obs "\n  OBS\n"
foreach {- layer} $obs_layers {
    if {$layer in $open_layers} {
        continue
    }
    append obs "    LAYER $layer ;\n"
    foreach rectangle $rectangles {
        append obs [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rectangle]
    }
}

# Allow the flipped orientations
# A flip on either axis keeps the outline's grid, and moves the pins by part of a track pitch,
# which the chip takes up in the instance's origin. A rotation by 90 degrees would turn every
# layer against its direction.
set text [string replace $text $obs_start [expr {$obs_end - 1}] [string trimright $obs "\n"]]
set class_line "  CLASS BLOCK ;\n"
set at [string first $class_line $text]
if {$at < 0} {
    error "the abstract has no CLASS line"
}
set text [string replace $text $at [expr {$at + [string length $class_line] - 1}] "${class_line}  SYMMETRY X Y ;\n"]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "wrote $lef_file with [expr {[llength $obs_layers] / 2 - [llength $open_layers]}] blocked layers"

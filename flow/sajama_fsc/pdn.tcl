# Sajama-FSC top power grid

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/2_3_pins.odb
source flow/common/setup.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Anchor the bump array on the SRAMs
# The SRAM cluster draws the densest current, so a VDD bump stands over its middle and the
# array steps out from there. Bumps are counted from that point in whole pitches.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set anchor_x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 0 }]] \
    + [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 2 }]]) / 2}]]
set anchor_y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}[lmap box $sram_boxes { lindex $box 1 }]] \
    + [tcl::mathfunc::max {*}[lmap box $sram_boxes { lindex $box 3 }]]) / 2}]]
set m9_offset [expr {fmod($anchor_x - $core_x0, $bump_pitch)}]
puts [format "bumps: anchored at (%.3f, %.3f) um" $anchor_x $anchor_y]

# Build the core grid
# Rails and M5/M6 straps match the tiles' grid. M7 to M9 run over the tiles as well.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {fmod($m9_offset, $m9_pitch)}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Join the tiles
# Their supply pins are M6 straps, which the core grid's M7 straps cross. The core grid stops
# short of the tiles by the wide-metal spacing, so that no M6 strap of the spine runs along a
# tile's obstruction.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary \
    -halo $tile_grid_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Join the SRAMs
# M5 straps cross every SRAM's M4 supply rails, and the core grid's M6 straps pass above.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_m5_pitch \
    -offset $sram_m5_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Make the bump pins and list their feed points
# Each rail has a 16 um pad every 50 um on every other one of its M9 straps, the VSS pads a
# quarter pitch east and half a pitch north of the VDD pads. The strap under a pad becomes a
# supply pin, and the pad feeds points along it.
# Pads that would reach past the die or into the notch are left out.
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        set notch_x [ord::dbu_to_microns $x]
        set notch_y [ord::dbu_to_microns $y]
    }
}
set half [expr {$bump_size / 2}]
set source_lists {}
foreach net_name {VDD VSS} column_shift {0 0.25} shift {0 0.5} {
    set net [$block findNet $net_name]
    set port [odb::dbBTerm_create $net $net_name]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set points {}
    set pads 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
            set column [expr {($x - $anchor_x) / $bump_pitch - $column_shift}]
            if {abs($column - round($column)) > 0.01} {
                continue
            }
            set y0 [ord::dbu_to_microns [$box yMin]]
            set y1 [ord::dbu_to_microns [$box yMax]]
            set first [expr {fmod($anchor_y + $shift * $bump_pitch, $bump_pitch)}]
            for {set y $first} {$y + $half <= $y1} {set y [expr {$y + $bump_pitch}]} {
                if {$y - $half < $y0 || $x - $half < 0 || $x + $half > $die_x1} {
                    continue
                }
                if {$x + $half > $notch_x && $y - $half < $notch_y} {
                    continue
                }
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [ord::microns_to_dbu [expr {$y - $half}]] \
                    [$box xMax] [ord::microns_to_dbu [expr {$y + $half}]]
                $pin setPlacementStatus FIRM
                foreach step {-0.45 -0.225 0 0.225 0.45} {
                    lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $bump_size}]]
                }
                incr pads
            }
        }
    }
    lappend source_lists "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "bumps: $pads pads on $net_name"
}
set stream [open $::env(RESULTS_DIR)/bump_sources.toml w]
puts $stream [join $source_lists \n]
close $stream

# Write sign-off's power sources
set generated $::env(RESULTS_DIR)/sajama_fsc.power.toml
set stream [open $generated w]
puts $stream "# Generated by the top's grid stage (flow/sajama_fsc/pdn.tcl) and copied here by make top-power-sources"
puts $stream "# Each rail has a 16 um pad every 50 um on its M9 straps, the VSS pads a quarter pitch east and half"
puts $stream "# a pitch north of the VDD pads, and each pad feeds five points along the strap under it."
puts $stream {[power]}
puts $stream [join $source_lists \n]
close $stream

# Hold them to the committed copy
# Sign-off reads the copy in signoff/, so a grid that moves a bump stops here until that copy
# is written again.
set committed signoff/sajama_fsc.power.toml
if {[info exists ::env(POWER_SOURCES)]} {
    set committed $::env(POWER_SOURCES)
}
if {[info exists ::env(POWER_SOURCES_WRITE)] && $::env(POWER_SOURCES_WRITE) eq "1"} {
    file copy -force $generated $committed
    puts "power sources: wrote $committed"
}
if {![file isfile $committed]} {
    error "power sources: no $committed. Run make top-power-sources to write it."
}
set stream [open $generated]
set built [split [read $stream] \n]
close $stream
set stream [open $committed]
set kept [split [read $stream] \n]
close $stream
if {$built ne $kept} {
    set line 0
    while {[lindex $built $line] eq [lindex $kept $line]} {
        incr line
    }
    error [format "power sources: %s differs from %s at line %d (built '%s', committed '%s'). Run make top-power-sources to write it again." \
        $generated $committed [expr {$line + 1}] [lindex $built $line] [lindex $kept $line]]
}
puts "power sources: $committed equals the grid's [llength [lsearch -all $built *M9*]] feed points"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_4_pdn.odb
write_def $::env(RESULTS_DIR)/2_4_pdn.def

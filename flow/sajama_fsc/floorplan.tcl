# Sajama-FSC top floorplan

source $::env(FLOW_SETTINGS)
source flow/common/setup.tcl
read_lef $sram_lef
read_lef $::env(TILE_LEF)
read_liberty $sram_lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Round a length up to a grid step
proc round_up {length step} {
    expr {ceil($length / $step - 1e-6) * $step}
}

# Measure the macros
set db [ord::get_db]
set tile [$db findMaster $tile_master]
set sram [$db findMaster $sram_master]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Size the tile rows
set tile_pitch [round_up [expr {$tile_width + $tile_channel_least}] $macro_step_x]
set row_width [expr {3 * $tile_pitch + $tile_width}]

# Size the outline
# The tile rows set the west two thirds of the width. The height is the larger of two: the
# northeast region, which is half of it, and the two tile rows with the least spine between.
# The notch's west edge stands within a site of the south row's east end, so that no sliver of
# rows is left there.
set notch_x [expr {[round_up $row_width $site_width] + 2 * $core_margin}]
set die_width [round_up [expr {$notch_x / (1.0 - $notch_width_share)}] $macro_step_x]
set region_height [expr {$sram_tiers * $sram_height + $filter_band_least + 2 * $core_margin}]
set rows_height [expr {2 * $tile_height + $spine_height_frozen + 2 * $core_margin}]
set die_height $die_height_frozen
if {$spine_height_frozen < $spine_least} {
    error [format "the frozen spine of %.3f um is under its least height of %.3f um" $spine_height_frozen $spine_least]
}
if {$rows_height > $die_height + 1e-6 || $region_height / (1.0 - $notch_height_share) > $die_height + 1e-6} {
    error [format "the tile rows (%.3f um) or the northeast region (%.3f um) do not fit the frozen outline (%.3f um)" \
        $rows_height [expr {$region_height / (1.0 - $notch_height_share)}] $die_height]
}
set notch_y [expr {$die_height * $notch_height_share}]
set spine_height $spine_height_frozen
puts [format "outline: %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, 0)" \
    $die_width $die_height [expr {$die_width - $notch_x}] $notch_y $notch_x]
puts [format "tiles: %.3f x %.3f um at a pitch of %.3f um, channels %.3f um, spine %.3f um high" \
    $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}] $spine_height]

# Make the L-shaped die and core
# The notch is cut from the die itself, so it gets no rows and no grid.
set m $core_margin
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_outline [list $m $m [expr {$notch_x - $m}] $m [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
    [expr {$die_width - $m}] [expr {$notch_y + $m}] [expr {$die_width - $m}] [expr {$die_height - $m}] \
    $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform/openRoad/make_tracks.tcl

# Swap in scan flops
source flow/common/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def

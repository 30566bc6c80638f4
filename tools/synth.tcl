# Synthesis of one level

# Read the words
# They give the top module, the output folder, the SDC and the RTL files.
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set files [lrange $argv 3 end]
puts "synthesis of $top from [llength $files] files into $out"

set_thread_count $::env(THREADS)

# Read libraries
# LVT comes first so that it sets the units and gives the flops and clock cells.
# RVT buffers are read only for the SDC's driving cell.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
if {[info exists ::env(MACRO_LIBS)]} {
    foreach macro_lib $::env(MACRO_LIBS) { read_liberty $macro_lib }
}

# Bar cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Read design
read_rtl -top $top {*}$files
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Keep registers
# Every register of the RTL keeps its cell and name, so that sign-off can pair it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep modules whole
# Each cell then carries its unit's instance path, by which the floorplan finds the unit.
# Logic optimized across the borders would land at the top and belong to no unit.
set_keep_hierarchy -all

# Constrain
read_sdc -read_dir /opt/signoff $sdc

# Keep clock gates
# A gate whose enable is always on would otherwise be dropped.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Set the layout estimate
# Port budgets count from the registers' mean clock arrival, so the estimate's clock tree must not
# shorten port paths: latency 0. A leakage price of 0.15 keeps SLVT near a fifth of the cells,
# which leaves the layout's repairs room under the 32% cap.
set_layout_estimate -figures {latency 0 leak_price 0.15}

# Build
synthesize -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
puts "wrote $out/1_synth.v"

# Sajama-FSC top final database

source $::env(FLOW_SETTINGS)
set open_database $::env(RESULTS_DIR)/5_4_eco.odb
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
source flow/sajama_fsc/clock_report.tcl
set_propagated_clock [all_clocks]

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Report both corners on extracted wires
# The extraction is sign-off's. The SDC is read again so that the port budgets
# count from the mean clock arrival on the extracted wires, as sign-off's do.
set extraction_macro_lefs [list $sram_lef $::env(TILE_LEF)]
extract_like_signoff $results/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_arrivals $tile_libs
foreach corner {SS FF} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1
    puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
source flow/common/vt_mix.tcl

# Merge the GDS
# The technology file names its LEFs relative to the DEF's folder, as the flow's merge expects.
# The tile's GDS comes from its own flow. The SRAM is a fake macro with no layout, so its cell
# is let through empty.
set flow_utilities $::env(FLOW_HOME)/util
exec python3 $flow_utilities/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output $results/klayout.lyt --reference-dir $results \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $sram_lef $::env(TILE_LEF) >@ stdout 2>@ stderr
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds \
    $::env(TILE_GDS)]
set ::env(GDS_ALLOW_EMPTY) $sram_master
exec klayout -zz -rd design_name=$design -rd in_def=$results/6_final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd out_file=$results/6_final.gds -rd tech_file=$results/klayout.lyt -rd layer_map= \
    -r $flow_utilities/def2stream.py >@ stdout 2>@ stderr
puts "wrote $results/6_final.gds"

# Libraries and technology

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read one corner's libraries
# Stages time at the slow corner (SS). A hand-off view names its own corner, and only that
# corner's libraries are loaded, so that the view holds none of another corner's delays.
# RVT buffers are read only for the SDC's driving cell.
if {![info exists lib_corner]} {
    set lib_corner SS
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${lib_corner}_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz

# Read technology and cells
# A stage that opens a database takes them from there.
if {![info exists open_database]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
} else {
    read_db $open_database
}

# Bar cells
# Flops stay LVT, and SDFH comes only from the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_R}

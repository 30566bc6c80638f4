# Libraries and technology

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the libraries
# Stages time at the slow corner (SS). A hand-off view names its own corner, and only that
# corner's libraries are loaded, so that the view holds none of another corner's delays. The
# repair stages set lib_corners to {SS FF}, so that hold is repaired at the fast corner too.
# RVT buffers are read only for the SDC's driving cell.
proc read_corner_libraries {lib_dir corner args} {
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach vt {LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            read_liberty {*}$args $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
        }
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
}
if {![info exists lib_corner]} {
    set lib_corner SS
}
if {[info exists lib_corners]} {
    define_corners {*}$lib_corners
    foreach corner $lib_corners {
        read_corner_libraries $lib_dir $corner -corner $corner
    }
} else {
    read_corner_libraries $lib_dir $lib_corner
}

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

# Load the layout tool's hooks
# A stage calls stage_hook at named points. The tool's make include may name a file that defines
# hook_POINT procedures with the tool's own commands; without one the points do nothing.
proc stage_hook {point args} {
    if {[info commands ::hook_$point] ne ""} {
        ::hook_$point {*}$args
    }
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# Extract routed wires as sign-off does
# The stages that close timing on extracted wires time them on parasitics from the same open
# extractor and settings as sign-off, run on a DEF of the database. The layout tool's own
# extraction read the top's clock nets about 12% lighter, so that its hold from the tiles' outputs
# was up to 18.6 ps better than sign-off's and the top missed hold by 0.9 ps at FF; with
# sign-off's SPEF read in, the same timer read sign-off's slack to 0.1 ps. The macros' LEFs come
# from extraction_macro_lefs.
proc extract_like_signoff {spef} {
    set platform $::env(PLATFORM_DIR)
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
    if {[info exists ::extraction_macro_lefs]} {
        lappend lefs {*}$::extraction_macro_lefs
    }
    set def [file rootname $spef]_extract.def
    write_def $def
    set log [file rootname $spef]_extract.log
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
            openroad -no_splash -no_init -threads 4 -exit flow/common/extract.tcl > $log 2>@1} message]} {
        error "extraction failed, see $log: $message"
    }
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction wrote no $spef, see $log"
    }
    file delete $def
    read_spef $spef
}

# Extract routed wires for timing
# A tool whose extraction feeds the timer at once does it in its hook. Otherwise the parasitics
# go through a SPEF file beside the stage's results.
proc extract_for_timing {spef} {
    if {[info commands ::hook_extract] ne ""} {
        ::hook_extract
        return
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

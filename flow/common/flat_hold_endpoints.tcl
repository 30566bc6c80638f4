# Hold slack of the tile's endpoints, in the tile alone and in the flat top

# One session times one scope at the fast corner in one mode, from the netlists, parasitics and
# constraints that sign-off used: the tile alone with its own constraints, or the top flat, with
# each tile's netlist and parasitics under its instance and the top's constraints as sign-off
# held them. Each endpoint's hold slack goes to a file, one line an endpoint, and
# flow/hold_margins.py sets the two scopes side by side.

source flow/common/hold_endpoints.tcl

set tile_run $::env(HOLD_TILE_RUN)
set top_run $::env(HOLD_TOP_RUN)
set mode $::env(HOLD_MODE)
set scope $::env(HOLD_SCOPE)
set out $::env(HOLD_OUT)
set corner FF

if {$scope ni {alone flat}} {
    error "scope $scope is neither alone nor flat"
}
set run [expr {$scope eq "alone" ? $tile_run : $top_run}]
set inputs [list $tile_run/layout/final.v $tile_run/parasitics/$corner.spef $run/timing/$mode/$corner/effective.sdc]
if {$scope eq "flat"} {
    lappend inputs $top_run/layout/final.v $top_run/parasitics/$corner.spef
}
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing input $path"
    }
}

# Read the corner's libraries
# The RVT buffers serve only as the constraints' driving cell, and the SRAM has a typical view.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners $corner
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

# Link and read the parasitics
read_verilog $tile_run/layout/final.v
if {$scope eq "alone"} {
    link_design blend_tile
    read_spef $tile_run/parasitics/$corner.spef
} else {
    read_verilog $top_run/layout/final.v
    if {![link_design -hier -no_black_boxes sajama_fsc]} {
        error "the netlists do not link from Liberty alone"
    }
    read_spef $top_run/parasitics/$corner.spef
    set tiles 0
    foreach instance [[ord::get_db_block] getModInsts] {
        if {[string match blend_tile* [[$instance getMaster] getName]]} {
            read_spef -path [$instance getName] $tile_run/parasitics/$corner.spef
            incr tiles
        }
    }
    if {$tiles == 0} {
        error "no tile instance in the flat top"
    }
    puts "flat top: parasitics of $tiles tiles read"
}

# Read the constraints as sign-off held them
# Sign-off writes them in ns and fF, while the kit's libraries and the flow count time in ps.
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $run/timing/$mode/$corner/effective.sdc
set_cmd_units -time ps -capacitance fF
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
write_hold_endpoints $out $corner

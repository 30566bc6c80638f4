# Clock insertion and skew of one level

source [file join [file dirname [info script]] verdict.tcl]

set database $::env(CHECK_DATABASE)
set level $::env(CHECK_LEVEL)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set macro_libs $::env(CHECK_MACRO_LIBS)
set figures $::env(CHECK_FIGURES)
set tile_master $::env(CHECK_TILE_MASTER)
set tile_figures $::env(CHECK_TILE_FIGURES)

# Balance bound
# A tile's registers must see the clock within this much of the top's registers' mean arrival,
# the same allowance as the tile tree's skew bound.
set balance_ps 30.0

# Read a pin's arrival on a clock's rising edge, midway between early and late
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
    }
    expr {($early + $late) / 2.0}
}

# Give the least, greatest and mean of a list
proc summary {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts "clock trees of $level in $database at the $corner corner"
if {$corner ni {slow fast}} {
    verdict 0 corner "$corner is neither slow nor fast"
    finish "clock trees of $level"
}
set inputs [list $database $sdc {*}$macro_libs]
if {$tile_figures ne ""} {
    lappend inputs $tile_figures
}
set missing [lmap path $inputs { if {[file isfile $path] && [file size $path] > 0} continue; set path }]
verdict [expr {[llength $missing] == 0}] inputs [expr {[llength $missing] ? "missing: $missing" : "present"}]
if {[llength $missing]} {
    finish "clock trees of $level"
}

if {[catch {
    # Read the corner's libraries and the database
    # RVT buffers serve only as the SDC's driving cell.
    set lib_corner [dict get {slow SS fast FF} $corner]
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner].lib.gz
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${lib_corner}_nldm_220122.lib.gz
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $database
    set block [ord::get_db_block]

    # Extract the routed wires
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    verdict [expr {$routed > 0}] routed/$level "$routed nets with detailed routes"
    if {$routed > 0} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname $database].clocks.spef
        write_spef $spef
        read_spef $spef
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "  wires estimated from the placement"
    }

    # Read the functional constraints with the tree built
    set ::clock_tree_built 1
    read_sdc $sdc
    set clocks {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
            lappend clocks [get_name $clock]
        }
    }

    # Measure each clock at the registers
    # Edge-triggered registers count, clock gates and macros do not. Insertion counts from the
    # arrival at the clock's source port.
    set stream [open $figures w]
    set means [dict create]
    set sources [dict create]
    foreach clock $clocks {
        set port [lindex [get_property [get_clocks $clock] sources] 0]
        set source [expr {$port eq "" ? 0.0 : [rise_arrival $port $clock]}]
        dict set sources $clock $source
        set insertions {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $pin] is_macro]} {
                lappend insertions [expr {[rise_arrival $pin $clock] - $source}]
            }
        }
        if {[llength $insertions] == 0} {
            error "no register on $clock"
        }
        lassign [summary $insertions] least most mean
        set skew [expr {$most - $least}]
        dict set means $clock $mean
        puts [format "  %-9s %6d registers, insertion min %.1f max %.1f mean %.1f ps, skew %.1f ps (port at %.1f ps)" \
            $clock [llength $insertions] $least $most $mean $skew $source]
        puts $stream [format "%s %d %.3f %.3f %.3f %.3f" $clock [llength $insertions] $least $most $mean $skew]
        verdict [expr {$mean > 0}] tree/$level/$clock [format "propagated, mean insertion %.1f ps" $mean]
    }
    close $stream
    puts "  figures written to $figures"

    # Check the tiles against the top's registers
    # Each tile clock pin's arrival plus the tile's own mean insertion is where the tile's
    # registers see the clock, to be held near the top's own registers on the same clock.
    if {$tile_figures ne ""} {
        set tile_insertion [dict create]
        set stream [open $tile_figures]
        foreach line [split [read $stream] \n] {
            if {[string trim $line] eq ""} {
                continue
            }
            if {[scan $line "%s %d %f %f %f %f" clock count least most mean skew] != 6} {
                error "unparsed line in $tile_figures: $line"
            }
            dict set tile_insertion $clock $mean
        }
        close $stream
        set tiles {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $tile_master} {
                lappend tiles [$inst getName]
            }
        }
        if {[llength $tiles] == 0} {
            error "no instance of $tile_master"
        }
        set arrivals {}
        foreach tile [lsort -dictionary $tiles] {
            foreach pin [get_pins $tile/*] {
                if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
                    continue
                }
                set clock [get_name [lindex [get_property $pin clocks] 0]]
                if {![dict exists $tile_insertion $clock] || ![dict exists $means $clock]} {
                    error "no insertion of $clock for [get_full_name $pin]"
                }
                set arrival [expr {[rise_arrival $pin $clock] - [dict get $sources $clock]}]
                lappend arrivals $arrival
                set registers [expr {$arrival + [dict get $tile_insertion $clock]}]
                set offset [expr {$registers - [dict get $means $clock]}]
                verdict [expr {abs($offset) <= $balance_ps}] balance/[get_full_name $pin] \
                    [format "pin %.1f + tile %.1f = %.1f ps against the top's mean %.1f ps, %+.1f ps (within %.0f ps)" \
                        $arrival [dict get $tile_insertion $clock] $registers [dict get $means $clock] $offset $balance_ps]
            }
        }
        if {[llength $arrivals] == 0} {
            error "no clock pin on the tiles"
        }
        lassign [summary $arrivals] least most mean
        puts [format "  tile clock pins: %d, arrival min %.1f max %.1f mean %.1f ps, spread %.1f ps" \
            [llength $arrivals] $least $most $mean [expr {$most - $least}]]

        # Report the other macros' clock pins
        # The SRAMs hang on the register tree; their arrivals are shown against the registers' mean.
        set others [dict create]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tile_master} {
                continue
            }
            foreach pin [get_pins -quiet [$inst getName]/*] {
                if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
                    set clock [get_name [lindex [get_property $pin clocks] 0]]
                    dict lappend others $clock [expr {[rise_arrival $pin $clock] - [dict get $sources $clock]}]
                }
            }
        }
        dict for {clock arrivals} $others {
            lassign [summary $arrivals] least most mean
            puts [format "  other macro clock pins on %s: %d, arrival min %.1f max %.1f mean %.1f ps, %+.1f ps from the registers' mean" \
                $clock [llength $arrivals] $least $most $mean [expr {$mean - [dict get $means $clock]}]]
        }
    }
} message]} {
    verdict 0 clocks/$level "stopped: $message"
}
finish "clock trees of $level"
